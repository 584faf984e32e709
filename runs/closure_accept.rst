Closure run closure_accept
==========================

Both levels built and judged by one ``make signoff SIGNOFF_RECORD=1`` from a clean clone, with the
top's phase 0 registers balanced after the phase trees and the top's ECO repairing setup to 20 ps.
The partition reads SIGNOFF PASS and the top SIGNOFF OPEN on its two tool rows alone. Every flat
timing session and the shift spread at both corners pass; the own checks ended 33 passed and 2
failed, the top's OPEN verdict and the partition's PASS verdict, which the summary script misread.

How it was run
--------------

In a clone of the repository at commit f77570c with an empty build folder, ``make signoff
SIGNOFF_RECORD=1`` started at 02:58 on 14 flow threads and 8 sign-off jobs and ended at 06:08
(11,352 s). The partition's flow ran to GDS by 03:51 and its views by 03:52, the top's flow to GDS
by 04:39, and ``scripts/signoff.sh`` then ran every group: both levels' sign-off runs, the shift
variants, flat timing (three sessions at a time), the targets and the simulations. Nothing was run
by hand in the clone, and it was not advanced. Before it, another clone had built the partition at commit
21df75f, and its routed database is byte for byte this run's. A local CI run passed on f77570c (9
passed, 0 failed) while this run's partition flow ran.

The partition's routed database is byte for byte that of run ``closure_trunk_spacing`` and its
pictures are the same. The top's routed DEF is byte for byte that of trial
``closure_register_offset``, which built the top from the same placement with the same changes.

Changes against run closure_trunk_spacing
-----------------------------------------

* The top's core and APB registers are balanced ``phase_register_delay`` (40 ps at SS) after the
  phase trees, by delay cells in front of the core and APB clock muxes' scan inputs: ``balance
  phase_trees: 6 loads, spread 206.6 ps before, 10.3 ps after, target 668.0 ps, 13 delay cells`` (9
  delay cells on run ``closure_trunk_spacing``).
* The top's ECO repairs setup to ``eco_setup_margin`` (20 ps at SS) in its slow sessions; the
  functional session swapped three cells on the telemetry port's paths.
* ``scripts/signoff.sh`` runs the six flat timing sessions three at a time.

Sign-off verdicts
-----------------

::

    SIGNOFF PASS mbd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mbd_top (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

The partition's mutants: 26 of 30 caught (2 proved equivalent, mutant 16 among them, 1 set aside),
control 20 of 20. The top's: 28 of 30, control 16 of 20. The top's two tool rows read as before:
``drop/VDD: 2.343 % (at most 1.9), 14.8 mV at u_part3 (86.184, 406.509)``, ``drop/VSS: 2.2668 % (at
most 1.9), 14.3 mV at u_part1 (86.184, 587.565)`` and ``rule/M4.W.3: 3079`` on the run's sample of
296 windows.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - closure_trunk_spacing
     - this run
   * - partition setup / hold
     - +4.8 / +3.1 ps
     - +4.8 / +3.1 ps
   * - top setup, func SS
     - +2.4 ps
     - +20.0 ps
   * - top hold, worst mode and corner
     - +4.0 ps (shift FF)
     - +6.6 ps (shift FF)
   * - partition power, func
     - 48.67 mW
     - 48.67 mW
   * - top power, func
     - 396.2 mW
     - 396.3 mW
   * - partition cell area
     - 6,110.6 um2
     - 6,110.6 um2
   * - top cell area
     - 2,770.1 um2
     - 2,799.0 um2

Own checks
----------

From ``build/checks/summary.txt`` (33 passed, 2 failed), the two sign-off runs above among them:

::

    FAIL signoff mbd_part: SIGNOFF PASS mbd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0, build/checks/signoff_mbd_part.log)
    FAIL signoff mbd_top: SIGNOFF OPEN mbd_top (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record (exit 0, build/checks/signoff_mbd_top.log)
    PASS signoff mbd_part_shift: power and ir pass
    PASS signoff mbd_top_shift: power and ir pass
    PASS flat_timing func SS: setup: WNS 4.5 ps, TNS 0.0 ps, 0 failing endpoints; hold: WNS 23.5 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat_timing func FF: setup: WNS 176.5 ps, TNS 0.0 ps, 0 failing endpoints; hold: WNS 9.0 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat_timing shift SS: setup: WNS 1550.1 ps, TNS 0.0 ps, 0 failing endpoints; hold: WNS 23.5 ps, TNS 0.0 ps, 0 failing endpoints
    PASS shift_skew SS: spread scan_clk_p0 90.6 ps, scan_clk_p1 92.3 ps, scan_clk_p2 75.4 ps, scan_clk_p3 74.4 ps
    PASS flat_timing shift FF: setup: WNS 1622.1 ps, TNS 0.0 ps, 0 failing endpoints; hold: WNS 3.1 ps, TNS 0.0 ps, 0 failing endpoints
    PASS shift_skew FF: spread scan_clk_p0 78.0 ps, scan_clk_p1 81.3 ps, scan_clk_p2 55.7 ps, scan_clk_p3 49.0 ps
    PASS flat_timing capture SS: setup: WNS 13.6 ps, TNS 0.0 ps, 0 failing endpoints; hold: WNS 20.2 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat_timing capture FF: setup: WNS 356.9 ps, TNS 0.0 ps, 0 failing endpoints; hold: WNS 7.7 ps, TNS 0.0 ps, 0 failing endpoints
    PASS check_liberty func SS: 990 port slacks compared, largest difference 0.5 ps at rec_tdata[3] slack_max_fall (tolerance 10 ps)
    PASS check_liberty func FF: 990 port slacks compared, largest difference 0.5 ps at rec_tdata[3] slack_max_rise (tolerance 10 ps)
    PASS utilization mbd_part: 53.0%, 53.0% without hold and clock buffers (cells and taps 5568 um2 over 10499 um2 of core outside 5 macros and their 1.08 um halos), frozen netlist
    utilization mbd_part placement: 53.7%, 53.7% without hold and clock buffers (cells and taps 5638 um2 over 10499 um2 of core outside 5 macros and their 1.08 um halos), placement, reported and not judged
    utilization mbd_part routed: 59.0%, 55.2% without hold and clock buffers (cells and taps 6194 um2 over 10499 um2 of core outside 5 macros and their 1.08 um halos), routed, reported and not judged
    PASS slvt_share mbd_part: 3301 of 40530 instances in SLVT, 8.1%
    PASS hold_buffer_share mbd_part: 2480 hold buffers, 180.8 um2 of 6194 um2 cell area, 2.92% (2480 BUFx2_ASAP7_75t_R)
    PASS clock_path_slew mbd_part: no set_max_transition -clock_path in flow/sdc/mbd_part.sdc, flow/sdc/mbd_top.sdc, so no clock-path slew is measured
    PASS slvt_share mbd_top: 706 of 20058 instances in SLVT, 3.5%
    PASS hold_buffer_share mbd_top: 3212 hold buffers, 234.2 um2 of 3118 um2 cell area, 7.51% (3201 BUFx2_ASAP7_75t_R, 11 BUFx2_ASAP7_75t_SL)
    PASS clock_path_slew mbd_top: no set_max_transition -clock_path in flow/sdc/mbd_part.sdc, flow/sdc/mbd_top.sdc, so no clock-path slew is measured
    PASS clock_groups func SS: group medians 0.3 ps apart, within 15.0 ps
    PASS clock_groups func FF: group medians 2.1 ps apart, within 15.0 ps
    PASS clock_groups capture SS: group medians 11.1 ps apart, within 15.0 ps
    PASS clock_groups capture FF: group medians 3.5 ps apart, within 15.0 ps
    PASS scan_maps mbd_part: scripts/scan_maps.tcl (build/checks/scan_maps_mbd_part.log)
    PASS scan_maps mbd_top: scripts/scan_maps.tcl (build/checks/scan_maps_mbd_top.log)
    PASS chain_check mbd_part: scripts/check_chains.tcl (build/checks/chain_check_mbd_part.log)
    PASS chain_check mbd_top: scripts/check_chains.tcl (build/checks/chain_check_mbd_top.log)
    PASS scan_shift_simulation mbd_part: scripts/scan_shift.sh (build/checks/scan_shift_simulation_mbd_part.log)
    PASS scan_shift_simulation mbd_top: scripts/scan_shift.sh (build/checks/scan_shift_simulation_mbd_top.log)
    PASS four_state_reset mbd_part: scripts/four_state.sh (build/checks/four_state_reset_mbd_part.log)
    PASS four_state_reset mbd_top: scripts/four_state.sh (build/checks/four_state_reset_mbd_top.log)
    PASS ir_spread mbd_top: scripts/ir_spread.tcl (build/checks/ir_spread_mbd_top.log)
    PASS saturation mbd_part: scripts/saturation.sh (build/checks/saturation_mbd_part.log)

The line ``FAIL signoff mbd_part`` stands on a SIGNOFF PASS verdict: ``scripts/signoff.sh`` compared
the sign-off run's whole last line with ``SIGNOFF PASS``, and sign-off names the design after the
verdict. The comparison now takes the verdict word alone, and ``make own-faults`` feeds it PASS,
OPEN, PARTIAL and malformed lines. This run was not repeated for it, so its summary keeps the miss;
read right, the own checks stand at 34 passed and 1 failed, the top's OPEN verdict.

Against run ``closure_trunk_spacing``, phase 0's spread went from 112.0 to 78.0 ps at FF and from
97.8 to 90.6 ps at SS, and its earliest register at FF is now inside ``u_part6``; flat func setup at
SS went from -0.4 to +4.5 ps and its worst endpoint is inside a partition. Flat capture setup at SS
went from +10.2 to +13.6 ps, and flat hold is unchanged at +7.7 ps (capture FF) and +3.1 ps (shift
FF). The top's hold buffers went from 6.86% to 7.51% of its cell area, and its SLVT share from 2.7%
to 3.5%.

Fault inputs after the run
--------------------------

The faults group of ``scripts/signoff.sh`` (``CHECKS_OUT=build/faults_s7 bash scripts/signoff.sh
faults``, at commit 449a1c6, on this run's build) ended 3 passed and 1 failed. The verdict case,
the targets' and the clock groups' faults passed. The flat timing fault did not: its constraints put
300 ps on the clock wire of the first register that ``all_registers -clock scan_clk_p1`` lists, and
on this netlist that register (``u_part1/burst_open[0]``) is one that group B's clock select also
reaches, so the skew went over the limit in phase 3 (329.4 ps) and not in phase 1, which the case
expects. The fault's constraints now take the first register that phase 1 alone reaches. Run again
by hand with the fixed constraints (the case's own ``sta`` command, four threads), the session
failed hold (``FAIL flat_timing: shift FF hold``) and phase 1's skew (``FAIL shift_skew:
scan_clk_p1 FF: ... spread 341.4 ps``), as the case requires. The whole group, run again at commit
82f2814 (``build/faults_s7c``), ended 4 passed and 0 failed: ``PASS fault flat_timing: hold and
phase 1 skew fail on tests/faults/flat_timing_fault.sdc``.

Layouts
-------

``runs/images/closure_accept_mbd_top.png``, drawn from this run's GDS by ``make -f flow/Makefile
BLOCK=mbd_top picture PICTURE_SIZE="560 1600"`` (``flow/lib/layout_picture.py``), is also the
README's top picture (``doc/images/mbd_top_routed.png``). The partition's picture from this run's
GDS is byte for byte ``doc/images/mbd_part_routed.png``, so no new file was added.
