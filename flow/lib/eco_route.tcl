source flow/lib/common.tcl
source $flow_dir/setup.tcl
source flow/lib/eco_edits.tcl

# PLACEMENT OF THE CHANGES
# The journal is replayed on the ECO's input, the new and wider cells are legalized and filled around,
# and the nets that must be routed again lose their wires. The route follows in eco_wire.tcl.
if {[info exists ::env(FLOW_ECO_REPAIR)]} {
  set eco_repair $::env(FLOW_ECO_REPAIR)
}
if {[info exists eco_repair] && !$eco_repair} {
  puts "eco: no repairs in this block"
  exit 0
}
# A second attempt starts from the input again, so the first attempt's placed database and route list go.
file delete -force $build_dir/eco/placed.odb $build_dir/eco/rerouted.txt
set ::clock_tree_built 1
read_kit_corner slow
read_db $build_dir/eco/input.odb
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
load_rows

source $build_dir/eco/changes.tcl

# Clock nets that eco_clock_wires.tcl found out of their way are routed again with the changed nets.
set clock_wires {}
foreach file [glob -nocomplain $build_dir/eco/clock_wires_*.txt] {
  set in [open $file]
  foreach name [split [string trim [read $in]] \n] {
    if {$name ne ""} {
      lappend clock_wires $name
    }
  }
  close $in
}
set clock_wires [lsort -unique $clock_wires]
# Without them when their reroute left nets at DRC markers (eco_without_clock_wires in the flow's Makefile).
if {[info exists ::env(FLOW_ECO_CLOCK_WIRES)] && !$::env(FLOW_ECO_CLOCK_WIRES)} {
  puts "eco: the clock nets keep their wires: [join $clock_wires {, }]"
  set clock_wires {}
}
lappend eco_rewired {*}$clock_wires
puts "eco: [llength $eco_touched] cells new or changed, [llength [lsort -unique $eco_rewired]] nets to route again, [llength $clock_wires] of them clock nets"
if {![llength $eco_touched] && ![llength $clock_wires]} {
  file copy -force $build_dir/eco/input.odb $build_dir/eco/routed.odb
  file copy -force $build_dir/eco/input.spef $build_dir/eco/routed.spef
  exit 0
}

# FILL
# Fill and decap give way to the new and wider cells, and their neighbours are refilled too, so that
# each gap takes the implant of the cells beside it.
set changed [dict create]
set touched [dict create]
foreach inst $eco_touched {
  set box [$inst getBBox]
  dict lappend changed [$box yMin] [list [$box xMin] [$box xMax]]
  dict set touched $inst 1
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} continue
  set box [$inst getBBox]
  if {![dict exists $changed [$box yMin]]} continue
  foreach span [dict get $changed [$box yMin]] {
    lassign $span low high
    if {[$box xMin] <= $high && [$box xMax] >= $low} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "eco: $removed fill and decap cells removed"

# Unchanged cells are locked, so the legalizer can only confirm the new places.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched $inst]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
filler_placement $fill_cells
global_connect

# RELEASED NETS
# The changed nets lose their wires, and so do the nets with M1 or M2 shapes over a new or wider cell,
# whose pins need that room. Every other wire stays (eco_wire.tcl). A plain detailed_route on this
# database rerouted the whole strip, stopped twice on pins without an access point (DRT-1231) on
# untouched scan nets, and still had 2,000 violations after two hours.
set released [dict create]
foreach name $eco_rewired {
  dict set released $name 1
}
set bin 5000
set margin 100
set cell_boxes [dict create]
foreach inst $eco_moved {
  set box [$inst getBBox]
  set low_x [expr {[$box xMin] - $margin}]
  set low_y [expr {[$box yMin] - $margin}]
  set high_x [expr {[$box xMax] + $margin}]
  set high_y [expr {[$box yMax] + $margin}]
  for {set i [expr {$low_x / $bin}]} {$i <= $high_x / $bin} {incr i} {
    for {set j [expr {$low_y / $bin}]} {$j <= $high_y / $bin} {incr j} {
      dict lappend cell_boxes $i,$j [list $low_x $low_y $high_x $high_y]
    }
  }
}

proc over_changed_cell {cell_boxes bin box} {
  lassign $box low_x low_y high_x high_y
  for {set i [expr {$low_x / $bin}]} {$i <= $high_x / $bin} {incr i} {
    for {set j [expr {$low_y / $bin}]} {$j <= $high_y / $bin} {incr j} {
      if {![dict exists $cell_boxes $i,$j]} continue
      foreach cell_box [dict get $cell_boxes $i,$j] {
        lassign $cell_box x0 y0 x1 y1
        if {$low_x < $x1 && $high_x > $x0 && $low_y < $y1 && $high_y > $y0} {
          return 1
        }
      }
    }
  }
  return 0
}

set neighbours 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $released [$net getName]]} continue
  foreach shape [wire_shapes $net] {
    lassign $shape layer box
    if {[$layer getName] in {M1 M2} && [over_changed_cell $cell_boxes $bin $box]} {
      dict set released [$net getName] 1
      incr neighbours
      break
    }
  }
}
foreach name [dict keys $released] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $released] nets to route again, $neighbours of them beside the changed cells"

# Access points go to the database while every net is regular. The router computes none for the pins of
# special nets, and its write-back then stopped on them (DRT-0300, or a crash in setAccessPoint). It
# keeps its own copy of the design for the rest of the session, so the route follows in a new one.
pin_access
write_db $build_dir/eco/placed.odb
