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
  foreach found [forward_register_pins [list [[$block findBTerm rst_n] getNet] [[$block findBTerm presetn] getNet]]] {
    lassign $found inst pin
    if {$pin in {RESETN SETN}} {
      lappend reset_ends $inst/CLK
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
  set before [sta::worst_slack_cmd min]
  set_clock_uncertainty -hold [expr {$hold_margin + $reset_route_shift}] [get_pins $reset_ends]
  set_clock_uncertainty -hold [expr {$hold_margin + $apb_route_shift}] [get_pins $crossing_ends]
  puts [format "route hold: %d reset endpoints +%.0f ps, %d APB crossing endpoints +%.0f ps; worst hold %.1f -> %.1f ps" \
    [llength $reset_ends] $reset_route_shift [llength $crossing_ends] $apb_route_shift \
    [expr {$before * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
if {$mode eq "shift" || $mode eq "capture"} {
  repair_timing -hold -hold_margin $hold_margin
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
