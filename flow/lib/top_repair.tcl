source flow/lib/common.tcl
source $flow_dir/setup.tcl
source $flow_dir/clock.tcl
source flow/lib/top_clock.tcl

# One session a mode, in the order shift, capture, func: the test modes repair hold alone, since their
# setup has most of the 5 ns cycle to spare, and the functional mode comes last with setup, then hold.
set mode $::env(SIGNOFF_MODE)
set previous [dict get {shift trees_capture capture hold_shift func hold_capture} $mode]
open_clock_db $build_dir/cts/$previous.odb
set_dont_use_cells
estimate_parasitics -placement

# REPAIR
if {$mode eq "func"} {
  # Routed spine nets came out longer than their placement estimate, and 188 pins passed the slew
  # limit at SS after routing (tod pair copies and record wires), so the estimate gets a margin.
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  repair_timing -setup -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_skew > $build_dir/cts/skew_$mode.txt
if {$mode eq "func"} {
  report_stage cts
  save_stage cts
} else {
  report_worst_slack -min > $build_dir/cts/hold_$mode.txt
  if {$mode eq "shift"} {
    report_phase_skew $build_dir/cts/phase_skew.txt
  }
  write_db $build_dir/cts/hold_$mode.odb
}
