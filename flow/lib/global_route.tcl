source flow/lib/common.tcl
source $flow_dir/setup.tcl
source $flow_dir/clock.tcl
source flow/lib/eco_repair.tcl

open_stage cts 1
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers 0.3
global_route -congestion_iterations 50 -congestion_report_file $build_dir/global_route/congestion.rpt
estimate_parasitics -global_routing

# Repair on global-route parasitics; the router follows the changed nets incrementally.
global_route -start_incremental
repair_design
repair_gate_enables 4
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
repair_port_hold BUFx2_ASAP7_75t_R 12 50
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_connect
report_stage global_route
save_stage global_route

