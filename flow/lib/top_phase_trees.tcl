source flow/lib/common.tcl
source $flow_dir/setup.tcl
source $flow_dir/clock.tcl
source flow/lib/top_clock.tcl

# The capture constraints clock all four phase trees from scan_clk_p0 through the phase muxes, so this
# session sees every phase tree, and the core and APB trees behind phase 0, on one clock.
open_clock_db $build_dir/cts/trees_func.odb
set_dont_use_cells
set block [ord::get_db_block]

# PHASE TREES
# Each phase mux drives a pin tree to the partitions' scan clock pins on its phase, each beside the
# spine's west edge at its own offset. The core and APB clock muxes leave phase 0's tree at its first
# split, as the core clock mux leaves the clk tree.
set spine_west [expr {[[$block getDieArea] xMax] / 1000.0 - $core_margin - $spine_width}]
set phase_muxes {}
foreach inst [$block getInsts] {
  if {[string match $phase_clock_muxes [$inst getName]]} {
    lappend phase_muxes [$inst getName]
  }
}
set phase_muxes [lsort -dictionary $phase_muxes]
set phase_trees {}
foreach mux $phase_muxes offset [lrange $pin_tree_offsets 1 end] {
  set net [mux_output $mux]
  set pins [partition_pins $net]
  lassign [build_pin_tree phase[llength $phase_trees]_pins $net $pins [expr {$spine_west + $offset}] \
    $spine_segment] split_net branches
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match phase*_pins_* [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect [$block findNet $split_net]
    }
  }
  lappend phase_trees [list $branches $pins]
}
set_propagated_clock [all_clocks]

# Trees are balanced on nominal delays, as flat timing measures skew.
unset_timing_derate

# BALANCE
# Each phase tree is one load, its pins with the view's insertion delay of their pin. The top's
# registers shift on phase 0, so the core and APB muxes are loads as well, each taken at the middle of
# its earliest and latest register, since shift skew is the spread of one phase. All four phases end on
# one target, which keeps capture balanced too. Delay goes in front of a tree's branches at its first
# split.
set balance_arrival $phase_balance_arrival
set balance_range 1
set loads {}
foreach tree $phase_trees {
  lassign $tree branches pins
  set offsets [lmap pin $pins {balance_insertion [lindex [split $pin /] end]}]
  set insertion [expr {[tcl::mathfunc::max {*}$offsets] / 2 + [tcl::mathfunc::min {*}$offsets] / 2}]
  lappend loads [list $branches $pins $insertion]
}
# The top's registers are taken phase_register_delay early, so that they end that much after the
# target (flow/mbd_top/clock.tcl).
set register_offset [expr {-$phase_register_delay}]
lappend loads [list [list $core_clock_mux/B1] [register_pins [mux_output $core_clock_mux]] $register_offset]
lappend loads [list [list $apb_clock_mux/B1] [register_pins [mux_output $apb_clock_mux]] $register_offset]
balance_loads phase_trees $loads
set balance_arrival arrival_max_rise
set balance_range 0

# The derates come back with the constraints.
read_constraints
set_propagated_clock [all_clocks]

# CAPTURE PORTS
# In test mode each pair copy's bypass passes rst_n straight to its partitions, so rst_n reaches
# descK_tready through a partition within one capture cycle: 1 ns between the tester's 2 ns in and 2 ns
# out. The gates between the port and the pairs' own bypass gates each feed several pairs. They are
# constant in func, the only mode that placement times, and wire length alone put them beside one pair,
# up to 250 um from the port, so the path to u_part4 ran 560 um. They move to the rst_n port, the
# buffers in between go, and the nets are buffered and repaired again under the capture constraints.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc is_buffer {inst} {
  regexp {^BUF} [[$inst getMaster] getName]
}
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

set reset_port [$block findBTerm rst_n]
set reset_cone {}
set pending [list [$reset_port getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] ||
        [dict exists $reset_cone [$inst getName]]} continue
    dict set reset_cone [$inst getName] 1
    lappend pending [[$inst findITerm Y] getNet]
  }
}

# the pairs' bypass gates, the first gates behind the partitions' rst_n pins
set pending {}
foreach pin [get_pins u_part*/rst_n] {
  set inst [driver_inst [[$block findITerm [get_full_name $pin]] getNet]]
  while {$inst ne "NULL" && [is_buffer $inst]} {
    set inst [driver_inst [[$inst findITerm A] getNet]]
  }
  if {$inst eq "NULL" || ![dict exists $reset_cone [$inst getName]]} {
    error "capture ports: [get_full_name $pin] is not driven from rst_n"
  }
  lappend pending {*}[input_nets $inst]
}

# what lies between them and the port
set shared_gates {}
set reset_buffers {}
set visited {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set inst [driver_inst $net]
  if {$inst eq "NULL" || ![dict exists $reset_cone [$inst getName]] || [dict exists $visited [$inst getName]]} continue
  dict set visited [$inst getName] 1
  if {[is_buffer $inst]} {
    lappend reset_buffers [$inst getName]
  } else {
    lappend shared_gates $inst
  }
  lappend pending {*}[input_nets $inst]
}
if {[llength $reset_buffers]} {
  remove_buffers {*}$reset_buffers
}
set port_box [$reset_port getBBox]
foreach inst $shared_gates {
  $inst setLocation [expr {[$port_box xMin] - 4000}] [$port_box yMin]
  $inst setPlacementStatus PLACED
}
puts "capture ports: [llength $shared_gates] bypass gates moved to rst_n, [llength $reset_buffers] buffers removed"
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_clock_skew > $build_dir/cts/skew_capture.txt
write_db $build_dir/cts/trees_capture.odb
