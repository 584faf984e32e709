source flow/lib/common.tcl
source $flow_dir/setup.tcl
source flow/lib/eco_edits.tcl

# ACCEPT OR REFUSE
# The repairs stay only if no mode at either corner ends with a worse setup or hold WNS, or with more or
# worse slew, capacitance or fanout violations, than the input had. Otherwise the stage keeps its input.
set verdict "eco: no repairs in this block"
set database $build_dir/eco/input.odb
set befores [glob -nocomplain $build_dir/eco/before_*.txt]
if {[llength $befores]} {
  set worse {}
  set lines {}
  foreach file [lsort $befores] {
    set session [string range [file rootname [file tail $file]] 7 end]
    set after_file $build_dir/eco/after_$session.txt
    if {![file exists $after_file]} {
      error "eco: no check of $session after the reroute"
    }
    set before [read_dict $file]
    set after [read_dict $after_file]
    foreach key {setup_wns hold_wns max_slew_worst max_capacitance_worst max_fanout_worst} {
      set old [expr {min(0.0, [dict get $before $key])}]
      set new [expr {min(0.0, [dict get $after $key])}]
      lappend lines [format "%-14s %-22s %10.2f -> %10.2f" $session $key $old $new]
      if {$new < $old} {
        lappend worse "$session $key [format %.2f $old] -> [format %.2f $new]"
      }
    }
    foreach key {max_slew_count max_capacitance_count max_fanout_count} {
      if {[dict get $after $key] > [dict get $before $key]} {
        lappend worse "$session $key [dict get $before $key] -> [dict get $after $key]"
      }
    }
  }
  set drc_nets $build_dir/eco/drc_nets.txt
  if {![file exists $drc_nets]} {
    error "eco: no DRC of the rerouted nets"
  }
  set left [llength [split [string trim [read [open $drc_nets]]] \n]]
  set rounds [expr {[info exists ::env(FLOW_ECO_DRC_ROUNDS)] ? $::env(FLOW_ECO_DRC_ROUNDS) : 3}]
  if {$left} {
    lappend worse "$left nets still at DRC markers after $rounds rounds"
  }
  set attempt $build_dir/eco/drc_nets_with_clock_wires.txt
  if {[file exists $attempt]} {
    set count [llength [split [string trim [read [open $attempt]]] \n]]
    lappend lines "the clock nets' reroute left $count nets at DRC markers after three rounds: the clock nets keep their routed wires"
  }
  set out [open $build_dir/eco/verdict.txt w]
  puts $out [join $lines \n]
  if {[llength $worse]} {
    set verdict "eco: repairs refused, the input is kept: [join $worse {; }]"
  } else {
    set verdict "eco: repairs accepted"
    set database $build_dir/eco/routed.odb
  }
  puts $out $verdict
  close $out
}
puts $verdict

set ::clock_tree_built 1
read_kit
read_db $database
set_wires
read_constraints
set_propagated_clock [all_clocks]
save_stage eco
extract_routed
report_stage eco
