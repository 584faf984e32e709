Closure run closure_trunk_spacing
=================================

Both levels built from a clean clone with output port buffers beside the partition's pins, the ECO's
reroute of slow clock nets, spacing on the top's clock trunks, the top's capture hold allowance
reaching its endpoints with its reset buffers kept off the path to the partitions, and, after the
first top, a wider slew margin at the top's global route. The partition reads SIGNOFF PASS and the
top SIGNOFF OPEN on its two tool rows alone; of the own checks, flat func setup at SS misses by
0.4 ps on two endpoints.

How it was run
--------------

In a clone of the repository at commit d2f6e4d with an empty build folder, ``make signoff
SIGNOFF_RECORD=1`` started at 20:33 on 14 flow threads and 8 sign-off jobs. The partition's flow ran
to GDS and its views (57 minutes), then the top's flow to GDS, and ``scripts/signoff.sh`` began with
the partition's sign-off run.

The partition's netlist, LEF and both Liberty views came out with the same checksums as those of
trial ``closure_port_buffers``, whose flow from global route on it repeats, and the same top built
beside it in a second clone (commit d2f6e4d too) showed the first top's problem before this run's
top was signed off: its routed extraction had 77 pins over the 320 ps slew limit at SS on three nets
(up to 414 ps), which the global route had estimated at 205, 233 and 202 ps, and the ECO, which swaps
Vt alone at the top, kept them. Routed again in the ECO against held wires (a trial in the second
clone) the three nets read no slew miss, but three DRC rounds left 5, 10 and 8 corner spacing
markers beside them, so the ECO refused its repairs and kept its input; a plain detailed route of the
whole top with those three nets' wires removed stood at 368 and then 296 violations after two
iterations of about seven minutes and was stopped.

So, while the partition's sign-off run went on, ``make`` and ``scripts/signoff.sh`` were stopped
(their processes only; the partition's ``signoff run`` was left to finish on two cores of its own),
the clone was advanced to commit 53db16c, which changes ``flow/lib/top_route_hold.tcl`` (a slew
repair with a 40% margin in the first hold session at global route) and ``doc/flow.rst`` and no input
of the partition, and the top was built again from its global route with ``make -f flow/Makefile
THREADS=14 BLOCK=mbd_top gds``, the command that ``make signoff`` runs for it. The rest of
``scripts/signoff.sh`` then ran as it runs there, in three folders side by side: the top's sign-off
run (``signoff run signoff/mbd_top.toml --out build/signoff/mbd_top -j 8 --record``), the groups
``variants targets simulation`` (``build/checks_b``, 4 jobs) and ``flat_timing`` (``build/checks_c``),
the last once the top's run had written its netlist and extraction. This is not a single ``make
signoff`` run: the partition's half is one, the top's half was run again by hand from the same
commands.

Changes against run closure_clean
---------------------------------

* Output port buffers within ``port_buffer_reach`` (10 um) of the partition's output pins
  (``buffer_bare_ports``), and an ECO reroute, with every other wire held, of each clock net with a
  clock pin over 50 ps at TT (``eco_clock_wires.tcl``), as on trial ``closure_port_buffers``.
* The capture hold allowance at the top's global route reaches its 53 endpoints (names unescaped; a
  missing endpoint stops the stage). The 19 nets from the reset ports that lead on to a partition
  pin or an output port are held out of its repair; no reset pin sat on one of them, so no buffer of
  its own was needed (``route hold: 19 reset nets to the partitions held, 0 reset pins given a buffer
  of their own``). The repair inserted 381 hold buffers.
* Twice the minimum spacing on the top's clock nets of 40 um or more, at the tree step: ``clock
  trunks: 55 clock nets of at least 40.0 um take twice the minimum spacing, 39 keep the tree
  builder's rule``.
* In the second top, slew repaired at 60% of its limit before the hold buffers (``RSZ-0034 Found 186
  slew violations``, 28 cells resized, 256 buffers on 159 nets). Its routed extraction had no slew or
  capacitance miss, and global route read setup +5.6 ps in func at SS against -5.1 ps on the first
  top.

Routed phase trees
------------------

The coupling of the trunk segments, from the routed extraction of the first top (same trees as the
second top up to its global route), against trial ``closure_port_buffers``:

.. list-table::
   :header-rows: 1

   * - net (90 to 180 um)
     - coupling, trial
     - coupling, this run
   * - ``phase0_pins_1_1_net``
     - 18.2 fF
     - 5.6 fF
   * - ``phase0_pins_1_2_net``
     - 25.8 fF
     - 11.2 fF
   * - ``phase0_pins_0_1_net``
     - 11.3 fF
     - 3.9 fF
   * - ``phase1_pins_1_2_net``
     - 13.0 fF
     - 8.4 fF

The ECO's balance by Vt on the routed second top, at SS (``eco: clock ... spread A -> B``):

.. list-table::
   :header-rows: 1

   * - tree
     - trial closure_port_buffers
     - this run
   * - phase 0's four pins, capture
     - 72.3 -> 7.6 ps, 6 swaps
     - 31.8 -> 5.5 ps, 3 swaps
   * - phase 1's four pins, capture
     - 50.1 -> 4.6 ps
     - 20.7 -> 1.7 ps, 2 swaps
   * - the top's registers in shift (2,931)
     - 106.8 -> 21.1 ps, 10 swaps
     - 50.0 -> 23.7 ps, 3 swaps
   * - core tree in func (2,779)
     - not recorded
     - 51.4 -> 23.3 ps, 5 swaps

Sign-off verdicts
-----------------

::

    SIGNOFF PASS mbd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mbd_top (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

The partition's mutants: 26 of 30 caught (2 proved equivalent, mutant 16's proof among them, 1 set
aside), control 20 of 20. The top's: 28 of 30, control 16 of 20. The top's two tool rows read as
before: ``drop/VDD: 2.3429 % (at most 1.9), 14.8 mV at u_part3 (86.184, 406.509)``, ``drop/VSS:
2.2668 % (at most 1.9), 14.3 mV at u_part1 (86.184, 587.565)`` and ``rule/M4.W.3: 2991`` on that
run's sample of 296 windows.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - closure_clean
     - this run
   * - partition setup / hold
     - +4.8 / +3.4 ps
     - +4.8 / +3.1 ps
   * - top setup, func SS
     - +5.2 ps
     - +2.4 ps (``tlm_tready`` to ``u_merge.spare_valid``)
   * - top hold, worst mode and corner
     - +1.2 ps
     - +4.0 ps
   * - partition power, func
     - 48.68 mW
     - 48.67 mW
   * - top power, func
     - 396.4 mW
     - 396.2 mW
   * - partition cell area
     - 6,111.3 um2
     - 6,110.6 um2
   * - top cell area
     - 2,714.3 um2
     - 2,770.1 um2

Own checks
----------

From ``build/checks_b/summary.txt`` (23 passed, 0 failed) and ``build/checks_c/summary.txt``
(7 passed, 3 failed), with the two sign-off runs above:

::

    PASS signoff mbd_part_shift: power and ir pass
    PASS signoff mbd_top_shift: power and ir pass
    PASS utilization mbd_part: 53.0%, 53.0% without hold and clock buffers (cells and taps 5568 um2 over 10499 um2 of core outside 5 macros and their 1.08 um halos), frozen netlist
    PASS slvt_share mbd_part: 3301 of 40530 instances in SLVT, 8.1%
    PASS hold_buffer_share mbd_part: 2480 hold buffers, 180.8 um2 of 6194 um2 cell area, 2.92% (2480 BUFx2_ASAP7_75t_R)
    PASS slvt_share mbd_top: 540 of 19710 instances in SLVT, 2.7%
    PASS hold_buffer_share mbd_top: 2907 hold buffers, 211.9 um2 of 3089 um2 cell area, 6.86% (2907 BUFx2_ASAP7_75t_R)
    PASS clock_groups func SS: group medians 0.3 ps apart, within 15.0 ps
    PASS clock_groups func FF: group medians 2.1 ps apart, within 15.0 ps
    PASS clock_groups capture SS: group medians 11.1 ps apart, within 15.0 ps
    PASS clock_groups capture FF: group medians 3.5 ps apart, within 15.0 ps
    FAIL flat_timing func SS: setup: WNS -0.4 ps, TNS -0.5 ps, 2 failing endpoints; hold: WNS 23.6 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat_timing func FF: setup: WNS 181.5 ps, TNS 0.0 ps, 0 failing endpoints; hold: WNS 9.1 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat_timing shift SS: setup: WNS 1527.0 ps, TNS 0.0 ps, 0 failing endpoints; hold: WNS 28.4 ps, TNS 0.0 ps, 0 failing endpoints
    PASS shift_skew SS: spread scan_clk_p0 97.8 ps, scan_clk_p1 92.2 ps, scan_clk_p2 73.9 ps, scan_clk_p3 75.5 ps
    FAIL flat_timing shift FF: setup: WNS 1620.2 ps, TNS 0.0 ps, 0 failing endpoints; hold: WNS 3.1 ps, TNS 0.0 ps, 0 failing endpoints; 0 FAIL lines
    FAIL shift_skew FF: spread scan_clk_p0 112.0 ps, scan_clk_p1 77.2 ps, scan_clk_p2 54.4 ps, scan_clk_p3 48.7 ps, over 100 ps or not measured
    PASS flat_timing capture SS: setup: WNS 10.2 ps, TNS 0.0 ps, 0 failing endpoints; hold: WNS 24.4 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat_timing capture FF: setup: WNS 350.7 ps, TNS 0.0 ps, 0 failing endpoints; hold: WNS 7.7 ps, TNS 0.0 ps, 0 failing endpoints
    PASS check_liberty func SS: 990 port slacks compared, largest difference 0.5 ps at rec_tdata[3] slack_max_fall (tolerance 10 ps)
    PASS check_liberty func FF: 990 port slacks compared, largest difference 0.5 ps at rec_tdata[3] slack_max_rise (tolerance 10 ps)

The other lines of ``build/checks_b`` pass: the chain maps and checks, the scan shift simulations of
all 109 chains and the four-state reset runs of both levels, the spread IR check (0.79% VDD, 0.90%
VSS), the saturation test and the clock path slew line. With the two sign-off verdicts, the own
checks stand at 31 passed and 4 failed. The shift FF session fails on phase 0's spread alone, which
it measures: its setup and hold are met.

Against trial ``closure_port_buffers``, flat capture setup at SS went from -23.1 to +10.2 ps (no
buffer at the ``rst_n`` port), flat capture hold at FF from -8.5 to +7.7 ps, and phase 0's spread at
FF from 117.9 to 112.0 ps; at FF phase 0's earliest pin is now the top's APB register
``u_apb.scratch[16]`` (381.0 ps) and its latest a register inside ``u_part0`` (493.0 ps). The
partition's view is 0.5 ps off its routed netlist, which takes the view row off the pending list.

Flat func setup at SS misses by 0.4 ps at ``u_merge.spare_valid`` and 0.1 ps at ``u_merge.head``,
both from ``tlm_tready``. The top's own sign-off reads the first +2.4 ps; flat timing puts the input's
reference clock pin inside a partition, 2.8 ps later. The ECO's functional session at SS left func
setup at +10.4 ps on its estimate, after its clock balance; the ECO's check on the rerouted and
extracted result read +2.4 ps. In between came the capture and shift sessions' balance swaps (the
shift session's on the buffers above the top's registers, which clock them in func too), the hold
swaps at FF and the extraction; which of them took the 8 ps was not separated. A setup target of
10 ps for the top's ECO, as the partition has, was tried on a copy of this build: none of its three
sessions at SS found an endpoint under it, so it changes nothing and is not in the flow.

Layouts
-------

``runs/images/closure_trunk_spacing_mbd_top.png``, drawn from this run's GDS by
``flow/lib/layout_picture.py``. The partition's picture from this run's GDS is byte for byte
``runs/images/closure_port_buffers_mbd_part.png``, so no new file was added; it is also the README's
picture (``doc/images/mbd_part_routed.png``).
