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
# Capture hold is repaired here too, with the input ports out of the repair's view, so that tlm_tready
# keeps its functional setup: at the tree on placement parasitics the request registers of the
# APB domain reached the cfg registers 122 ps ahead of their clock at FF, and the routed top missed
# capture hold by 38.5 ps at FF on 45 endpoints (run release_1_0). Sign-off times the inputs as ever.
if {$mode eq "capture"} {
  set_false_path -hold -from [all_inputs]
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
