source flow/lib/common.tcl
source $flow_dir/setup.tcl
source $flow_dir/clock.tcl
source flow/lib/eco_repair.tcl

# Hold in a test mode, one session a mode, on the tree and repairs of the functional session. The test
# clocks get a setup uncertainty that leaves them the functional period, so that no hold buffer here takes
# slack from a functional setup path. Paths between the two shift phases then show as setup misses and
# keep their 2.5 ns of hold slack untouched.
set mode $::env(SIGNOFF_MODE)
open_stage cts 1
set_dont_use_cells
set_clock_uncertainty -setup [expr {5000 - 941 + 30}] [all_clocks]
estimate_parasitics -placement

# CAPTURE BALANCE
# In capture both groups take scan_clk_a, group B through its scan clock select, whose delay the
# functional tree does not carry. The earlier group's scan clock input gets delay buffers until the
# groups' medians match again.
if {$mode eq "capture" && [info exists group_delay_buffer]} {
  source flow/lib/clock_balance.tcl
  report_group_latencies capture
  match_group_latency $group_delay_buffer $group_tolerance_ps capture {estimate_parasitics -placement} B1
  report_group_latencies capture_matched
}

# REPAIR
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Scan inputs reach the first register of each chain, and their test budget leaves no setup slack under
# the functional period: port hold is repaired with the mode's own uncertainty.
set_clock_uncertainty -setup 30 [all_clocks]
repair_port_hold BUFx2_ASAP7_75t_R 12 50 $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -min > $build_dir/cts/hold_$mode.txt
save_stage cts
