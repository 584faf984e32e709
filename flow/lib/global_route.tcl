source flow/lib/common.tcl
source $flow_dir/setup.tcl
source $flow_dir/clock.tcl
source flow/lib/eco_repair.tcl

open_stage cts 1
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# Only where the block names the ports that stay bare: its clock ports enter through the tree's root
# buffers, and the test mode ports are constants.
if {[info exists bare_ports]} {
  if {![info exists port_buffer_reach]} {
    set port_buffer_reach ""
  }
  buffer_bare_ports BUFx4_ASAP7_75t_R $bare_ports $port_buffer_reach
  detailed_placement
}

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers 0.3
global_route -congestion_iterations 50 -congestion_report_file $build_dir/global_route/congestion.rpt
estimate_parasitics -global_routing

# GROUP BALANCE
# Routed wires moved the partition's groups 40 ps apart from the tree builder's estimate, so the groups
# are matched again on global-route parasitics.
if {[info exists group_delay_buffer]} {
  source flow/lib/clock_balance.tcl
  report_group_latencies global_route
  match_group_latency $group_delay_buffer $group_tolerance_ps global_route {
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
  }
}

# Repair on global-route parasitics, then route again from scratch. The incremental update stopped
# the partition with GRT-0228 (an edge usage of 65534, a counter gone below zero).
# Slews read up to 11% higher on extracted parasitics than here, at scan inputs and long nets, and one
# pin ended 0.3 fF over its capacitance limit (run mbd_part_tracks).
repair_design -slew_margin 20 -cap_margin 10
repair_gate_enables 4
if {![info exists setup_margin]} {
  set setup_margin 0
}
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
# A block can ask for slew repair again after setup repair, whose buffer removal can undo the first.
if {[info exists late_slew_margin]} {
  repair_design -slew_margin $late_slew_margin -cap_margin $late_slew_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
repair_port_hold BUFx2_ASAP7_75t_R 12 50
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $build_dir/global_route/congestion.rpt
estimate_parasitics -global_routing

# SECOND ROUND
# The repairs above see no route on the nets that they create, and routing again after 190 new buffers
# took the partition from +20 ps to -88 ps. A second round repairs what the new routes show.
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -congestion_iterations 50 -congestion_report_file $build_dir/global_route/congestion.rpt
  estimate_parasitics -global_routing
}
global_connect
report_stage global_route
save_stage global_route

