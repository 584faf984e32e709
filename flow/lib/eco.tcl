source flow/lib/common.tcl
source $flow_dir/setup.tcl
source $flow_dir/clock.tcl
source flow/lib/eco_repair.tcl

# The repairs of each mode (eco_mode.tcl, a session a mode) are only worth a new route on a database
# that routed clean: FLOW_ECO_REPAIR=0, or eco_repair 0 in the block's setup, leaves them out, and the
# stage starts from the routed database.
if {[info exists ::env(FLOW_ECO_REPAIR)]} {
  set eco_repair $::env(FLOW_ECO_REPAIR)
} elseif {![info exists eco_repair]} {
  set eco_repair 1
}
if {$eco_repair} {
  set ::clock_tree_built 1
  read_kit
  read_db $build_dir/eco/repair_shift.odb
  set_wires
  read_constraints
  set_propagated_clock [all_clocks]
} else {
  open_stage route 1
}
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# DEAD SCAN TIE-OFFS
# They need no new wires, so they go in every run, and fill closes the gaps that they leave.
remove_dead_scan_ties
rename_clashing_nets
filler_placement $fill_cells
global_connect

if {$eco_repair} {
  # ROUTE AGAIN
  # Every signal net is routed again along its guides, those of the route stage or of the repairs. An
  # incremental reroute of the touched nets alone had 1,570 violations after its first pass (run
  # mbd_part_tracks), while the full reroute converged in 7 iterations (run mbd_part_eco_reroute).
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $build_dir/eco/drc.rpt -droute_end_iter 24 -verbose 1
  global_connect
}
save_stage eco
extract_routed
report_stage eco
