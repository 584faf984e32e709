source flow/lib/common.tcl
source $flow_dir/setup.tcl

open_stage cts 1
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M6 0.3
global_route -congestion_iterations 50 -congestion_report_file $build_dir/route/congestion.rpt
estimate_parasitics -global_routing

# Repair on global-route parasitics; the router follows the changed nets incrementally.
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_connect
report_stage global_route
save_stage global_route

# DETAILED ROUTE
set_thread_count $::env(FLOW_THREADS)
detailed_route -output_drc $build_dir/route/drc.rpt -droute_end_iter 64 -verbose 0
source $flow_dir/eco.tcl

global_connect
report_stage route
save_stage route
