source flow/lib/common.tcl
source $flow_dir/setup.tcl
source $flow_dir/clock.tcl

# Shift hold was last repaired at the tree on placement parasitics, and the stage's own repair sees
# only the functional mode, so a chain link read +2.9 ps here and -5.2 ps at sign-off (run
# mbd_top_telemetry_buffer). One session repairs it, and a last one takes the functional report on
# a fresh global route. Capture is left to the tree stage: its data paths are the functional ones,
# and a capture repair here delayed tlm_tready for its input hold until the head pointer missed
# functional setup by 43.6 ps (run mbd_top_spine_plan).
set mode $::env(SIGNOFF_MODE)
open_stage global_route 1
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.3
global_route -congestion_iterations 50 -congestion_report_file $build_dir/global_route/congestion.rpt
estimate_parasitics -global_routing

# HOLD
if {$mode eq "shift"} {
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement
  global_connect
  report_worst_slack -min > $build_dir/global_route/hold_shift.txt
}

# REPORTS
if {$mode eq "func"} {
  report_stage global_route
}
save_stage global_route
