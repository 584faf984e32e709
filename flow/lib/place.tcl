source flow/lib/common.tcl
source $flow_dir/setup.tcl

open_stage global_place
set_dont_use_cells

# REPAIR
if {![info exists functional_test_ports]} {
  set functional_test_ports {}
}
# The test ports are constants in the functional constraints, and repair_design leaves constant nets
# unbuffered, scan enable with its 7,500 pins too. They are freed while the electrical repair runs.
foreach {port value} $functional_test_ports {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
repair_design
foreach {port value} $functional_test_ports {
  set_case_analysis $value [get_ports $port]
}
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement

# Repair buffers came after the grid: join their supply pins.
global_connect

# REPORTS
estimate_parasitics -placement
report_stage place
save_stage place
