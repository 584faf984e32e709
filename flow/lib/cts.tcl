source flow/lib/common.tcl
source $flow_dir/setup.tcl
source $flow_dir/clock.tcl

open_stage place
set_dont_use_cells

# CLOCK TREE
# The tree builder moves a clock mux to the middle of its tree, which leaves the scan clock port a long
# unbuffered wire that the functional mode never sees. The group muxes stay by their pins.
foreach port $group_clock_ports {
  set scan_net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$scan_net getITerms] {
    [$iterm getInst] setPlacementStatus FIRM
  }
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter -repair_clock_nets
detailed_placement

# The port budgets count from the mean clock arrival, which exists only now: the SDC is read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Clock and repair buffers came after the grid: join their supply pins.
global_connect

estimate_parasitics -placement
report_clock_skew > $build_dir/cts/skew.txt
report_stage cts
save_stage cts
