source flow/lib/common.tcl
source $flow_dir/setup.tcl
source $flow_dir/clock.tcl
source flow/lib/eco_repair.tcl

# REPAIRS OF ONE MODE ON THE ROUTED DATABASE
# One session a mode, func first: setup, hold, slew and capacitance, and port skew, then hold in
# capture and in shift, all on the parasitics extracted from the routed stage. Each
# session writes eco/repair_MODE.odb, with the global route of every changed net, for the next. The
# ECO stage then routes every net again along its guides. Unchanged cells are locked, so that only new
# and resized cells move.
if {[info exists ::env(FLOW_ECO_REPAIR)]} {
  set eco_repair $::env(FLOW_ECO_REPAIR)
}
if {[info exists eco_repair] && !$eco_repair} {
  puts "eco: no repairs in this block"
  exit 0
}
set mode $::env(SIGNOFF_MODE)
set previous [dict get {func "" capture repair_func shift repair_capture} $mode]
file mkdir $build_dir/eco
set ::clock_tree_built 1
read_kit
if {$previous eq ""} {
  read_db [stage_db route]
} else {
  read_db $build_dir/eco/$previous.odb
}
set_wires
read_constraints
set_propagated_clock [all_clocks]
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc lock_cells {block status} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq [expr {$status eq "LOCKED" ? "PLACED" : "LOCKED"}]} {
      $inst setPlacementStatus $status
    }
  }
}

# Nets that an earlier session added or changed have no parasitics here, and count as bare pins.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco/route.spef
}

# The resizer rebuilds each net that it touches from the net's detailed wires, and on some nets it
# finds no path from the driver to the loads (RSZ-0074), although they routed clean. Nets on failing
# paths therefore lose their wires first, so that repair works from their global-route guides.
proc unwire_failing_nets {block delays} {
  set failing [dict create]
  set paths {}
  foreach delay $delays {
    lappend paths {*}[find_timing_paths -path_delay $delay -group_path_count 10000 -slack_max 15]
  }
  foreach path $paths {
    foreach point [lrange [get_property $path points] 1 end] {
      set net [$block findNet [get_full_name [get_nets -of_objects [get_property $point pin]]]]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        dict set failing [$net getName] $net
      }
    }
  }
  puts "eco: [dict size $failing] nets on failing paths lose their wires"
  dict for {name net} $failing {
    odb::dbWire_destroy [$net getWire]
  }
}

if {$mode eq "func"} {
  report_stage eco_before
  lock_cells $block LOCKED
  # Decap counts as a core cell, so remove_fillers leaves it, and new buffers would find the rows full.
  remove_fillers
  foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  unwire_failing_nets $block {max min}
  global_route -start_incremental
  source $flow_dir/eco.tcl
  lock_cells $block PLACED
  detailed_placement
  global_route -end_incremental
} else {
  # The test clocks get a setup uncertainty that leaves them the functional period, so that no hold
  # buffer here takes slack from a functional setup path.
  lock_cells $block LOCKED
  set_clock_uncertainty -setup [expr {5000 - 941 + 30}] [all_clocks]
  unwire_failing_nets $block min
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin
  set_clock_uncertainty -setup 30 [all_clocks]
  repair_port_hold BUFx2_ASAP7_75t_R 12 50 $eco_hold_margin
  lock_cells $block PLACED
  detailed_placement
  global_route -end_incremental
}
check_placement
global_connect
report_worst_slack -max > $build_dir/eco/repair_$mode.txt
report_worst_slack -min >> $build_dir/eco/repair_$mode.txt
write_db $build_dir/eco/repair_$mode.odb
