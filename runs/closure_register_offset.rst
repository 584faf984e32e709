Trial closure_register_offset
=============================

The top built again from its tree step with two changes, on run ``closure_trunk_spacing``'s
partition, for the two own checks that run left failing: phase 0's shift spread at FF (112.0 ps
against 100 ps) and flat func setup at SS (-0.4 ps from ``tlm_tready``). Kept: both checks pass.

The changes
-----------

* ``flow/mbd_top/clock.tcl``, ``flow/lib/top_phase_trees.tcl``: the top's core and APB registers
  are balanced ``phase_register_delay`` = 40 ps (SS) after the phase trees' target. The partitions'
  views carry ``clk``'s clock tree paths alone (330.6 to 435.9 ps at SS, 198.5 to 276.7 ps at FF),
  whose middle lies between the partition's two group trees, and phase 0 reaches group A, the later
  one. On run ``closure_trunk_spacing`` the top's registers sat flat at 381.0 to 421.7 ps at FF and
  the partitions' phase 0 registers at 411.3 to 493.0 ps (676.2 to 698.8 and 680.4 to 774.1 ps at
  SS). The delay cells stand in front of the core and APB clock muxes' scan inputs, so shift and
  capture see them and the functional clocks do not.
* ``flow/mbd_top/eco.tcl``: the top's ECO repairs setup to 20 ps at SS, where it took 5 ps. On run
  ``closure_trunk_spacing`` the functional session read +10.4 ps on its estimate and no session found
  an endpoint under 5 ps (nor under 10 ps on a copy); the later sessions and the final extraction
  took 8 ps, and flat timing read -0.4 ps. That ECO's input had five endpoints under 20 ps, all at
  the telemetry port.

How it was run
--------------

In a clone at commit 21df75f with the changes above, whose build folder held the same partition
(its views byte for byte those of run ``closure_trunk_spacing``) and a top placed by the same flow
files: ``make -f flow/Makefile THREADS=14 BLOCK=mbd_top gds`` from the tree step to GDS (3,322 s,
beside another flow run of 14 threads). ``eco.tcl`` was changed while the run was in its tree step,
before its ECO stage began. Then ``signoff run signoff/mbd_top.toml --only parasitics`` wrote the
top's netlist and extraction, ``scripts/flat_timing.tcl`` ran in all three modes at SS and FF, two
threads each and all six side by side (329 to 376 s, 5.0 to 5.4 GB each), with the partition's
netlist and extraction of run ``closure_trunk_spacing``, and ``signoff run signoff/mbd_top.toml
--only slack,electrical,clocks`` judged the top alone. Its drc, ir, levels and the other checks were
not run on this trial.

Result
------

::

    balance phase_trees: 6 loads, spread 206.6 ps before, 10.3 ps after, target 668.0 ps, 13 delay cells
    eco: _17800_ AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_SL, +14.0 ps at tlm_tvalid$_SDFF_PN0_/D
    eco: hold13582 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_SL, +8.9 ps at tlm_tvalid$_SDFF_PN0_/D
    eco: hold9295 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_SL, +10.6 ps at u_merge.spare_valid$_SDFF_PN0_/D
    eco: func slow setup_wns                    4.88 ->      19.98
    ok   shift_skew: scan_clk_p0 FF: 16631 clock pins, arrival 408.2 to 486.1 ps, spread 78.0 ps (earliest u_part6/u_record.gen_slot[3].contents[28]$_DFF_P_/CLK, latest u_part0/u_table.s5_hit_baseline[27]$_DFF_P_/CLK)
    ok   shift_skew: scan_clk_p0 SS: 16631 clock pins, arrival 679.5 to 770.0 ps, spread 90.6 ps (earliest u_part4/u_record.gen_slot[3].contents[28]$_DFF_P_/CLK, latest u_part0/u_table.s5_hit_baseline[27]$_DFF_P_/CLK)
    PASS  slack        54 of 54 items passed, 79 s
    PASS  electrical   19 of 19 items passed, 79 s
    PASS  clocks       18 of 18 items passed, 394 s
    figures: period_ns=0.941 setup_slack_ns=0.019979 hold_slack_ns=0.006632

.. list-table::
   :header-rows: 1

   * - figure
     - closure_trunk_spacing
     - this trial
   * - flat phase 0 spread, FF / SS
     - 112.0 / 97.8 ps
     - 78.0 / 90.6 ps
   * - flat phase 1, 2, 3 spread, FF
     - 77.2, 54.4, 48.7 ps
     - 81.3, 55.7, 49.0 ps
   * - flat func setup SS / hold FF
     - -0.4 / +9.1 ps
     - +4.5 / +9.0 ps
   * - flat capture setup SS / hold FF
     - +10.2 / +7.7 ps
     - +13.6 / +7.7 ps
   * - flat shift hold FF / SS
     - +3.1 / +28.4 ps
     - +3.1 / +23.5 ps
   * - top alone: setup func SS
     - +2.4 ps
     - +20.0 ps
   * - top alone: hold shift FF / capture FF / func FF
     - +4.0 / +11.4 / +11.4 ps
     - +6.6 / +11.5 / +11.5 ps
   * - hold buffers inserted at the tree step (shift, capture)
     - 544, 1,112
     - 592, 1,118
   * - hold buffers inserted at global route (shift, capture)
     - 61, 381
     - 66, 256

At FF phase 0's earliest register is now inside a partition (``u_part6``): the top's registers lie
within the partitions' window at both corners, and the spread is the partitions' own. Flat func
setup at SS (+4.5 ps) is now inside a partition; the telemetry input's endpoints read +20 ps at the
top. The tree step's phase report read phase 0 at 668.4 to 715.7 ps at SS and 389.0 to 415.2 ps at FF
on the placement (656.6 to 678.2 and 365.2 to 412.0 ps before).

These figures are the trial's. The changes went to the flow at commit f77570c, and the acceptance
run is named in the README.
