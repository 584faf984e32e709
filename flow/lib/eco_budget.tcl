source flow/lib/common.tcl
source $flow_dir/setup.tcl
source flow/lib/eco_edits.tcl

# HOLD AT SS AFTER THE SLOW SESSIONS
# A block that sets eco_slow_hold_margin has each mode timed at the slow corner once every slow session's
# edits are in, the swaps on its clock trees among them, and the hold slack of its register pins written
# to eco/hold_budget.txt for the fast sessions (buffer_for_slow_hold in flow/lib/eco_edits.tcl).
if {[info exists ::env(FLOW_ECO_REPAIR)]} {
  set eco_repair $::env(FLOW_ECO_REPAIR)
}
if {([info exists eco_repair] && !$eco_repair) || ![info exists eco_slow_hold_margin]} {
  puts "eco: no hold budget at SS in this block"
  exit 0
}
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLOW_CORNER)
if {$corner ne "slow"} {
  error "eco: the hold budget is timed at the slow corner, not at $corner"
}
open_eco_session $build_dir/eco/input.odb $build_dir/eco/input.spef $corner
load_rows
source $build_dir/eco/changes.tcl
estimate_pending
write_hold_budget 60
