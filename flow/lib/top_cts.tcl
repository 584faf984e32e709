source flow/lib/common.tcl
source $flow_dir/setup.tcl
source $flow_dir/clock.tcl
source flow/lib/top_clock.tcl

open_stage place
set_dont_use_cells

# FUNCTIONAL TREES
# The spine is 26 um wide and over 700 um tall. The builder's own tree for the core registers ran its
# branches out to the west band and back, for 800 to 1,100 ps of insertion, so the core registers get a
# balanced binary tree along the spine, and the builder builds only the small trees below its taps and
# the APB tree.
set block [ord::get_db_block]
set spine_east [expr {[[$block getDieArea] xMax] / 1000.0 - $core_margin}]
set spine_x [expr {$spine_east - $spine_width / 2}]
set taps [build_spine_tree $core_clock_mux $spine_x $spine_levels $spine_segment]

# The partitions' clk pins get a pin tree of their own from the port, beside the spine's west edge,
# ahead of the builder, whose clock net repair would buffer clk as one long wire. Every top register
# sits behind the one core clock mux at the middle of the spine, so the trunk that they share with the
# partitions ends where the mux leaves the pin tree: at its first split, after the root buffer and the
# stage to the middle of the pins.
set clk_net [[$block findBTerm clk] getNet]
lassign [build_pin_tree clk_pins $clk_net [partition_pins $clk_net] \
  [expr {$spine_east - $spine_width + [lindex $pin_tree_offsets 0]}] $spine_segment] split_net partition_branches
set mux_input [[$block findInst $core_clock_mux] findITerm A1]
$mux_input disconnect
$mux_input connect [$block findNet $split_net]

set apb_net [mux_output $apb_clock_mux]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -clk_nets [concat [$apb_net getName] $taps] \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter -repair_clock_nets

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Trees are balanced on nominal delays, as flat timing measures skew. The repair sessions read the
# derates again with the constraints.
unset_timing_derate

# TAPS
# The small trees below the taps differ by their loads, and each tap is delayed to the latest.
set core_net [mux_output $core_clock_mux]
set loads {}
foreach tap $taps {
  set driver [[$block findNet $tap] getFirstOutput]
  lappend loads [list [list [[$driver getInst] getName]/A] [register_pins [$block findNet $tap]] 0.0]
}
balance_loads core_taps $loads

# PARTITIONS
# The partitions' registers, at the view's insertion delay behind their clk pins, are balanced with the
# top's core registers at the corner that partition_balance_arrival names, and clocked
# partition_clock_advance before them. Delay goes in front of the core clock mux or of both branches
# of the pin tree's first split, after the shared trunk, so the pins stay balanced with each other.
set balance_arrival $partition_balance_arrival
set insertion [balance_insertion]
set core_pins [register_pins $core_net]
set partition_pins [lmap pin [get_pins u_part*/clk] {get_full_name $pin}]
set loads [list \
  [list [list $core_clock_mux/A1] $core_pins [expr {-$partition_clock_advance}]] \
  [list $partition_branches $partition_pins $insertion]]
balance_loads partition_clocks $loads
puts [format "partition insertion %.1f ps" $insertion]
set balance_arrival arrival_max_rise

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_clock_skew > $build_dir/cts/skew_func.txt
write_db $build_dir/cts/trees_func.odb
