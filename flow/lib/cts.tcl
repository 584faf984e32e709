source flow/lib/common.tcl
source $flow_dir/setup.tcl
source $flow_dir/clock.tcl
source flow/lib/eco_repair.tcl
source flow/lib/clock_balance.tcl

open_stage place
set_dont_use_cells

# CLOCK TREE
place_group_muxes
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter -repair_clock_nets

# SCAN CLOCK ENTRY
# The tree builder balances the groups with buffers between clk and the group muxes, which the scan
# clocks never pass. Each scan clock port therefore drives copies of the buffers on clk's path to the
# muxes, placed beside them, and the copies feed every load of the port. In capture, group B takes
# scan_clk_a through its scan clock select beside the muxes, so both groups share scan_clk_a's trunk
# down to the strip's middle, as they share clk's in functional mode.
set block [ord::get_db_block]
set chain {}
set net [[[lindex [group_muxes] 0] findITerm A1] getNet]
while {[llength [$net getBTerms]] == 0} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
  set chain [linsert $chain 0 [$driver getInst]]
  set net [[[$driver getInst] findITerm A] getNet]
}
if {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "clk"} {
  error "cts: the group mux's clk input does not come from the clk pin through buffers"
}
foreach port $group_clock_ports {
  set port_net [[$block findBTerm $port] getNet]
  set loads [$port_net getITerms]
  set previous $port_net
  set index 0
  foreach buffer $chain {
    set copy [odb::dbInst_create $block [$buffer getMaster] ${port}_buffer_$index]
    $copy setLocation {*}[$buffer getLocation]
    $copy setPlacementStatus PLACED
    set next [odb::dbNet_create $block ${port}_buffered_$index]
    $next setSigType CLOCK
    [$copy findITerm A] connect $previous
    [$copy findITerm Y] connect $next
    set previous $next
    incr index
  }
  foreach load $loads {
    $load disconnect
    $load connect $previous
  }
  puts "cts: $port enters [llength $loads] loads through [llength $chain] buffers"
}

# LEAF BUFFERS BY THEIR SINKS
# Where a branch point falls on a macro, the tree builder leaves the leaf buffer on the far side of it, and
# its register clock pins (record slots east of the ring) saw 80 ps of slew. Such a buffer is moved to the
# middle of its registers once it stands more than 4 um from it. A leaf at the end of its 13 registers,
# 13 um from their middle, read 61.0 ps of slew at TT on run release_1_0, so the threshold is below
# the cluster's radius. The tree builder's dummy loads on the net (cells with a free output) move with
# the buffer: one left 26 um behind its moved buffer made that leaf 53 ps slow at FF on the same run,
# and a hold miss of 11 ps in u_record's slot registers.
set moved 0
set dummies_moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set sinks {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    set output [$load findITerm Y]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend sinks $load
    } elseif {$output ne "NULL" && [$output getNet] eq "NULL"} {
      lappend dummies $load
    } else {
      set sinks {}
      break
    }
  }
  if {![llength $sinks]} continue
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [llength $sinks]}]
  set center_y [expr {$sum_y / [llength $sinks]}]
  lassign [[$driver getInst] getLocation] x y
  if {abs($x - $center_x) + abs($y - $center_y) > 4 * [[ord::get_db_tech] getDbUnitsPerMicron]} {
    [$driver getInst] setLocation $center_x $center_y
    incr moved
    foreach dummy $dummies {
      $dummy setLocation $center_x $center_y
      incr dummies_moved
    }
  }
}
puts "cts: $dummies_moved dummy loads moved with their leaf buffers"
puts "cts: $moved leaf buffers moved to their sinks"
split_gate_enable_inputs BUFx12f_ASAP7_75t_R
detailed_placement

# The port budgets count from the mean clock arrival, which exists only now: the SDC is read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GROUP BALANCE
drive_group_roots $group_driver
estimate_parasitics -placement
report_group_latencies tree
match_group_latency $group_delay_buffer $group_tolerance_ps cts {estimate_parasitics -placement}
report_group_latencies matched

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
