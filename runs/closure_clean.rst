Closure run closure_clean
=========================

``make signoff SIGNOFF_RECORD=1`` from a clean clone of the repository into an empty build folder, on
14 flow threads and 8 sign-off jobs: both levels to GDS with the partition's views, the sign-off runs
of both levels with ``--record`` (``runs/signoff.csv``), the shift variants, flat timing, the targets
and the scan and reset simulations.

How it was run. The clone was made at commit 705899b, whose flow inputs equal run
``closure_capture``'s, and ``make signoff SIGNOFF_RECORD=1`` started there. While the flow ran, the
clone was brought forward twice, at 11:20 and 11:40 with the top's flow not yet started, to commit
3b29f0e. The commits in between change the benches, the own checks' scripts, the CI script and the
documents (``git diff --stat 705899b 3b29f0e``), none of them an input of either level's flow, and
``scripts/signoff.sh`` ran at 3b29f0e: the partition's sign-off on four jobs, the benches with the
clock-stop checks of review C6, and utilization judged on the frozen netlist.

Both levels' layouts are byte for byte run ``closure_capture``'s: the partition's route, final
database, netlist and Liberty views, and the top's route, final database and netlist have the same
checksums (the GDS and SPEF files differ in the date they carry). Thread counts were the same, so the
flow repeated exactly. Drawn from this run's GDS by ``flow/lib/layout_picture.py``, the routed
pictures are byte for byte the committed ``runs/images/closure_vt_eco_mbd_part.png`` and
``runs/images/closure_capture_mbd_top.png``, so no new files were added.

Sign-off verdicts
-----------------

::

    SIGNOFF FAIL mbd_part (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL mbd_top (not signed off): 26 passed; failed: levels; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

- The partition failed on mutants alone, as in run ``closure_capture``: ``fail all: 83.333 % (at
  least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)``. Mutant 16
  (``rtl/part/mbd_record.sv:247``, bit 3 of ``push_delay - 4'd1`` inverted) is equivalent: from
  ``LAUNCH_DELAY`` (6) the mutated countdown runs 6, 13, 4, 11, 2, 9, 0, so it reaches zero after
  the same six steps, and ``push_delay`` is read only as ``push_delay == '0``. Its proof ran on four
  jobs with nothing else on the machine and again stopped at its CPU limit of 20 s
  (``prlimit --cpu=20``, log ending ``Reached limit on the number of timeframes (8).``). The proof's
  netlist is not the same from run to run (``mutants/mutated.v`` had other checksums in every run),
  and the proof finished in some runs and not in others. ``patience`` (2 here, 4 in a trial) does not
  change that limit. The other four survivors change no output (README, weaknesses). ``make signoff``
  and CI now sign the partition's function off on two jobs; that lowers the load on the proof but does
  not decide it.
- The top passed every check but levels, which read the partition's FAIL, and the two tool rows,
  tried again with the same figures: ``drop/VDD: 2.3438 % (at most 1.9), 14.8 mV at u_part3 (86.184,
  406.509)``, ``drop/VSS: 2.2676 % (at most 1.9), 14.3 mV at u_part1 (86.184, 587.565)`` and
  ``rule/M4.W.3: 3079 of 'M4 vertical width may not be an even integer multiple of its minimum
  width'``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - mbd_part
     - mbd_top
   * - setup WNS, func SS
     - +4.8 ps
     - +5.2 ps
   * - hold WNS, worst mode and corner
     - +3.4 ps (capture FF)
     - +1.2 ps (capture FF)
   * - die area
     - 14,117 um2
     - 142,074 um2
   * - power, func SS
     - 48.68 mW
     - 396.4 mW
   * - mutants caught
     - 25 of 30 (mutant 16's proof stopped), control 20 of 20
     - 28 of 30, control 16 of 20

The figures equal run ``closure_capture``'s, as the layouts do.

Own checks
----------

From ``build/checks/summary.txt`` of the run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing func SS / FF
     - PASS: setup +1.9 ps, hold +22.1 ps / setup +174.8 ps, hold +7.6 ps
   * - flat timing shift SS / FF
     - PASS: hold +25.7 ps / +5.5 ps
   * - shift skew SS / FF
     - PASS: p0 91.3, p1 90.6, p2 70.9, p3 69.9 ps / p0 85.5, p1 83.2, p2 51.8, p3 56.3 ps
   * - flat timing capture SS / FF
     - PASS: setup +27.5 ps, hold +23.0 ps / setup +369.6 ps, hold +1.2 ps
   * - partition views against the routed partition
     - SS PASS (9.9 ps); FF FAIL: 10.7 ps at scan_out[7] against 10 ps
   * - utilization
     - PASS: 53.0% on the frozen netlist (5,568 um2 over 10,499 um2); placement 53.7% and routed 59.0%
       reported
   * - SLVT share
     - PASS: partition 8.2%, top 1.9%
   * - hold buffers
     - PASS: partition 2.94%, top 6.54% of cell area
   * - clock groups
     - PASS: 0.4 and 2.0 ps in func, 10.8 and 3.3 ps in capture
   * - chains, scan maps, scan shift simulation
     - PASS at both levels
   * - shift variants (power and ir)
     - PASS at both levels
   * - four-state reset simulation
     - PASS at both levels on the final netlists
   * - top IR with each partition's power spread along its pins
     - PASS: 0.79% VDD, 0.90% VSS (1.9% allowed)

The run ended ``31 passed, 3 failed`` (the failures: both levels' sign-off verdicts and the partition's FF
view), and make exited 2. It took 18,133 s (5:02:13 by ``/usr/bin/time``) from its start at commit 705899b, on a machine that also ran
the trial ``mbd_part_port_reach`` on 4 threads, which was paused while the partition's mutants ran.
The run's scan maps rewrote ``scan/mbd_top.chains.txt``, whose committed copy was run
``release_1_0``'s; the new one is committed with this record.

What changed in the judging
---------------------------

- Utilization is judged on the frozen netlist in its outline, the floorplan database, as the
  specification measures it: 53.0% (5,568 um2 of cells and taps over 10,499 um2). Timing-driven
  global placement takes out 1,091 synthesized cells and inserts 1,554 buffers, and the placement
  reads 53.7%, reported beside the judged figure with the routed one.
- The benches check the clock-stop rule on ``clk`` and ``pclk`` too (review C6).

What is open
------------

- The partition's mutant score rests on mutant 16's proof finishing within its CPU limit, which it
  did not in this run. No test can catch that mutant or the other four survivors.
- The two tool rows at the top.
- The partition's FF view 10.7 ps off its routed netlist at ``scan_out[7]``, and the strip's aspect.
