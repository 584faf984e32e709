source flow/lib/common.tcl
source $flow_dir/setup.tcl
source $flow_dir/clock.tcl

# Shift hold was last repaired at the tree on placement parasitics, and the stage's own repair sees
# only the functional mode, so a chain link read +2.9 ps here and -5.2 ps at sign-off (run
# mbd_top_telemetry_buffer). One session repairs it, one capture, and a last one takes the functional
# report on a fresh global route. A capture repair here that saw the inputs delayed tlm_tready for its
# input hold until the head pointer missed functional setup by 43.6 ps (run mbd_top_spine_plan).
set mode $::env(SIGNOFF_MODE)
open_stage global_route 1
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.3
global_route -congestion_iterations 50 -congestion_report_file $build_dir/global_route/congestion.rpt
estimate_parasitics -global_routing

# HOLD
# Capture hold is repaired here too: at the tree on placement parasitics the request registers of the
# APB domain reached the cfg registers 122 ps ahead of their clock at FF, and the routed top missed
# capture hold by 38.5 ps at FF on 45 endpoints (run release_1_0). The input ports other than the two
# resets stay out of the repair's view, so that tlm_tready and the descriptor inputs keep their
# functional setup (a repair that saw tlm_tready cost 43.6 ps of it, run mbd_top_spine_plan); the
# resets have a 941 ps bound in func. Sign-off times every input as ever.
#
# Routing moves the trees against this estimate. On run closure_vt_eco, from global route to the
# routed extraction at FF, the core tree's registers came 23 to 43 ps later (the spine trunk's wires
# read about half again their estimate) and the APB tree's 19 ps earlier. The removal of rst_n at the
# core reset synchronizer fell from its repaired margin to -35.8 ps at sign-off, and the request
# registers' hold at the cfg registers from +10.0 to -9.2 ps, beyond what a swap of Vt gives back.
# Those endpoints get that shift as extra hold uncertainty in this repair alone: the registers whose
# asynchronous reset comes from a reset port, and the core registers that APB registers feed.
set reset_route_shift 45.0
set apb_route_shift 40.0
set route_slew_margin 40
# The registers' input pins {instance pin} that a set of nets reaches through combinational cells.
proc forward_register_pins {nets} {
  set found {}
  set seen [dict create]
  set pending $nets
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        lappend found [list [$inst getName] [[$iterm getMTerm] getName]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}
# Nets in the combinational cone of the reset ports from which a partition pin or an output port is
# reached: a name-keyed dict.
proc reset_shared_nets {bterms} {
  set reach [dict create]
  set memo [dict create]
  foreach bterm $bterms {
    reaches_outward [$bterm getNet] memo [dict create]
  }
  dict for {name reaches} $memo {
    if {$reaches} {
      dict set reach $name 1
    }
  }
  return $reach
}
proc reaches_outward {net memo_name path} {
  upvar $memo_name memo
  set name [$net getName]
  if {[dict exists $memo $name]} {
    return [dict get $memo $name]
  }
  if {[dict exists $path $name]} {
    return 0
  }
  dict set path $name 1
  set reaches 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set reaches 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set reaches 1
      continue
    }
    if {[$master isSequential]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        if {[reaches_outward [$output getNet] memo $path]} {
          set reaches 1
        }
      }
    }
  }
  dict set memo $name $reaches
  return $reaches
}
if {$mode eq "capture"} {
  set held_out {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {rst_n presetn}} {
      lappend held_out $port
    }
  }
  set_false_path -hold -from $held_out

  source flow/lib/top_clock.tcl
  set block [ord::get_db_block]
  set reset_ends {}
  set reset_pins {}
  foreach found [forward_register_pins [list [[$block findBTerm rst_n] getNet] [[$block findBTerm presetn] getNet]]] {
    lassign $found inst pin
    if {$pin in {RESETN SETN}} {
      lappend reset_ends $inst/CLK
      lappend reset_pins [list $inst $pin]
    }
  }
  set core_pins [dict create]
  foreach name [register_pins [mux_output $core_clock_mux]] {
    dict set core_pins $name 1
  }
  set apb_nets {}
  foreach name [register_pins [mux_output $apb_clock_mux]] {
    set inst [$block findInst [file dirname $name]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend apb_nets [$iterm getNet]
      }
    }
  }
  set crossing_ends {}
  foreach found [forward_register_pins $apb_nets] {
    set clock_pin [lindex $found 0]/CLK
    if {[dict exists $core_pins $clock_pin]} {
      lappend crossing_ends $clock_pin
    }
  }
  # OpenSTA takes the names without the database's escapes. With them, get_pins found none of the
  # bracketed registers (STA-0363, a warning), and until run closure_port_buffers the allowance reached
  # 6 of the 53 endpoints; its first top then missed capture hold by 11.5 ps at the cfg registers.
  set reset_ends [lsort -unique [string map {\\ {}} $reset_ends]]
  set crossing_ends [lsort -unique [string map {\\ {}} $crossing_ends]]
  if {![llength $reset_ends] || ![llength $crossing_ends]} {
    error "route hold: no reset or APB crossing endpoints found"
  }
  foreach ends [list $reset_ends $crossing_ends] {
    if {[llength [get_pins $ends]] != [llength $ends]} {
      error "route hold: [expr {[llength $ends] - [llength [get_pins $ends]]}] of [llength $ends] endpoints not found"
    }
  }
  # RESET HOLD BESIDE THE RESET PINS
  # With the allowance at all eight reset endpoints, the repair put one buffer for all of them at the
  # rst_n port (hold13332, 42.9 ps on trial closure_port_buffers), in front of the bypass gates that
  # pass rst_n to the partitions in test mode, and the capture output path from rst_n through u_part7
  # to desc7_tready missed setup by 23.1 ps at SS. The nets from the reset ports that lead on to a
  # partition pin or an output port are held out of the repair, and a reset pin on such a net first
  # gets a buffer of its own beside it, so that the repair's buffers go on the endpoints' own nets.
  set shared_nets [reset_shared_nets [list [$block findBTerm rst_n] [$block findBTerm presetn]]]
  set isolated 0
  foreach found [lsort -unique $reset_pins] {
    lassign $found inst pin
    set iterm [[$block findInst $inst] findITerm $pin]
    set net [$iterm getNet]
    if {![dict exists $shared_nets [$net getName]]} continue
    set box [[$iterm getInst] getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [string map {\\ {}} [$net getName]]] \
      -load_pins [get_pins [string map {\\ {}} $inst]/$pin] -buffer_name reset_pin_buffer \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    incr isolated
  }
  detailed_placement
  set held [get_nets [lmap net [dict keys $shared_nets] {string map {\\ {}} $net}]]
  if {[llength $held] != [dict size $shared_nets]} {
    error "route hold: [expr {[dict size $shared_nets] - [llength $held]}] held reset nets not found"
  }
  set_dont_touch $held
  puts "route hold: [dict size $shared_nets] reset nets to the partitions held, $isolated reset pins given a buffer of their own"
  set before [sta::worst_slack_cmd min]
  set_clock_uncertainty -hold [expr {$hold_margin + $reset_route_shift}] [get_pins $reset_ends]
  set_clock_uncertainty -hold [expr {$hold_margin + $apb_route_shift}] [get_pins $crossing_ends]
  puts [format "route hold: %d reset endpoints +%.0f ps, %d APB crossing endpoints +%.0f ps; worst hold %.1f -> %.1f ps" \
    [llength $reset_ends] $reset_route_shift [llength $crossing_ends] $apb_route_shift \
    [expr {$before * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
# SLEW BEFORE THE HOLD REPAIRS
# Detailed routing gave three nets of the top of run closure_trunk_spacing twice their slew on this
# estimate: the merge's select net net8240 (a BUFx10 to 129 gates) 205 to 414 ps at SS, an INVx2 into
# u_cfg_fabric.g_stage[3].wdata[6] 233 to 363 ps, and the scan link from cfg_rdata[1] to
# cfg_rdata[22] 202 to 339 ps, against 320 ps; the ECO, which swaps Vt alone, cannot mend a wire.
# Routed again alone with every other wire held, the three read under the limit, but the corner
# spacing markers beside them did not clear in three DRC rounds (5, 10 and 8), so the ECO kept its
# input. Here, in the first session, every net over 60% of its slew limit on the global route's
# parasitics is repaired before the hold buffers go in (route_slew_margin, percent): on that database
# it sized 26 cells and put 224 buffers on 148 nets, and the three read 77, 174 and 77 ps.
if {$mode eq "shift"} {
  repair_design -slew_margin $route_slew_margin -cap_margin $slew_margin
  detailed_placement
  global_route -congestion_iterations 50 -congestion_report_file $build_dir/global_route/congestion.rpt
  estimate_parasitics -global_routing
}
if {$mode eq "shift" || $mode eq "capture"} {
  repair_timing -hold -hold_margin $hold_margin
  if {$mode eq "capture"} {
    unset_dont_touch $held
  }
  detailed_placement
  check_placement
  global_connect
  report_worst_slack -min > $build_dir/global_route/hold_$mode.txt
}

# REPORTS
if {$mode eq "func"} {
  report_stage global_route
}
save_stage global_route
