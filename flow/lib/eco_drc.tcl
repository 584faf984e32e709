source flow/lib/common.tcl
source $flow_dir/setup.tcl
source flow/lib/eco_edits.tcl

# DRC OF THE REROUTED NETS
# The router takes the held wires as fixed metal and skips its corner spacing rule against them, which
# left 7 corner spacing markers at sign-off between rerouted nets and their held neighbours (run
# eco_local). With every wire regular again, each 10 um tile that a rerouted wire touches is
# checked, and the nets at each marker lose their wires for another round of eco_wire.tcl. A clock net
# goes only where a marker has no signal net, since a rerouted clock net with its wider rule kept
# meeting new neighbours (three rounds on run eco_local).
# From the second round on, where the block sets eco_drc_held_clocks, a held clock net at a marker goes
# with the signal nets there, which were at a marker in the round before: the router, which skips its
# corner spacing rule against held wires, met the same clock wire again (run eco_slow_hold, the top:
# tlm_tdata[72] and clknet_4_6_0_core_clk_spine_1111_1 at one M3 corner in the last three of five
# checks). The round comes from FLOW_ECO_ROUND (eco_round in the flow's Makefile).
set round [expr {[info exists ::env(FLOW_ECO_ROUND)] ? $::env(FLOW_ECO_ROUND) : 1}]
set with_clocks [expr {[info exists eco_drc_held_clocks] && $eco_drc_held_clocks && $round >= 2}]
set nets_file $build_dir/eco/drc_nets.txt
close [open $nets_file w]
if {![file exists $build_dir/eco/routed.odb] || ![file exists $build_dir/eco/rerouted.txt]} {
  puts "eco: nothing routed to check"
  exit 0
}
read_db $build_dir/eco/routed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {10 * $dbu}]
set margin [expr {$dbu}]
set die [$block getDieArea]

set rerouted [dict create]
set tiles [dict create]
foreach name [split [string trim [read [open $build_dir/eco/rerouted.txt]]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  dict set rerouted $name 1
  foreach shape [wire_shapes $net] {
    set box [lindex $shape 1]
    if {[llength $box] == 2} {
      set box [concat $box $box]
    }
    lassign $box low_x low_y high_x high_y
    set x0 [expr {max([$die xMin], $low_x - $margin) / $tile}]
    set y0 [expr {max([$die yMin], $low_y - $margin) / $tile}]
    set x1 [expr {min([$die xMax] - 1, $high_x + $margin) / $tile}]
    set y1 [expr {min([$die yMax] - 1, $high_y + $margin) / $tile}]
    for {set i $x0} {$i <= $x1} {incr i} {
      for {set j $y0} {$j <= $y1} {incr j} {
        dict set tiles $j $i 1
      }
    }
  }
}

# Runs of adjacent tiles in a row are checked as one box.
set boxes {}
dict for {j row} $tiles {
  set columns [lsort -integer [dict keys $row]]
  set start [lindex $columns 0]
  set previous $start
  foreach i [concat [lrange $columns 1 end] END] {
    if {$i ne "END" && $i == $previous + 1} {
      set previous $i
      continue
    }
    lappend boxes [list [expr {$start * $tile}] [expr {$j * $tile}] \
      [expr {min([$die xMax], ($previous + 1) * $tile)}] [expr {min([$die yMax], ($j + 1) * $tile)}]]
    if {$i ne "END"} {
      set start $i
      set previous $i
    }
  }
}

set markers 0
set released [dict create]
set index 0
foreach box $boxes {
  set report $build_dir/eco/drc_box.rpt
  drt::check_drc -box $box -output_file $report -marker_name eco_$index
  incr index
  set lines [split [read [open $report]] \n]
  foreach line $lines {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set names {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} {
        lappend names [string range $source 4 end]
      }
    }
    set touched 0
    foreach name $names {
      if {[dict exists $rerouted $name]} {
        set touched 1
      }
    }
    if {!$touched} continue
    incr markers
    set signals {}
    set clocks {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getSigType] eq "CLOCK"} {
        lappend clocks $name
      } else {
        lappend signals $name
      }
    }
    set release [expr {[llength $signals] ? $signals : $clocks}]
    if {$with_clocks && [llength $signals]} {
      set release [concat $signals $clocks]
    }
    foreach name $release {
      dict set released $name 1
    }
  }
}
puts "eco: [llength $boxes] boxes over [dict size $rerouted] rerouted nets, $markers markers, [dict size $released] nets to route again"

set out [open $nets_file w]
puts -nonewline $out [join [dict keys $released] \n]
close $out
if {[dict size $released]} {
  foreach name [dict keys $released] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $build_dir/eco/placed.odb
}
