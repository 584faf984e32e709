source flow/lib/common.tcl
source $flow_dir/setup.tcl
source $flow_dir/clock.tcl
source flow/lib/top_clock.tcl

open_stage place
set_dont_use_cells

# FUNCTIONAL TREES
# The spine is 26 um wide and over 700 um tall. The builder's own tree for the core registers ran its
# branches out to the west band and back, for 800 to 1,100 ps of insertion, so the core registers get a
# balanced binary tree along the spine, and the builder builds only the small trees below its taps. It
# also takes clk, with the partitions' clock pins and the core clock mux, and the APB tree.
set spine_x [expr {[[[ord::get_db_block] getDieArea] xMax] / 1000.0 - $core_margin - $spine_width / 2}]
set taps [build_spine_tree $core_clock_mux $spine_x $spine_levels $spine_segment]
set apb_net [mux_output $apb_clock_mux]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -clk_nets [concat clk [$apb_net getName] $taps] \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter -repair_clock_nets

# The builder hangs the core clock mux on the clk tree as one more leaf, 250 ps down. The core tree
# needs no such delay, since the partitions' pins are delayed to it below, so the mux takes clk
# straight from the port.
set block [ord::get_db_block]
set mux_input [[$block findInst $core_clock_mux] findITerm A1]
$mux_input disconnect
$mux_input connect [[$block findBTerm clk] getNet]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# TAPS
# The small trees below the taps differ by their loads, and each tap is delayed to the latest.
set core_net [mux_output $core_clock_mux]
set loads {}
foreach tap $taps {
  set driver [[[ord::get_db_block] findNet $tap] getFirstOutput]
  lappend loads [list [list [[$driver getInst] getName]/A] [register_pins [[ord::get_db_block] findNet $tap]] 0.0]
}
balance_loads core_taps $loads

# PARTITIONS
# Each partition's clock pin is delayed so that its registers, at the view's insertion delay behind the
# pin, are clocked partition_clock_advance before the top's core registers. This is done at the fast
# corner, where the descriptor inputs need their hold: their data arrives at the mean clock arrival,
# and a delay chain tracks the spine's wires less well there (pins balanced at SS came 70 ps late at FF).
set balance_arrival arrival_min_rise
set insertion [partition_insertion fast]
set core_pins [register_pins $core_net]
set loads [list [list [list $core_clock_mux/A1] $core_pins [expr {-$partition_clock_advance}]]]
foreach pin [get_pins u_part*/clk] {
  lappend loads [list [list [get_full_name $pin]] [list [get_full_name $pin]] $insertion]
}
balance_loads partition_clocks $loads
puts [format "partition insertion %.1f ps" $insertion]
set balance_arrival arrival_max_rise

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_clock_skew > $build_dir/cts/skew_func.txt
write_db $build_dir/cts/trees_func.odb
