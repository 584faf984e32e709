source flow/lib/common.tcl
source $flow_dir/setup.tcl
source $flow_dir/clock.tcl

open_stage route 1
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_routed
report_stage eco_before

# Hold misses from an input port whose last gate also carries a setup-critical path are left by
# repair_timing, which delays only the driver of the endpoint's net. Here a buffer goes in front of the
# first gate after the port, one a pass, while that pin keeps setup slack.
proc repair_port_hold {buffer_cell passes setup_reserve} {
  set count 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set pins [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -slack_max 0 -corner fast] {
      set start [get_property $path startpoint]
      if {![sta::is_top_level_port $start]} continue
      set points [get_property $path points]
      if {[llength $points] < 2} continue
      set load [get_property [lindex $points 1] pin]
      dict set pins [get_full_name $load] $load
    }
    if {[dict size $pins] == 0} break
    set added 0
    dict for {name pin} $pins {
      set setup_slack [get_property $pin slack_max]
      if {$setup_slack < $setup_reserve} continue
      set net [get_nets -of_objects $pin]
      insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pin \
        -buffer_name port_hold_$count -net_name port_hold_net_$count
      incr count
      incr added
    }
    puts "eco: pass $pass, [dict size $pins] port hold pins, $added buffers"
    if {$added == 0} break
  }
  return $count
}

# REPAIR ON EXTRACTED PARASITICS
# Unchanged cells are locked, so that only new and resized cells move in legalization.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
remove_fillers
global_route -start_incremental
source $flow_dir/eco.tcl
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# Every net on a new, resized or moved cell loses its wires, so that the router redoes it.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets to reroute"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

filler_placement $fill_cells
global_connect
detailed_route -output_drc $build_dir/eco/drc.rpt -droute_end_iter 64 -verbose 0
global_connect
save_stage eco
extract_routed
report_stage eco
