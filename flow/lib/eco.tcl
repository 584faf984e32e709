source flow/lib/common.tcl
source $flow_dir/setup.tcl
source $flow_dir/clock.tcl
source flow/lib/eco_repair.tcl

open_stage route 1
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
# They come from a session of their own, since extracting here would drop the router's patches from
# the stage that this one saves.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco/route.spef
}
report_stage eco_before

# DEAD SCAN TIE-OFFS
# They need no new wires, so they go in every run, and fill closes the gaps that they leave.
remove_dead_scan_ties
rename_clashing_nets
filler_placement $fill_cells
global_connect

# Repairs reroute every touched net, which is only worth it on a database that routed clean:
# FLOW_ECO_REPAIR=0, or eco_repair 0 in the block's setup, leaves them out.
if {[info exists ::env(FLOW_ECO_REPAIR)]} {
  set eco_repair $::env(FLOW_ECO_REPAIR)
} elseif {![info exists eco_repair]} {
  set eco_repair 1
}
if {$eco_repair} {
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
  # Decap counts as a core cell, so remove_fillers leaves it, and new buffers would find the rows full.
  remove_fillers
  foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  # The resizer rebuilds each net that it touches from the net's detailed wires, and on some nets it
  # finds no path from the driver to the loads (RSZ-0074), although they routed clean. Nets on failing
  # paths therefore lose their wires first, so that repair works from their global-route guides.
  set failing [dict create]
  foreach path [concat [find_timing_paths -path_delay max -group_path_count 10000 -slack_max 5] \
      [find_timing_paths -path_delay min -group_path_count 10000 -slack_max 10]] {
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
  global_route -start_incremental
  set ::eco_nets {}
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
  foreach net $::eco_nets {
    dict set touched [$net getName] $net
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
  detailed_route -output_drc $build_dir/eco/drc.rpt -droute_end_iter 64 -verbose 1
  global_connect
}
save_stage eco
extract_routed
report_stage eco
