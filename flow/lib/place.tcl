source flow/lib/common.tcl
source $flow_dir/setup.tcl

open_stage global_place
set_dont_use_cells

# REPAIR
estimate_parasitics -placement
repair_design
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
