Closure run closure_capture
===========================

``make signoff SIGNOFF_RECORD=1`` from a clean clone of the repository into an empty build folder, on
14 flow threads and 8 sign-off jobs: both levels to GDS with the partition's views, the sign-off runs
of both levels with ``--record`` (``runs/signoff.csv``), the shift variants, flat timing, the targets
and the scan and reset simulations.

How it was run. The clone was made at commit 587b62e, and the first two steps of ``make signoff``
(the partition to GDS, then its abstract from the final database) ran there as
``make -f flow/Makefile THREADS=14 BLOCK=mbd_part gds`` and ``... ABSTRACT_STAGE=final abstract``
(5,215 s, beside other work on the machine). The clone was then brought to commit a564ce1, whose
changes against 587b62e are the top's global route hold script, the top's ECO script, the pending
list and the flow notes (``git diff --stat 587b62e a564ce1``: ``doc/flow.rst``,
``flow/lib/top_route_hold.tcl``, ``flow/mbd_top/eco.tcl``, ``signoff/pending``), none of them an input
of the partition's flow, and ``make signoff SIGNOFF_RECORD=1`` ran from there: make found the
partition's targets up to date, built the top from synthesis (3,051 s) and ran
``scripts/signoff.sh``. The partition's databases and views are the same as run ``closure_vt_eco``'s:
its final netlist, DEF, LEF and Liberty views are byte for byte those of that run (their GDS and SPEF
differ in the date they carry), so the partition's layout picture is run ``closure_vt_eco``'s.

The routed top of this run is ``runs/images/closure_capture_mbd_top.png`` (drawn from its GDS by
``flow/lib/layout_picture.py``); the partition's is ``runs/images/closure_vt_eco_mbd_part.png``.

What changed against run ``closure_vt_eco``
-------------------------------------------

The top's capture closure of commit a564ce1 (run ``closure_capture_trees``):

- global route's capture hold repair sees the reset inputs, and adds the routed trees' measured shift
  as hold uncertainty in that repair alone, 45 ps at the 8 registers whose asynchronous reset comes
  from a reset port and 40 ps at the 45 core registers that APB registers feed;
- the ECO's capture session balances the phase 0 and phase 1 partition pins among themselves, then
  the two phases' trunks against each other.

Flow figures
------------

The top's ECO, on the flow's extraction, before and after (``eco: repairs accepted``); they equal run
``closure_capture_trees``'s to the 0.01 ps:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup (ps)
     - hold (ps)
   * - func SS
     - -27.8 to +5.2
     - +42.9 to +42.9
   * - func FF
     - +179.4 to +182.9
     - +2.4 to +5.0
   * - shift SS / FF
     - met
     - +29.8 to +27.8 / +4.7 to +7.2
   * - capture SS
     - +40.6
     - +19.5 to +25.8
   * - capture FF
     - +379.1
     - -27.5 to +1.2

Clock balance by Vt in the ECO at SS: core registers 52.5 to 19.0 ps (9 swaps), the top's registers
on phase 0 in shift 82.1 to 19.0 ps (7 swaps), capture phase 0 pins 16.5 to 4.6 ps, phase 1 pins 36.6
to 3.3 ps, the two phases' trunks 11.0 to 4.6 ps (1 swap), shift phases 2 and 3 35.9 to 6.3 and 38.0
to 5.9 ps.

Sign-off verdicts of make signoff
---------------------------------

::

    SIGNOFF FAIL mbd_part (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL mbd_top (not signed off): 26 passed; failed: levels; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

- The partition failed on mutants alone: ``83.333 % (at least 85), 25 of 30 caught (1 others proved
  equivalent, 1 set aside)``. Mutant 16 (``rtl/part/mbd_record.sv:247``, bit 3 of ``push_delay -
  4'd1`` inverted) counted as a survivor: its proof log
  (``build/signoff/mbd_part_make/mutants/proofs/proof16.log``) ends after dprove's limit of 8 time
  frames with no verdict, where the same proof on run ``closure_vt_eco`` and in the follow-up run
  below goes on to ``Networks are equivalent`` in 2.45 and 2.66 s. The partition's mutant score
  stands one mutant above its bar, with four survivors (3, 12, 25, 30) that the benches do not catch;
  those are listed in the README.
- The top passed every check but levels, which read the partition's report of this run (``fail
  mbd_part: build/signoff/mbd_part/report.json says FAIL``), and the two pending tool rows. Slack
  passed in every mode and corner; ir and drc were tried again and read as before.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - mbd_part
     - mbd_top
   * - setup WNS, func SS
     - +4.8 ps
     - +5.2 ps (``closure_vt_eco``: +0.9)
   * - hold WNS, worst mode and corner
     - +3.4 ps (capture FF)
     - +1.2 ps (capture FF, request registers into the cfg registers; ``closure_vt_eco``: -35.8)
   * - capture removal, FF
     - met
     - +62.8 ps (``closure_vt_eco``: -35.8 ps, rst_n into the core reset synchronizer)
   * - shift hold WNS at FF
     - +5.5 ps
     - +7.2 ps
   * - func hold WNS at FF
     - met
     - +5.0 ps
   * - slew over 0.32 ns
     - none
     - none
   * - IR drop
     - 0.20% VDD, 0.22% VSS
     - 2.3438% VDD, 2.2676% VSS (tool row)
   * - drc
     - pass
     - 3,079 M4.W.3 markers on the black boxes' LEF bars (tool row)
   * - die area
     - 14,117 um2
     - 142,074 um2
   * - power, func SS
     - 48.68 mW
     - 396.4 mW
   * - mutants caught
     - 25 of 30 (83.3%) in this run, 26 of 30 in the follow-up
     - 28 of 30 (93.3%), control 16 of 20 (80%)

Own checks
----------

From ``build/checks/summary.txt`` of the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing func SS
     - PASS: setup +1.9 ps, hold +22.1 ps
   * - flat timing func FF
     - PASS: setup +174.8 ps, hold +7.6 ps
   * - flat timing shift SS / FF
     - PASS: hold +25.7 ps / +5.5 ps
   * - shift skew SS
     - PASS: p0 91.3, p1 90.6, p2 70.9, p3 69.9 ps
   * - shift skew FF
     - PASS: p0 85.5, p1 83.2, p2 51.8, p3 56.3 ps
   * - flat timing capture SS
     - PASS: setup +27.5 ps, hold +23.0 ps (``closure_vt_eco``: hold -9.2 ps)
   * - flat timing capture FF
     - PASS: setup +369.6 ps, hold +1.2 ps (``closure_vt_eco``: hold -35.4 ps on 106 endpoints)
   * - partition views against the routed partition
     - SS PASS (9.9 ps); FF FAIL: 10.7 ps at scan_out[7] against 10 ps, as on run ``closure_vt_eco``
   * - utilization on the placement
     - FAIL: 53.7% (52.5% to 53.5%); 59.0% routed, reported beside it
   * - SLVT share
     - PASS: partition 8.2%, top 1.9%
   * - hold buffers
     - PASS: partition 2.94%, top 6.54% of cell area (2,719 buffers)
   * - clock groups
     - PASS: 0.4 and 2.0 ps in func, 10.8 and 3.3 ps in capture
   * - chains, scan maps, scan shift simulation
     - PASS at both levels
   * - shift variants (power and ir)
     - PASS at both levels
   * - four-state reset simulation
     - PASS at both levels on the final netlists
   * - top IR with each partition's power spread along its pins (``scripts/ir_spread.tcl``)
     - PASS: 0.79% VDD, 0.90% VSS (1.9% allowed)

The run ended ``30 passed, 4 failed`` (the four: both levels' sign-off verdicts, the partition's FF
view and utilization), and make exited 2. It took 10,652 s (``/usr/bin/time``) from commit a564ce1:
the top's flow 3,051 s, the partition's sign-off run 14 min, the top's 38 min, and the variants, flat
timing, targets and simulations the rest; the partition's steps at commit 587b62e took 5,215 s on a
machine shared with other runs.

Follow-up sign-off runs
-----------------------

After the run, both levels were signed off again on the same databases, with the same pending list.
The partition's run went to ``build/signoff/mbd_part_rerun`` while the make run's flat timing still
read ``build/signoff/mbd_part``; its exported netlist and extraction were checked to be the same as
the make run's (the SPEF files differ in their date line alone), and the two folders were then
swapped (the make run's partition folder is ``build/signoff/mbd_part_make``), since the top's levels
check reads ``build/signoff/mbd_part/report.json``. The top's run went to
``build/signoff/mbd_top_rerun``::

    SIGNOFF PASS mbd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mbd_top (not signed off): 28 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults

The partition's mutants read 26 of 30 (mutant 16 ``Networks are equivalent``, 2.66 s) and its record
passed (19 of 19). At the top, levels passed on the partition's PASS, record passed (21 of 21), and
the two tool rows read as in the make run:

- ir: ``drop/VDD: 2.3438 % (at most 1.9), 14.8 mV at u_part3 (86.184, 406.509)`` and ``drop/VSS:
  2.2676 % (at most 1.9), 14.3 mV at u_part1 (86.184, 587.565)``;
- drc: ``rule/M4.W.3: 3079 of 'M4 vertical width may not be an even integer multiple of its minimum
  width'`` on the black boxes' LEF bars.

What is open
------------

- The two tool rows at the top, tried again in both of this run's top sign-off runs.
- The partition's FF view 10.7 ps off its routed netlist at ``scan_out[7]``; utilization on the
  placement (53.7%) and the strip's aspect.
- The partition's mutant score is one mutant above its bar and rests on mutant 16's proof finishing
  (it did not in the make run).
- Thin margins: top capture hold +1.2 ps at FF, flat func setup +1.9 ps at SS.
