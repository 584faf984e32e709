Trial eco_phase0_through
========================

A balance by Vt of phase 0 through the hierarchy in the top's ECO, tried on a copy of run
``closure_trunk_spacing``'s build, for phase 0's shift spread at FF (112.0 ps against 100 ps). Not
kept: the spread moved by 2.9 ps.

How it was run
--------------

The top's stages of run ``closure_trunk_spacing`` were copied with their dates into a build folder
of their own, and ``make -f flow/Makefile THREADS=14 BLOCK=mbd_top gds`` ran the ECO, final and GDS
stages again with the change below against commit 458412d. ``signoff run signoff/mbd_top.toml
--only parasitics`` (in a clone whose build folder pointed at that copy and at the run's partition)
wrote the top's netlist and extraction, and ``scripts/flat_timing.tcl`` ran in shift at SS and FF,
in capture at SS and FF and in func at SS, two threads each, side by side. The top's own sign-off was
not run on it.

A first form counted each partition pin with the view's earliest and latest clock tree paths behind
``clk`` (330.6 to 435.9 ps at SS) as its window. That window alone is 105.3 ps of the 110.3 ps that
the balance measured, so it made no swap. The form below counts each pin with the latest path alone.

Result
------

::

    eco: clock phase0_through: phase0_pins_0_1 BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_L, spread 66.3 ps
    eco: clock phase0_through: phase0_pins_1_1 BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL, spread 58.4 ps
    eco: clock phase0_through: 2935 sinks, spread 68.0 -> 58.4 ps at SS with 2 swaps
    FAIL shift_skew: scan_clk_p0 FF: 16631 clock pins, arrival 381.1 to 490.3 ps, spread 109.1 ps (earliest u_apb.scratch[16]$_SDFFE_PN0P_/CLK, latest u_part0/u_table.s5_hit_baseline[27]$_DFF_P_/CLK)
    ok   shift_skew: scan_clk_p0 SS: 16631 clock pins, arrival 670.9 to 764.9 ps, spread 94.0 ps (earliest u_part4/u_record.gen_slot[3].contents[28]$_DFF_P_/CLK, latest u_part0/u_table.s5_hit_baseline[27]$_DFF_P_/CLK)

.. list-table::
   :header-rows: 1

   * - figure (flat)
     - closure_trunk_spacing
     - this trial
   * - phase 0's spread, FF
     - 112.0 ps
     - 109.1 ps
   * - phase 0's spread, SS
     - 97.8 ps
     - 94.0 ps
   * - func setup, SS
     - -0.4 ps
     - -0.4 ps
   * - capture hold, FF / setup, SS
     - +7.7 / +10.2 ps
     - +7.7 / +10.2 ps
   * - shift hold, FF / SS
     - +3.1 / +28.4 ps
     - +3.1 / +28.4 ps

The balance's own model read 58.4 ps at SS where flat timing read 94.0 ps, since a partition's
registers spread on both sides of the view's latest path and the earliest sink at SS is now one of
them (inside ``u_part4``). At FF the earliest sinks are still the top's APB registers, 109 ps ahead
of the latest registers inside ``u_part0``. A swap of Vt at SS moves the two sides by amounts that
do not carry over to FF, so the FF spread needs the trees themselves balanced at both corners (the
tree step, or delay on the top registers' side) rather than this ECO step.

The change tried, against commit 458412d:

.. code-block:: diff

   diff --git a/flow/mbd_top/eco.tcl b/flow/mbd_top/eco.tcl
   index a0cf743..d1cc209 100644
   --- a/flow/mbd_top/eco.tcl
   +++ b/flow/mbd_top/eco.tcl
   @@ -63,6 +63,24 @@ if {$eco_vt_only} {
          }
          balance_clock_vt phase$phase $sinks {core_clk_* clkbuf_*core_clk_spine*} 4 30
        }
   +    # PHASE 0 THROUGH THE HIERARCHY
   +    # The two balances above never compare the partitions' phase 0 pins with the top's own registers,
   +    # and on run closure_trunk_spacing the top's APB registers came 97.8 ps at SS and 112.0 ps at FF
   +    # ahead of the latest register inside u_part0. Here each phase 0 pin counts with the view's latest
   +    # clock tree path behind it, where the latest registers sit, against the top's registers. (With the
   +    # view's earliest path as well, its 105.3 ps window left no swap to make.)
   +    set file [open $partition_views/${partition}_slow.lib]
   +    set view [read $file]
   +    close $file
   +    set paths [view_clock_tree_paths $view clk]
   +    set latest_path [dict get $paths max]
   +    set sinks $top_sinks
   +    foreach pin [get_pins {u_part*/scan_clk_a u_part*/scan_clk_b}] {
   +      if {[get_name [lindex [get_property $pin clocks] 0]] eq "scan_clk_p0"} {
   +        lappend sinks [list [get_full_name $pin] $latest_path $latest_path]
   +      }
   +    }
   +    balance_clock_vt phase0_through $sinks {core_clk_* clkbuf_*core_clk_spine*} 60 20
      }
      repair_electrical BUFx4_ASAP7_75t_R 0
      if {$corner eq "slow"} {
