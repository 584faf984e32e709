source flow/lib/common.tcl
source $flow_dir/setup.tcl
source $flow_dir/clock.tcl
source flow/lib/top_clock.tcl

# The capture constraints clock all four phase trees from scan_clk_p0 through the phase muxes, so this
# session sees every phase tree, and the core and APB trees behind phase 0, on one clock.
open_clock_db $build_dir/cts/trees_func.odb
set_dont_use_cells

# PHASE TREES
set phase_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $phase_clock_muxes [$inst getName]]} {
    lappend phase_nets [[[$inst findITerm Y] getNet] getName]
  }
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets [join $phase_nets " "] \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter -repair_clock_nets
set_propagated_clock [all_clocks]

# BALANCE
# Each partition's scan clock pins carry the view's insertion delay, as its clock pin does, since both
# join the same group trees behind the partition's own muxes. The top's registers shift on phase 0, so
# the branches to the core and APB muxes are balanced with the partitions' pins. All four phases end on
# one target, which keeps capture balanced as well.
set insertion [partition_insertion slow]
set loads {}
foreach pin [get_pins {u_part*/scan_clk_a u_part*/scan_clk_b}] {
  set name [get_full_name $pin]
  lappend loads [list [list $name] [list $name] $insertion]
}
lappend loads [list [list $core_clock_mux/B1] [register_pins [mux_output $core_clock_mux]] 0.0]
lappend loads [list [list $apb_clock_mux/B1] [register_pins [mux_output $apb_clock_mux]] 0.0]
balance_loads phase_trees $loads

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_clock_skew > $build_dir/cts/skew_capture.txt
write_db $build_dir/cts/trees_capture.odb
