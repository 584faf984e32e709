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
# The tree builder balances the two group trees with buffers between clk and each group mux, which the
# scan clocks never pass. In capture mode group B was then clocked about 90 ps earlier against group A
# than in functional mode, and hold between the groups failed. Each group mux takes its scan clock
# through copies of the buffers on the path from clk to that mux, so every mode sees the same balance.
# The copies stand right at the mux's scan input, clk1 (pin B1 of the wrapper's AO22). Group B's port
# reaches it through the scan clock select, which takes the port on B1 as well, so the copies serve
# shift and capture alike.
set block [ord::get_db_block]
foreach port $group_clock_ports {
  set scan_input ""
  set net [[$block findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "B1" ? $iterm : [continue]}}]
    if {![llength $loads]} break
    set scan_input [lindex $loads 0]
    set net [[[$scan_input getInst] findITerm Y] getNet]
  }
  if {$scan_input eq ""} {
    error "cts: no clock mux takes $port"
  }
  set scan_net [$scan_input getNet]
  set mux [$scan_input getInst]
  foreach mux_input [$mux getITerms] {
    if {![$mux_input isInputSignal] || [$mux_input getNet] eq "NULL"} continue
    set chain {}
    set net [$mux_input getNet]
    while {[llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set chain [linsert $chain 0 [$driver getInst]]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "clk"} continue
    set previous $scan_net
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
    $scan_input disconnect
    $scan_input connect $previous
    puts "cts: $port enters [$mux getName] through [llength $chain] buffers"
  }
}
# LEAF BUFFERS BY THEIR SINKS
# Where a branch point falls on a macro, the tree builder leaves the leaf buffer on the far side of it, and
# its register clock pins (record slots east of the ring) saw 80 ps of slew. Such a buffer is moved to the
# middle of its registers. Dummy loads, buffers with a free output, are not counted.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    set output [$load findITerm Y]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend sinks $load
    } elseif {$output eq "NULL" || [$output getNet] ne "NULL"} {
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
  if {abs($x - $center_x) + abs($y - $center_y) > 15 * [[ord::get_db_tech] getDbUnitsPerMicron]} {
    [$driver getInst] setLocation $center_x $center_y
    incr moved
  }
}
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
