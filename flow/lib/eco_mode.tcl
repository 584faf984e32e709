source flow/lib/common.tcl
source $flow_dir/setup.tcl
source flow/lib/eco_edits.tcl

# REPAIRS OF ONE MODE AT ONE CORNER
# Each session opens the ECO's input with its extraction, records the figures as they were, replays the
# journal of the earlier sessions and adds its own repairs. Unchanged cells keep their place and their
# wires. Nets that a buffer changed are estimated from the placement until the reroute is extracted.
if {[info exists ::env(FLOW_ECO_REPAIR)]} {
  set eco_repair $::env(FLOW_ECO_REPAIR)
}
if {[info exists eco_repair] && !$eco_repair} {
  puts "eco: no repairs in this block"
  exit 0
}
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLOW_CORNER)
open_eco_session $build_dir/eco/input.odb $build_dir/eco/input.spef $corner
set before [timing_figures]
write_figures $build_dir/eco/before_${mode}_$corner.txt $before

load_rows
source $build_dir/eco/changes.tcl
estimate_pending
set replayed [llength $eco_touched]

# REPAIRS
set eco_journal [open $build_dir/eco/changes.tcl a]
set eco_recording 1
source $flow_dir/eco.tcl
close $eco_journal
set eco_recording 0

# Setup slack at the slow corner bounds the hold buffers of later sessions.
if {$corner eq "slow"} {
  write_setup_budget 200
}

set after [timing_figures]
puts [format "eco: %s %s, %d edits replayed, %d added" $mode $corner $replayed [expr {[llength $eco_touched] - $replayed}]]
foreach key {setup_wns setup_tns hold_wns hold_tns max_slew_count max_capacitance_count} {
  puts [format "eco: %-22s %10.2f -> %10.2f (changed nets estimated)" $key [dict get $before $key] [dict get $after $key]]
}
