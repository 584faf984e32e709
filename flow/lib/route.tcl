source flow/lib/common.tcl
source $flow_dir/setup.tcl

open_stage global_route 1
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# FILL
# Fill and decap go in ahead of detailed routing, so that the router sees their metal.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
# The router's count falls slowly after its first iterations on this strip, so it stops after 24.
detailed_route -output_drc $build_dir/route/drc.rpt -droute_end_iter 24 -verbose 1
global_connect

# The database is written before extraction, which drops the router's patches.
save_stage route
extract_routed
report_stage route
