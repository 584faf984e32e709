Closure trial closure_port_buffers
==================================

A trial of output port buffers beside the partition's pins, for the view row of the pending list,
with both levels rebuilt and signed off. The partition came out signed off with its view within
0.5 ps, but every top built on it failed flat timing or sign-off timing, so the flow changes were not
kept. The flow of the repository is the one of run ``closure_clean``.

How it was run
--------------

In a clone of the repository (commits 8e96efc, 6f8637b and bd61b89 on top of 4fa11f9, with 0915b7a
and 28cc57f merged in), on 14 flow threads. The partition's stages up to the clock tree were copied
from run ``closure_clean``'s build, whose inputs they share, and the flow ran from the partition's
global route. The partition's sign-off (``signoff run signoff/mbd_part.toml -j 2 --record``, as in
``make signoff``) ran beside the top's flow on cores of its own. The top's sign-off (``-j 8``) and
``scripts/signoff.sh`` with its other groups (``variants simulation`` and ``flat_timing targets``, in
two folders) followed, the flat timing once the top's run had written its netlist and extraction.
The top was built three times; the first two were stopped in their sign-off runs.

Changes tried
-------------

* Port buffers beside the pins. ``buffer_bare_ports`` takes a reach (``port_buffer_reach``, 10 um in
  the partition), and an output whose last buffer stands further away gets a new one at its pin. The
  step buffered 110 ports against 84.
* Clock nets out of their way. With the buffers at the pins, the global router took
  ``clknet_3_1__leaf_u_table.gen_port[2].gen_entry[3].entry_clk`` over 88.4 um, against 41.5 um on
  run ``closure_clean`` with the same pins and cells, on four threads (trial
  ``mbd_part_port_reach``) and on fourteen alike, and two of its clock pins read 60.8 ps of slew at
  TT against 60 ps. A new ECO step (``eco_clock_wires.tcl``) lists every clock net with a register or
  clock gate pin over 50 ps at TT in any mode, and the ECO routes those nets again with every other
  wire held. It listed two nets and routed them with no DRC marker; the leaf net came back at 41.4 um
  and the worst clock pin at TT read 37.0 ps.
* The top's capture hold allowance at global route (``flow/lib/top_route_hold.tcl``). The first top
  on the new partition views missed capture hold at sign-off by 11.5 ps at FF, from
  ``u_cfg_cdc.request_address[2]`` to ``cfg_addr[2]`` (37 endpoints). The allowance of 40 ps at the
  APB crossings and 45 ps at the reset endpoints was meant to cover what routing shifts, but the
  endpoints went to ``get_pins`` with the database's escapes, and 47 of the 53 were not found
  (STA-0363, a warning only). That is so in the repository's flow as well, and was so on every run
  since ``closure_capture_trees``. Raising the figure to 70 ps changed nothing that mattered (-7.9 ps,
  25 endpoints, the second top). With the names unescaped and a missing endpoint made an error, the
  repair at global route saw 84 endpoints and inserted 279 hold buffers against 88.

Results
-------

::

    SIGNOFF PASS mbd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mbd_top (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

The partition passed every check: mutants ``86.667 % (at least 85), 26 of 30 caught (2 others proved
equivalent, 1 set aside)`` with mutant 16's proof finished, control 20 of 20. The third top passed
every check but its two tool rows (``drop/VDD: 2.3429 %``, ``drop/VSS: 2.2668 %`` and ``rule/M4.W.3:
2887`` on that run's sample of windows). The own checks of the two ``scripts/signoff.sh`` folders
ended 29 passed and 4 failed:

::

    PASS check_liberty func SS: 990 port slacks compared, largest difference 0.5 ps at rec_tdata[3] slack_max_fall (tolerance 10 ps)
    PASS check_liberty func FF: 990 port slacks compared, largest difference 0.5 ps at rec_tdata[3] slack_max_rise (tolerance 10 ps)
    PASS flat_timing func SS: setup: WNS 0.2 ps, TNS 0.0 ps, 0 failing endpoints; hold: WNS 16.5 ps, TNS 0.0 ps, 0 failing endpoints
    FAIL flat_timing shift FF: setup: WNS 1641.0 ps, TNS 0.0 ps, 0 failing endpoints; hold: WNS 3.1 ps, TNS 0.0 ps, 0 failing endpoints
    FAIL shift_skew FF: spread scan_clk_p0 117.9 ps, scan_clk_p1 90.7 ps, scan_clk_p2 59.6 ps, scan_clk_p3 62.7 ps, over 100 ps or not measured
    FAIL flat_timing capture SS: setup: WNS -23.1 ps, TNS -27.1 ps, 2 failing endpoints; hold: WNS 18.2 ps, TNS 0.0 ps, 0 failing endpoints
    FAIL flat_timing capture FF: setup: WNS 331.9 ps, TNS 0.0 ps, 0 failing endpoints; hold: WNS -8.5 ps, TNS -244.1 ps, 63 failing endpoints

The layouts of the partition and of the third top are drawn from their GDS by
``flow/lib/layout_picture.py`` in ``runs/images/closure_port_buffers_mbd_part.png`` and
``runs/images/closure_port_buffers_mbd_top.png``.

The shift variants, chain maps and checks, scan shift and four-state simulations, the spread IR check,
the saturation test, utilization (53.0% on the frozen netlist), SLVT share (8.1% and 1.5%), hold
buffers (2.92% and 5.94%) and the clock groups passed.

.. list-table:: Sign-off and flat figures, run ``closure_clean`` against this trial
   :header-rows: 1

   * - figure
     - closure_clean
     - closure_port_buffers
   * - partition view against its netlist, FF
     - 10.7 ps (``scan_out[7]``)
     - 0.5 ps (``rec_tdata[3]``)
   * - partition setup / hold, sign-off
     - +4.8 / +3.4 ps
     - +4.8 / +3.1 ps
   * - partition clock pin slew, TT
     - 40.2 ps
     - 37.0 ps
   * - top setup, func SS, sign-off
     - +5.2 ps
     - +8.1 ps
   * - top hold, capture FF, sign-off
     - +1.2 ps
     - +3.8 ps
   * - flat setup, func SS
     - +1.9 ps
     - +0.2 ps
   * - flat setup, capture SS
     - +27.5 ps
     - -23.1 ps (``rst_n`` to ``desc7_tready``)
   * - flat hold, capture FF
     - +1.2 ps
     - -8.5 ps (50 endpoints into ``u_part2``)
   * - flat shift skew, p0 at FF
     - 85.5 ps
     - 117.9 ps (latest ``u_part2``)

Why the top was not kept
------------------------

* Capture setup at SS, -23.1 ps from ``rst_n`` to ``desc7_tready`` through the pair copies' bypass and
  ``u_part7``, against the tester budget of 2 ns in and 2 ns out. The reset endpoints' allowance, now
  reaching all eight, put a hold buffer (``hold13332``, 42.9 ps) at the ``rst_n`` port itself, on the
  combinational path to the partitions as well as on the reset paths. The buffers belong beside the
  reset pins.
* Capture hold at FF into ``u_part2`` (-8.5 ps, 50 endpoints) and phase 0's spread at FF (117.9 ps,
  latest at ``u_part2``). The routed phase 0 tree reached its four partition pins 72.3 ps apart at SS
  before the ECO (16.5 ps on run ``closure_clean``), and phase 1's 50.1 ps (36.6 ps). The ECO's clock
  balance brought them to 7.6 and 4.6 ps at SS with six and five swaps of Vt, some to SLVT and some to
  RVT, and those swaps do not scale alike to FF, where ``u_part2``'s pin came latest. Why the routed
  trunk came out so far apart was not traced.
* Flat func setup at SS fell to +0.2 ps.

Both top misses are in the top's flow, not in the partition. The partition's changes need a top that
closes on the new views, and the allowance fix needs its reset hold buffers placed at the reset pins,
so none of the three changes is in the flow. The names' escapes remain in the repository's
``top_route_hold.tcl`` and are listed in the README.

The flow changes tried, against commit 4fa11f9:

.. code-block:: diff

   diff --git a/flow/Makefile b/flow/Makefile
   index c0898ab..d182320 100644
   --- a/flow/Makefile
   +++ b/flow/Makefile
   @@ -113,7 +113,7 @@ define eco_round
    endef
    
    ECO_SCRIPTS := $(addprefix $(ROOT)/flow/lib/,eco_parasitics.tcl eco_mode.tcl eco_route.tcl eco_wire.tcl eco_drc.tcl \
   -  eco_check.tcl eco.tcl eco_edits.tcl eco_repair.tcl eco_clock.tcl)
   +  eco_check.tcl eco.tcl eco_edits.tcl eco_repair.tcl eco_clock.tcl eco_clock_wires.tcl)
    $(OUT)/eco/$(BLOCK).odb: $(OUT)/route/$(BLOCK).odb $(ECO_SCRIPTS) $(ROOT)/flow/$(BLOCK)/eco.tcl
    	$(call run,eco,eco_parasitics)
    	$(call run_eco,eco_mode,func,slow)
   @@ -122,6 +122,9 @@ $(OUT)/eco/$(BLOCK).odb: $(OUT)/route/$(BLOCK).odb $(ECO_SCRIPTS) $(ROOT)/flow/$
    	$(call run_eco,eco_mode,func,fast)
    	$(call run_eco,eco_mode,capture,fast)
    	$(call run_eco,eco_mode,shift,fast)
   +	$(call run_eco,eco_clock_wires,func,typical)
   +	$(call run_eco,eco_clock_wires,shift,typical)
   +	$(call run_eco,eco_clock_wires,capture,typical)
    	$(call run_eco,eco_route)
    	$(call run_eco,eco_wire)
    	$(call run_eco,eco_drc)
   diff --git a/flow/lib/eco_clock_wires.tcl b/flow/lib/eco_clock_wires.tcl
   new file mode 100644
   index 0000000..038fe97
   --- /dev/null
   +++ b/flow/lib/eco_clock_wires.tcl
   @@ -0,0 +1,67 @@
   +source flow/lib/common.tcl
   +source $flow_dir/setup.tcl
   +
   +# CLOCK NETS OUT OF THEIR WAY
   +# The global router can send a clock net far round: with the port buffers beside their pins, one leaf
   +# net of a gated table entry was routed over 88 um where 42 um served before, and two of its pins
   +# reached 60.8 ps of slew at TT against the specification's 60 ps. The nets of clock pins over
   +# clock_reroute_slew_ps at TT on the routed input are listed here, and the ECO routes them again with
   +# every other wire held (eco_route.tcl, eco_wire.tcl). A session a mode, since each mode clocks other
   +# pins, and as in sign-off only the clock pins of cells that a clock reaches count, the macros' not.
   +set mode $::env(SIGNOFF_MODE)
   +set listed $build_dir/eco/clock_wires_$mode.txt
   +close [open $listed w]
   +if {![info exists clock_reroute_slew_ps]} {
   +  puts "eco: no clock net check in this block"
   +  exit 0
   +}
   +
   +set ::clock_tree_built 1
   +set lib_dir $platform/lib/NLDM
   +read_lef $platform/lef/asap7_tech_1x_201209.lef
   +foreach vt {R L SL} {
   +  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
   +}
   +foreach macro {fakeram_256x128 fakeregfile_128x64} {
   +  read_lef $platform/lef/$macro.lef
   +}
   +suppress_message STA 1212
   +suppress_message STA 1111
   +foreach vt {R L SL} {
   +  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
   +    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_$date.lib.gz
   +  }
   +  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
   +}
   +foreach macro {fakeram_256x128 fakeregfile_128x64} {
   +  read_liberty $lib_dir/$macro.lib
   +}
   +read_db $build_dir/eco/input.odb
   +read_constraints
   +set_propagated_clock [all_clocks]
   +read_spef $build_dir/eco/input.spef
   +
   +# SINKS OF THE TREE'S NETS
   +set block [ord::get_db_block]
   +set nets {}
   +set worst 0.0
   +foreach net [$block getNets] {
   +  if {![string match clknet_* [$net getName]]} continue
   +  foreach iterm [$net getITerms] {
   +    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [[[$iterm getInst] getMaster] isBlock]} continue
   +    set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
   +    if {![llength [get_property $pin clocks]]} continue
   +    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
   +    set worst [expr {max($worst, $slew)}]
   +    if {$slew > $clock_reroute_slew_ps} {
   +      puts [format "eco: clock pin %s at %.1f ps TT in %s" [get_full_name $pin] $slew $mode]
   +      dict set nets [$net getName] 1
   +    }
   +  }
   +}
   +set out [open $listed w]
   +foreach name [dict keys $nets] {
   +  puts $out $name
   +}
   +close $out
   +puts [format "eco: %s, %d clock nets to route again, worst clock pin %.1f ps at TT" $mode [dict size $nets] $worst]
   diff --git a/flow/lib/eco_parasitics.tcl b/flow/lib/eco_parasitics.tcl
   index f559e87..fc5df26 100644
   --- a/flow/lib/eco_parasitics.tcl
   +++ b/flow/lib/eco_parasitics.tcl
   @@ -13,7 +13,7 @@ filler_placement $fill_cells
    global_connect
    file mkdir $build_dir/eco
    foreach file [glob -nocomplain $build_dir/eco/before_*.txt $build_dir/eco/after_*.txt $build_dir/eco/routed.* $build_dir/eco/placed.odb \
   -  $build_dir/eco/rerouted.txt $build_dir/eco/drc_nets.txt] {
   +  $build_dir/eco/rerouted.txt $build_dir/eco/drc_nets.txt $build_dir/eco/clock_wires_*.txt] {
      file delete $file
    }
    file delete -force $build_dir/eco/liberty $build_dir/eco/setup_budget.txt
   diff --git a/flow/lib/eco_repair.tcl b/flow/lib/eco_repair.tcl
   index 960d3fd..d4b8d35 100644
   --- a/flow/lib/eco_repair.tcl
   +++ b/flow/lib/eco_repair.tcl
   @@ -193,9 +193,12 @@ proc split_gate_enable_inputs {buffer_cell} {
    }
    
    # Sign-off wants a buffer between every switching port and its logic. Loads other than buffers on an
   -# input's net get one, and so does an output that is not the only load of a buffer.
   -proc buffer_bare_ports {buffer_cell skip} {
   +# input's net get one, and so does an output that is not the only load of a buffer. With a reach (um),
   +# an output's buffer must also stand within it of the pin, and a new one is placed at the pin: the
   +# block's Liberty view lumps the wire from an output's last cell to its pin into the output arc.
   +proc buffer_bare_ports {buffer_cell skip {reach ""}} {
      set block [ord::get_db_block]
   +  set dbu [$block getDbUnitsPerMicron]
      set count 0
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
   @@ -216,11 +219,22 @@ proc buffer_bare_ports {buffer_cell skip} {
        } else {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL"} continue
   -      if {[string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} continue
   +      set box [$bterm getBBox]
   +      set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
   +      set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
   +      set near 1
   +      if {$reach ne ""} {
   +        set cell [[$driver getInst] getBBox]
   +        set x [expr {([$cell xMin] + [$cell xMax]) / 2.0 / $dbu}]
   +        set y [expr {([$cell yMin] + [$cell yMax]) / 2.0 / $dbu}]
   +        set near [expr {abs($x - $pin_x) + abs($y - $pin_y) <= $reach}]
   +      }
   +      if {[string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1 && $near} continue
   +      set place [expr {$reach eq "" ? {} : [list -location [list $pin_x $pin_y]]}]
          if {[llength [$net getITerms]] == 1} {
   -        insert_buffer -buffer_cell $buffer_cell -net $sta_net -buffer_name ${label}_port_buffer
   +        insert_buffer -buffer_cell $buffer_cell -net $sta_net -buffer_name ${label}_port_buffer {*}$place
          } else {
   -        insert_buffer -buffer_cell $buffer_cell -net $sta_net -load_pins [get_ports $name] -buffer_name ${label}_port_buffer
   +        insert_buffer -buffer_cell $buffer_cell -net $sta_net -load_pins [get_ports $name] -buffer_name ${label}_port_buffer {*}$place
          }
        }
        incr count
   diff --git a/flow/lib/eco_route.tcl b/flow/lib/eco_route.tcl
   index 447192b..f8aa291 100644
   --- a/flow/lib/eco_route.tcl
   +++ b/flow/lib/eco_route.tcl
   @@ -21,8 +21,22 @@ set block [ord::get_db_block]
    load_rows
    
    source $build_dir/eco/changes.tcl
   -puts "eco: [llength $eco_touched] cells new or changed, [llength [lsort -unique $eco_rewired]] nets to route again"
   -if {![llength $eco_touched]} {
   +
   +# Clock nets that eco_clock_wires.tcl found out of their way are routed again with the changed nets.
   +set clock_wires {}
   +foreach file [glob -nocomplain $build_dir/eco/clock_wires_*.txt] {
   +  set in [open $file]
   +  foreach name [split [string trim [read $in]] \n] {
   +    if {$name ne ""} {
   +      lappend clock_wires $name
   +    }
   +  }
   +  close $in
   +}
   +set clock_wires [lsort -unique $clock_wires]
   +lappend eco_rewired {*}$clock_wires
   +puts "eco: [llength $eco_touched] cells new or changed, [llength [lsort -unique $eco_rewired]] nets to route again, [llength $clock_wires] of them clock nets"
   +if {![llength $eco_touched] && ![llength $clock_wires]} {
      file copy -force $build_dir/eco/input.odb $build_dir/eco/routed.odb
      file copy -force $build_dir/eco/input.spef $build_dir/eco/routed.spef
      exit 0
   diff --git a/flow/lib/global_route.tcl b/flow/lib/global_route.tcl
   index 0b228e0..c225f49 100644
   --- a/flow/lib/global_route.tcl
   +++ b/flow/lib/global_route.tcl
   @@ -11,7 +11,10 @@ set_routing_layers -signal $signal_layers -clock $clock_layers
    # Only where the block names the ports that stay bare: its clock ports enter through the tree's root
    # buffers, and the test mode ports are constants.
    if {[info exists bare_ports]} {
   -  buffer_bare_ports BUFx4_ASAP7_75t_R $bare_ports
   +  if {![info exists port_buffer_reach]} {
   +    set port_buffer_reach ""
   +  }
   +  buffer_bare_ports BUFx4_ASAP7_75t_R $bare_ports $port_buffer_reach
      detailed_placement
    }
    
   diff --git a/flow/lib/top_route_hold.tcl b/flow/lib/top_route_hold.tcl
   index 0fd1a4a..c81f23d 100644
   --- a/flow/lib/top_route_hold.tcl
   +++ b/flow/lib/top_route_hold.tcl
   @@ -98,11 +98,19 @@ if {$mode eq "capture"} {
          lappend crossing_ends $clock_pin
        }
      }
   -  set reset_ends [lsort -unique $reset_ends]
   -  set crossing_ends [lsort -unique $crossing_ends]
   +  # OpenSTA takes the names without the database's escapes. With them, get_pins found none of the
   +  # bracketed registers (STA-0363, a warning), and until run closure_port_buffers the allowance reached
   +  # 6 of the 53 endpoints; its first top then missed capture hold by 11.5 ps at the cfg registers.
   +  set reset_ends [lsort -unique [string map {\\ {}} $reset_ends]]
   +  set crossing_ends [lsort -unique [string map {\\ {}} $crossing_ends]]
      if {![llength $reset_ends] || ![llength $crossing_ends]} {
        error "route hold: no reset or APB crossing endpoints found"
      }
   +  foreach ends [list $reset_ends $crossing_ends] {
   +    if {[llength [get_pins $ends]] != [llength $ends]} {
   +      error "route hold: [expr {[llength $ends] - [llength [get_pins $ends]]}] of [llength $ends] endpoints not found"
   +    }
   +  }
      set before [sta::worst_slack_cmd min]
      set_clock_uncertainty -hold [expr {$hold_margin + $reset_route_shift}] [get_pins $reset_ends]
      set_clock_uncertainty -hold [expr {$hold_margin + $apb_route_shift}] [get_pins $crossing_ends]
   diff --git a/flow/mbd_part/setup.tcl b/flow/mbd_part/setup.tcl
   index d6c2018..2a50ed5 100644
   --- a/flow/mbd_part/setup.tcl
   +++ b/flow/mbd_part/setup.tcl
   @@ -23,6 +23,7 @@ set east_column 10.8
    set place_density 0.62
    set signal_layers M2-M6
    set bare_ports {clk test_mode scan_en}
   +set port_buffer_reach 10                         ;# um from an output's last buffer to its pin
    set clock_layers M4-M6
    
    # eco
   @@ -35,3 +36,4 @@ set clock_layers M4-M6
    set eco_repair 1
    set eco_vt_only 1
    set eco_hold_margin 10
   +set clock_reroute_slew_ps 50                     ;# TT, against 60 ps; the tree reaches 40 ps
