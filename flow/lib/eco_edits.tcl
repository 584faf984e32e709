# SESSIONS
# Sign-off times one corner a session, and the SDC's port budgets count from a reference register
# chosen at the corners loaded. read_kit is therefore run with its other corner filtered out.
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, as in shift mode, and the registers
# behind it go untimed. Views with such a gate are read, as sign-off reads them, from a copy in the
# build folder without the condition on the gate's clock arc.
proc read_kit_corner {corner} {
  rename ::define_corners ::define_every_corner
  rename ::read_liberty ::read_liberty_every_corner
  proc ::define_corners {args} {}
  proc ::read_liberty {args} [format {
    set at [lsearch -exact $args -corner]
    if {$at >= 0} {
      if {[lindex $args $at+1] ne "%s"} return
      set args [lreplace $args $at $at+1]
    }
    read_liberty_every_corner {*}[lrange $args 0 end-1] [ungated_view [lindex $args end]]
  } $corner]
  read_kit
  rename ::read_liberty {}
  rename ::read_liberty_every_corner ::read_liberty
  rename ::define_corners {}
  rename ::define_every_corner ::define_corners
}

proc ungated_view {file} {
  global build_dir
  if {[file extension $file] ne ".lib"} {
    return $file
  }
  set copy $build_dir/eco/liberty/[file tail $file]
  if {![file exists $copy]} {
    set in [open $file]
    set text [read $in]
    close $in
    set pattern {(timing_type : combinational\w*;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
    if {![regsub -all $pattern $text {\1} text]} {
      return $file
    }
    file mkdir [file dirname $copy]
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
  }
  return $copy
}

# The extraction goes in ahead of the SDC, whose reference registers follow the clock arrivals that it
# gives, and the checks are those that sign-off enables.
proc open_eco_session {db spef corner} {
  set ::clock_tree_built 1
  read_kit_corner $corner
  read_db $db
  set_wires
  read_spef $spef
  read_constraints
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  set_dont_use_cells
  set ::eco_timed 1
}

# FIGURES
# {kind pin slack} of each slew, capacitance and fanout violation, of one net or of the design. The
# checks' -violators option lists no pin in this OpenSTA, so the worst pins are listed instead, and a
# list that ends on a violation fails.
proc electrical_violations {{net ""}} {
  set scope [expr {$net eq "" ? {} : [list -net $net]}]
  set listed 1000
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -max_count $listed -digits 6 -no_line_splits {*}$scope
  set text [sta::redirect_string_end]
  set found {}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> name]} {
      set kind max_$name
      set rows 0
    } elseif {[regexp {^(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin slack status]} {
      incr rows
      if {$status eq "VIOLATED"} {
        lappend found [list $kind $pin $slack]
        if {$rows == $listed} {
          error "eco: more than $listed $kind violations"
        }
      }
    } elseif {[regexp {VIOLATED|MET} $line]} {
      error "eco: cannot read the check report line '$line'"
    }
  }
  return $found
}

proc timing_figures {} {
  set figures [dict create setup_wns [sta::worst_slack -max] setup_tns [sta::total_negative_slack -max] \
    hold_wns [sta::worst_slack -min] hold_tns [sta::total_negative_slack -min]]
  foreach kind {max_slew max_capacitance max_fanout} {
    dict set figures ${kind}_count 0
    dict set figures ${kind}_worst 0.0
  }
  foreach violation [electrical_violations] {
    lassign $violation kind pin slack
    dict incr figures ${kind}_count
    dict set figures ${kind}_worst [expr {min([dict get $figures ${kind}_worst], $slack)}]
  }
  return $figures
}

proc write_figures {file figures} {
  set out [open $file w]
  dict for {key value} $figures {
    puts $out [format "%-22s %.3f" $key $value]
  }
  close $out
}

proc read_dict {file} {
  set in [open $file]
  set values [dict create {*}[read $in]]
  close $in
  return $values
}

# ROWS
# Free sites come from the rows and every placed cell except fill and decap, which the reroute removes
# where a new or wider cell needs their place.
proc load_rows {} {
  global fill_cells
  set block [ord::get_db_block]
  set ::eco_rows [dict create]
  set ::eco_used [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::eco_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set ::eco_site [[$row getSite] getWidth]
    set ::eco_row_height [$box dy]
  }
  set ::eco_row_ys [lsort -integer [dict keys $::eco_rows]]
  set ::eco_cells 0
  set ::eco_slvt 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} {
      occupy $inst
    }
  }
}

proc occupy {inst} {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr ::eco_cells
    incr ::eco_slvt [string match *_SL [[$inst getMaster] getName]]
  }
  set box [$inst getBBox]
  if {[$box getDY] == $::eco_row_height} {
    set ys [list [$box yMin]]
  } else {
    set ys {}
    foreach y $::eco_row_ys {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        lappend ys $y
      }
    }
  }
  foreach y $ys {
    dict lappend ::eco_used $y [list [$box xMin] [$box xMax] $inst]
  }
}

proc release {inst} {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr ::eco_cells -1
    incr ::eco_slvt [expr {-[string match *_SL [[$inst getMaster] getName]]}]
  }
  set y [[$inst getBBox] yMin]
  dict set ::eco_used $y [lsearch -all -inline -not -index 2 [row_used $y] $inst]
}

proc row_used {y} {
  if {[dict exists $::eco_used $y]} {
    return [dict get $::eco_used $y]
  }
  return {}
}

proc span_free {y low high skip} {
  set inside 0
  foreach segment [dict get $::eco_rows $y] {
    lassign $segment row_low row_high
    if {$low >= $row_low && $high <= $row_high} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach used [row_used $y] {
    lassign $used used_low used_high inst
    if {$inst ne $skip && $used_low < $high && $used_high > $low} {
      return 0
    }
  }
  return 1
}

# {x y orient} of the free place for a cell of this width nearest to the point, within reach (DBU)
proc free_site {px py width reach} {
  set best {}
  set best_distance [expr {2 * $reach}]
  foreach y $::eco_row_ys {
    if {abs($y - $py) > $reach} continue
    set used [lsort -integer -index 0 [row_used $y]]
    foreach segment [dict get $::eco_rows $y] {
      lassign $segment row_low row_high orient
      set gap_low $row_low
      foreach interval [concat $used [list [list $row_high $row_high {}]]] {
        lassign $interval used_low used_high
        if {$used_high <= $gap_low} continue
        set gap_high [expr {min($used_low, $row_high)}]
        if {$gap_high - $gap_low >= $width} {
          set x [expr {min(max($px - $width / 2, $gap_low), $gap_high - $width)}]
          set x [expr {$row_low + ($x - $row_low) / $::eco_site * $::eco_site}]
          if {$x < $gap_low} {
            incr x $::eco_site
          }
          set distance [expr {abs($x + $width / 2 - $px) + abs($y - $py)}]
          if {$x + $width <= $gap_high && $distance < $best_distance} {
            set best [list $x $y $orient]
            set best_distance $distance
          }
        }
        set gap_low [expr {max($gap_low, $used_high)}]
        if {$gap_low >= $row_high} break
      }
    }
  }
  return $best
}

# With eco_clear_sites set, a new cell goes to the nearest free place within reach that no other net's M1
# or M2 wire crosses, within 100 DBU, as eco_route.tcl measures it, and to the nearest free place where
# there is none. The nets in skip lose their wires anyway.
proc new_cell_site {px py width reach skip} {
  if {[info exists ::eco_clear_sites] && $::eco_clear_sites} {
    set site [free_clear_site $px $py $width $reach $skip]
    if {$site ne ""} {
      return $site
    }
    puts "eco: no place without M1 or M2 wires within reach of ($px, $py)"
  }
  return [free_site $px $py $width $reach]
}

# M1 and M2 wire boxes of each net, in 5 um bins of the die, read once a session
proc load_low_wires {} {
  if {[info exists ::eco_low_wires]} {
    return
  }
  set ::eco_low_wires [dict create]
  set ::eco_low_bin [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    foreach shape [wire_shapes $net] {
      lassign $shape layer box
      if {[llength $box] != 4 || [$layer getName] ni {M1 M2}} continue
      lassign $box x0 y0 x1 y1
      for {set i [expr {$x0 / $::eco_low_bin}]} {$i <= $x1 / $::eco_low_bin} {incr i} {
        for {set j [expr {$y0 / $::eco_low_bin}]} {$j <= $y1 / $::eco_low_bin} {incr j} {
          dict lappend ::eco_low_wires $i,$j [list $x0 $y0 $x1 $y1 $name]
        }
      }
    }
  }
}

proc low_wires_clear {x0 y0 x1 y1 skip} {
  set margin 100
  set x0 [expr {$x0 - $margin}]
  set y0 [expr {$y0 - $margin}]
  set x1 [expr {$x1 + $margin}]
  set y1 [expr {$y1 + $margin}]
  for {set i [expr {$x0 / $::eco_low_bin}]} {$i <= $x1 / $::eco_low_bin} {incr i} {
    for {set j [expr {$y0 / $::eco_low_bin}]} {$j <= $y1 / $::eco_low_bin} {incr j} {
      if {![dict exists $::eco_low_wires $i,$j]} continue
      foreach wire [dict get $::eco_low_wires $i,$j] {
        lassign $wire a b c d name
        if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0 && $name ni $skip} {
          return 0
        }
      }
    }
  }
  return 1
}

proc free_clear_site {px py width reach skip} {
  load_low_wires
  set best {}
  set best_distance [expr {2 * $reach}]
  foreach y $::eco_row_ys {
    if {abs($y - $py) > $reach} continue
    set used [lsort -integer -index 0 [row_used $y]]
    foreach segment [dict get $::eco_rows $y] {
      lassign $segment row_low row_high orient
      set gap_low $row_low
      foreach interval [concat $used [list [list $row_high $row_high {}]]] {
        lassign $interval used_low used_high
        if {$used_high <= $gap_low} continue
        set gap_high [expr {min($used_low, $row_high)}]
        set x [expr {$row_low + ($gap_low - $row_low + $::eco_site - 1) / $::eco_site * $::eco_site}]
        for {} {$x + $width <= $gap_high} {incr x $::eco_site} {
          set distance [expr {abs($x + $width / 2 - $px) + abs($y - $py)}]
          if {$distance >= $best_distance} continue
          if {[low_wires_clear $x $y [expr {$x + $width}] [expr {$y + $::eco_row_height}] $skip]} {
            set best [list $x $y $orient]
            set best_distance $distance
          }
        }
        set gap_low [expr {max($gap_low, $used_high)}]
        if {$gap_low >= $row_high} break
      }
    }
  }
  return $best
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The x at which a wider master still covers the cell's own sites, or "" where the row has no room
proc fit_x {inst master} {
  set box [$inst getBBox]
  set growth [expr {[$master getWidth] - [$box getDX]}]
  for {set shift 0} {$shift <= max(0, $growth)} {incr shift $::eco_site} {
    set x [expr {[$box xMin] - $shift}]
    if {[span_free [$box yMin] $x [expr {$x + [$master getWidth]}] $inst]} {
      return $x
    }
  }
  return ""
}

# EDITS
# Each accepted edit is written to the journal, eco/changes.tcl, which later sessions and the reroute
# replay on the ECO's input database. Names and places are given in full, so a replay repeats it exactly.
# A replay also lists the cells and nets whose pins moved, which the reroute then wires again. A swap of
# Vt alone keeps every pin shape.
set eco_recording 0
set eco_timed 0
set eco_touched {}
set eco_moved {}
set eco_rewired {}
set eco_pending {}

proc record {line} {
  if {$::eco_recording} {
    puts $::eco_journal $line
    flush $::eco_journal
  }
}

proc set_master {inst master x} {
  release $inst
  $inst swapMaster $master
  $inst setLocation $x [[$inst getBBox] yMin]
  occupy $inst
}

proc eco_swap {name master_name x} {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set master [[ord::get_db] findMaster $master_name]
  if {[$master getWidth] != [[$inst getMaster] getWidth] || $x != [[$inst getBBox] xMin]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend ::eco_rewired [[$iterm getNet] getName]
      }
    }
    lappend ::eco_moved $inst
  }
  set_master $inst $master $x
  lappend ::eco_touched $inst
  record [list eco_swap $name $master_name $x]
}

# A buffer driving the given load pins, at {x y orient} in DBU. OpenSTA drops the wire delays of a net
# whose extraction misses a pin, so the net that the buffer leaves and its new net are both estimated
# from the placement (estimate_pending) until the reroute is extracted.
proc eco_buffer {loads cell name site} {
  lassign $site x y orient
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins [get_pins $loads]
  insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name ${name}_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
  set inst [sta::sta_to_db_inst [$driver instance]]
  $inst rename $name
  [[$inst findITerm Y] getNet] rename ${name}_net
  $inst setOrient $orient
  $inst setLocation $x $y
  occupy $inst
  lappend ::eco_touched $inst
  lappend ::eco_moved $inst
  lappend ::eco_rewired [[[$inst findITerm A] getNet] getName] ${name}_net
  lappend ::eco_pending [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
  return $inst
}

# A buffer beside a driver, which takes over its far loads
proc eco_split {loads cell name site} {
  set inst [eco_buffer $loads $cell $name $site]
  estimate_pending
  return $inst
}

proc estimate_pending {} {
  if {$::eco_timed && [llength $::eco_pending]} {
    foreach net [lsort -unique $::eco_pending] {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
    sta::delays_invalid
  }
  set ::eco_pending {}
}

proc remove_buffer {inst} {
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  release $inst
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  set ::eco_touched [lrange $::eco_touched 0 end-1]
  set ::eco_moved [lrange $::eco_moved 0 end-1]
  set ::eco_rewired [lrange $::eco_rewired 0 end-2]
  lappend ::eco_pending $input
  estimate_pending
}

# {object box} of each shape of a net's wire: a via with its {x y}, or a layer with its rectangle
proc wire_shapes {net} {
  set shapes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list $via [$shape getViaXY]]
      } else {
        lappend shapes [list [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }
  return $shapes
}

# SIZING
# Faster masters of the same function: a lower Vt at the same drive, then the next drive up at the same
# or a lower Vt (ASAP7 names). With eco_vt_only set, a block takes only the swaps of Vt, whose masters
# have the same footprint and pin shapes, so that no wire changes and nothing is routed again.
if {![info exists ::eco_vt_only]} {
  set ::eco_vt_only 0
}

# The masters of a higher Vt at the same drive, slowest first, for hold
proc slower_masters {name} {
  if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_)(R|L|SL)$} $name -> stem drive fast middle vt]} {
    return {}
  }
  set names {}
  foreach slower [lrange {R L SL} 0 [lsearch {R L SL} $vt]-1] {
    if {[[ord::get_db] findMaster $stem$drive$fast$middle$slower] ne "NULL" && [llength [get_lib_cells -quiet */$stem$drive$fast$middle$slower]]} {
      lappend names $stem$drive$fast$middle$slower
    }
  }
  return $names
}
proc faster_masters {name} {
  if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_)(R|L|SL)$} $name -> stem drive fast middle vt]} {
    return {}
  }
  set vts [lrange {R L SL} [lsearch {R L SL} $vt] end]
  set names {}
  foreach faster [lrange $vts 1 end] {
    if {[[ord::get_db] findMaster $stem$drive$fast$middle$faster] ne "NULL"} {
      lappend names $stem$drive$fast$middle$faster
    }
  }
  if {$::eco_vt_only} {
    return $names
  }
  set other [expr {$fast eq "" ? "f" : ""}]
  foreach next {2 3 4 5 6 8 10 12 16} {
    if {$next <= $drive} continue
    set found {}
    foreach candidate_vt $vts {
      foreach suffix [list $fast $other] {
        set candidate $stem$next$suffix$middle$candidate_vt
        if {[[ord::get_db] findMaster $candidate] ne "NULL" && [llength [get_lib_cells -quiet */$candidate]]} {
          lappend found $candidate
          break
        }
      }
    }
    if {[llength $found]} {
      return [concat $names $found]
    }
  }
  return $names
}

proc signal_nets {name} {
  set nets {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ![$pin is_pwr_gnd]} {
      lappend nets $net
    }
  }
  return $nets
}

proc violation_count {nets} {
  set count 0
  foreach net $nets {
    incr count [llength [electrical_violations $net]]
  }
  return $count
}

proc slvt_share {} {
  return [expr {double($::eco_slvt) / $::eco_cells}]
}

# Each cell on the data path of an endpoint below the margin is tried with its faster masters, and the
# one that gains most at that endpoint stays, if setup and hold of the whole design get no worse and
# its nets no new slew or capacitance violation. Cells are tried once a pass, and a cell that slowed the
# other loads of its input net too much may pass later, once those have been repaired. Paths are read
# by their pins, and all before the first edit: their points (get_property) stopped OpenSTA at the top
# with an assertion in Path::prevArc.
proc size_for_setup {margin passes slvt_limit} {
  set swaps 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set tried [dict create]
    set work {}
    foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      set cells {}
      foreach pin [lrange [[$end path] pins] 1 end] {
        if {[$pin is_top_level_port]} break
        if {![$pin is_driver]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} break
        lappend cells [get_full_name [$pin instance]]
      }
      lappend work [list [get_full_name [$end pin]] $cells]
    }
    set before $swaps
    foreach item $work {
      lassign $item end_name cells
      set end [get_pins -quiet $end_name]
      if {$end eq ""} {
        set end [get_ports $end_name]
      }
      foreach name $cells {
        if {[dict exists $tried $name] || [get_property $end slack_max] >= $margin} continue
        dict set tried $name 1
        if {[try_faster $name $end $slvt_limit]} {
          incr swaps
        }
      }
    }
    puts "eco: setup pass $pass, [llength $work] endpoints under $margin ps, [expr {$swaps - $before}] cells swapped"
    if {$swaps == $before} break
  }
  return $swaps
}

proc try_faster {name end slvt_limit} {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  if {[$inst isDoNotTouch]} {
    return 0
  }
  set original [$inst getMaster]
  set original_x [[$inst getBBox] xMin]
  set nets [signal_nets $name]
  set end_slack [get_property $end slack_max]
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold_tns [sta::total_negative_slack -min]
  set violations [violation_count $nets]
  set best ""
  set best_gain 0.5
  foreach candidate [faster_masters [$original getName]] {
    if {[string match *_SL $candidate] && [slvt_share] >= $slvt_limit} continue
    set master [[ord::get_db] findMaster $candidate]
    set x [fit_x $inst $master]
    if {$x eq ""} continue
    set_master $inst $master $x
    set gain [expr {[get_property $end slack_max] - $end_slack}]
    if {$gain > $best_gain && [sta::worst_slack -max] >= $wns - 0.01 && [sta::total_negative_slack -max] >= $tns - 0.01
        && [sta::total_negative_slack -min] >= $hold_tns - 0.01 && [violation_count $nets] <= $violations} {
      set best [list $candidate $x]
      set best_gain $gain
    }
    set_master $inst $original $original_x
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best candidate x
  eco_swap $name $candidate $x
  puts [format "eco: %s %s -> %s, %+.1f ps at %s" $name [$original getName] $candidate $best_gain [get_full_name $end]]
  return 1
}

# SLEW AND CAPACITANCE
# The driver of each violation is tried with its faster masters. Where none clears it, a buffer beside the
# driver takes over its farthest loads, one more a try, so that the driver sees a short net.
proc repair_electrical {buffer_cell setup_margin} {
  set drivers [dict create]
  foreach violation [electrical_violations] {
    lassign $violation kind pin_name slack
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict set drivers [get_full_name $driver] [get_full_name $net]
    }
  }
  set count 0
  dict for {driver_name net_name} $drivers {
    if {[size_driver $driver_name $net_name] || (!$::eco_vt_only && [split_driver $driver_name $net_name $buffer_cell $setup_margin])} {
      incr count
    } else {
      puts "eco: $driver_name keeps its violation"
    }
  }
  return $count
}

proc size_driver {driver_name net_name} {
  set name [get_full_name [[get_pins $driver_name] instance]]
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set original [$inst getMaster]
  set original_x [[$inst getBBox] xMin]
  set nets [signal_nets $name]
  set violations [violation_count $nets]
  set wns [sta::worst_slack -max]
  set hold_tns [sta::total_negative_slack -min]
  foreach candidate [faster_masters [$original getName]] {
    set master [[ord::get_db] findMaster $candidate]
    set x [fit_x $inst $master]
    if {$x eq ""} continue
    set_master $inst $master $x
    set cleared [expr {[llength [electrical_violations [get_nets $net_name]]] == 0 && [violation_count $nets] < $violations}]
    set_master $inst $original $original_x
    if {$cleared && [sta::worst_slack -max] >= $wns - 0.01 && [sta::total_negative_slack -min] >= $hold_tns - 0.01} {
      eco_swap $name $candidate $x
      puts "eco: $driver_name [$original getName] -> $candidate clears $net_name"
      return 1
    }
  }
  return 0
}

proc split_driver {driver_name net_name buffer_cell setup_margin} {
  global mode corner
  lassign [center [sta::sta_to_db_inst [[get_pins $driver_name] instance]]] x y
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    lassign [center [sta::sta_to_db_inst [$pin instance]]] load_x load_y
    lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] [get_full_name $pin]]
  }
  set loads [lsort -real -decreasing -index 0 $loads]
  set width [[[ord::get_db] findMaster $buffer_cell] getWidth]
  set site [free_site $x $y $width 5000]
  if {$site eq "" || [llength $loads] < 2} {
    return 0
  }
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set name eco_${mode}_${corner}_cap_[llength $::eco_touched]
  for {set moved 1} {$moved < [llength $loads]} {incr moved} {
    set far [lmap load [lrange $loads 0 $moved-1] {lindex $load 1}]
    set buffer [eco_split $far $buffer_cell $name $site]
    if {[llength [electrical_violations [get_nets $net_name]]] == 0 && [llength [electrical_violations [get_nets ${name}_net]]] == 0
        && [sta::worst_slack -max] >= min($wns, $setup_margin) - 0.01 && [sta::total_negative_slack -max] >= $tns - 0.01} {
      record [list eco_split $far $buffer_cell $name $site]
      puts "eco: $name beside $driver_name takes [llength $far] of [llength $loads] loads"
      return 1
    }
    remove_buffer $buffer
  }
  return 0
}

# HOLD
# Hold misses get buffers in front of the endpoint, placed beside it, a round at a time while the
# endpoint stays under the margin. Each round takes in the endpoints that fail by then, since a buffer
# changes the estimate of the net that it leaves. A buffer goes in only while the endpoint keeps
# setup_margin of setup slack at the slow corner, or setup_floor while its hold still fails, in this mode
# and in every mode that a slow session has measured (eco/setup_budget.txt). A buffer counts there at
# slow_delay, or at the setup that it cost where this session is the slow one.
proc buffer_for_hold {buffer_cell margin setup_margin setup_floor rounds reach slow_delay} {
  global mode corner build_dir
  set budget_file $build_dir/eco/setup_budget.txt
  set budget [dict create]
  if {[file exists $budget_file]} {
    set budget [read_dict $budget_file]
  }
  set width [[[ord::get_db] findMaster $buffer_cell] getWidth]
  set loads [dict create]
  set added 0
  set reasons [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      set end_name [get_full_name [$end pin]]
      if {![[$end pin] is_top_level_port] && ![dict exists $loads $end_name]} {
        dict set loads $end_name $end_name
      }
    }
    set placed [dict create]
    dict for {end_name load} $loads {
      set end [get_pins $end_name]
      set hold [get_property $end slack_min]
      set setup [get_property $end slack_max]
      if {$hold >= $margin} continue
      set room [expr {$corner eq "slow" ? $setup : 1e9}]
      dict for {other slacks} $budget {
        if {($other ne $mode || $corner ne "slow") && [dict exists $slacks $end_name]} {
          set room [expr {min($room, [dict get $slacks $end_name])}]
        }
      }
      if {$room - $slow_delay < ($hold < 0 ? $setup_floor : $setup_margin)} {
        dict set reasons $end_name [format "%.1f ps of setup slack" $room]
        continue
      }
      lassign [center [sta::sta_to_db_inst [$end instance]]] x y
      set site [new_cell_site $x $y $width $reach [list [get_full_name [get_nets -of_objects [get_pins $load]]]]]
      if {$site eq ""} {
        dict set reasons $end_name "no free site"
        continue
      }
      set name eco_${mode}_${corner}_hold_[llength $::eco_touched]
      eco_buffer [list $load] $buffer_cell $name $site
      record [list eco_buffer [list $load] $buffer_cell $name $site]
      dict set loads $end_name $name/A
      dict set placed $end_name $setup
      incr added
    }
    if {![dict size $placed]} break
    estimate_pending
    dict for {end_name setup} $placed {
      set spent [expr {$corner eq "slow" ? $setup - [get_property [get_pins $end_name] slack_max] : $slow_delay}]
      dict for {other slacks} $budget {
        if {($other ne $mode || $corner ne "slow") && [dict exists $slacks $end_name]} {
          dict set budget $other $end_name [expr {[dict get $slacks $end_name] - $spent}]
        }
      }
    }
    puts "eco: hold round $round, [dict size $placed] buffers"
  }
  set left 0
  foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set end_name [get_full_name [$end pin]]
    set reason [expr {[dict exists $reasons $end_name] ? [dict get $reasons $end_name] : "$rounds rounds"}]
    puts [format "eco: %s keeps %.1f ps of hold slack (%s)" $end_name [sta::time_sta_ui [$end slack]] $reason]
    incr left
  }
  set out [open $budget_file w]
  puts $out $budget
  close $out
  puts "eco: hold, [dict size $loads] endpoints, $added buffers, $left still below 0 ps"
  return $added
}

# Hold slack at the slow corner of the register pins under limit ps in this mode, each with whether its
# worst hold path starts at an input port (eco/hold_budget.txt: mode, then pin, then {slack from_port}).
# Each mode is timed after every slow session's edits, the clock trees' swaps among them.
proc write_hold_budget {limit} {
  global mode build_dir
  set budget_file $build_dir/eco/hold_budget.txt
  set budget [dict create]
  if {[file exists $budget_file]} {
    set budget [read_dict $budget_file]
  }
  # A path's pins run back through the clock network to the clock's source port, that of the input
  # delay's reference pin included, so a path starts at an input port where it holds a port that is no
  # clock's source.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set slacks [dict create]
  foreach end [find_timing_paths -path_delay min -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1] {
    if {[[$end pin] is_top_level_port]} continue
    set from_port 0
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port] && [get_full_name $pin] ni $clock_ports} {
        set from_port 1
      }
    }
    dict set slacks [get_full_name [$end pin]] [list [sta::time_sta_ui [$end slack]] $from_port]
  }
  dict set budget $mode $slacks
  set out [open $budget_file w]
  puts $out $budget
  close $out
  set ports [llength [lsearch -all -index 1 [dict values $slacks] 1]]
  puts "eco: hold budget, [dict size $slacks] register pins under $limit ps at SS in $mode, $ports of them from input ports"
}

# HOLD AT SS FROM INPUT PORTS
# An endpoint whose worst hold path at SS starts at an input port, with under slow_margin of hold slack
# there in any mode (eco/hold_budget.txt), gets a buffer in front of it, while it keeps setup_margin of
# setup slack at the slow corner in every mode (eco/setup_budget.txt). A buffer counts at slow_delay in
# both budgets, which are written back, so that a later session adds no second buffer for the same
# shortfall.
proc buffer_for_slow_hold {buffer_cell slow_margin setup_margin reach slow_delay} {
  global mode corner build_dir
  set hold_file $build_dir/eco/hold_budget.txt
  if {![file exists $hold_file]} {
    error "eco: $hold_file is missing, so hold at SS cannot be weighed"
  }
  set hold_budget [read_dict $hold_file]
  set budget_file $build_dir/eco/setup_budget.txt
  set budget [dict create]
  if {[file exists $budget_file]} {
    set budget [read_dict $budget_file]
  }
  set short [dict create]
  dict for {other slacks} $hold_budget {
    dict for {end_name entry} $slacks {
      lassign $entry slack from_port
      if {$from_port && $slack < $slow_margin && (![dict exists $short $end_name] || $slack < [dict get $short $end_name])} {
        dict set short $end_name $slack
      }
    }
  }
  set width [[[ord::get_db] findMaster $buffer_cell] getWidth]
  set added 0
  dict for {end_name slack} $short {
    set end [get_pins -quiet $end_name]
    if {$end eq ""} {
      error "eco: hold budget pin $end_name is not in the design"
    }
    set room 1e9
    dict for {other slacks} $budget {
      if {[dict exists $slacks $end_name]} {
        set room [expr {min($room, [dict get $slacks $end_name])}]
      }
    }
    if {$room - $slow_delay < $setup_margin} {
      puts [format "eco: %s keeps %.1f ps of hold at SS (%.1f ps of setup slack)" $end_name $slack $room]
      continue
    }
    lassign [center [sta::sta_to_db_inst [$end instance]]] x y
    set site [new_cell_site $x $y $width $reach [list [get_full_name [get_nets -of_objects $end]]]]
    if {$site eq ""} {
      puts [format "eco: %s keeps %.1f ps of hold at SS (no free site)" $end_name $slack]
      continue
    }
    set name eco_${mode}_${corner}_slow_hold_[llength $::eco_touched]
    eco_buffer [list $end_name] $buffer_cell $name $site
    record [list eco_buffer [list $end_name] $buffer_cell $name $site]
    incr added
    puts [format "eco: %s in front of %s, %.1f ps of hold at SS" $name $end_name $slack]
    dict for {other slacks} $hold_budget {
      if {[dict exists $slacks $end_name]} {
        lassign [dict get $slacks $end_name] old from_port
        dict set hold_budget $other $end_name [list [expr {$old + $slow_delay}] $from_port]
      }
    }
    dict for {other slacks} $budget {
      if {[dict exists $slacks $end_name]} {
        dict set budget $other $end_name [expr {[dict get $slacks $end_name] - $slow_delay}]
      }
    }
  }
  estimate_pending
  foreach {file values} [list $hold_file $hold_budget $budget_file $budget] {
    set out [open $file w]
    puts $out $values
    close $out
  }
  puts "eco: hold at SS from input ports, [dict size $short] endpoints under $slow_margin ps, $added buffers"
  return $added
}

# Setup slack of the endpoints within reach of a hold buffer, in this mode at the slow corner
proc write_setup_budget {limit} {
  global mode build_dir
  set budget_file $build_dir/eco/setup_budget.txt
  set budget [dict create]
  if {[file exists $budget_file]} {
    set budget [read_dict $budget_file]
  }
  set slacks [dict create]
  foreach end [find_timing_paths -path_delay max -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]
  }
  dict set budget $mode $slacks
  set out [open $budget_file w]
  puts $out $budget
  close $out
}

# HOLD BY VT
# Where no wire may change, a hold miss is mended by a higher Vt on the cells of its path, the launching
# register included, and with eco_hold_path_cells set, on the capturing register after them. A swap stays if the endpoint gains, hold of the whole design at this corner gets no
# worse, its nets get no new slew or capacitance violation, every endpoint that the cell reaches keeps
# fast_margin of setup slack at this corner, and none of them has less than setup_margin at the slow
# corner in a mode that a slow session has measured (eco/setup_budget.txt, endpoints under 200 ps). A
# swap counts there at slow_factor times its gain in hold, since a cell is about twice as slow at SS as at
# FF, and the budget is charged with it for the swaps that follow.
proc swap_for_hold {margin setup_margin fast_margin slow_factor passes} {
  global build_dir
  set budget_file $build_dir/eco/setup_budget.txt
  set tight [dict create]
  if {[file exists $budget_file]} {
    dict for {other slacks} [read_dict $budget_file] {
      dict for {end_name slack} $slacks {
        if {![dict exists $tight $end_name] || $slack < [dict get $tight $end_name]} {
          dict set tight $end_name $slack
        }
      }
    }
  }
  set swaps 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set tried [dict create]
    set work {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
      # The path's pins from its launching register or input port on: the clock network, whose nets
      # are CLOCK nets in the database, and the clock gates stay as they are. OpenSTA lists a path's
      # pins from its endpoint back, so they are reversed first where eco_hold_path_cells is set. Without
      # it the list is read in OpenSTA's order, which finds the launching register and no cell of the
      # path, and nothing on a path from an input port.
      set cells {}
      set started 0
      set pins [[$end path] pins]
      set path_cells [expr {[info exists ::eco_hold_path_cells] && $::eco_hold_path_cells}]
      if {$path_cells} {
        set pins [lreverse $pins]
      }
      foreach pin $pins {
        if {[$pin is_top_level_port]} {
          set started 1
          continue
        }
        if {![$pin is_driver]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[$master isBlock] || [string match ICG* [$master getName]] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
          if {$started} break
          continue
        }
        if {!$started && ![$master isSequential]} continue
        set started 1
        lappend cells [list [get_full_name [$pin instance]] [get_full_name $pin]]
      }
      # The capturing register last: at a higher Vt its hold time falls by about 2 ps at FF, and its
      # own D counts among the endpoints whose setup the swap must keep.
      if {$path_cells && ![[$end pin] is_top_level_port]} {
        set capture [sta::sta_to_db_inst [[$end pin] instance]]
        if {[[$capture getMaster] isSequential] && ![string match ICG* [[$capture getMaster] getName]]} {
          foreach iterm [$capture getITerms] {
            if {[$iterm isOutputSignal]} {
              lappend cells [list [get_full_name [[$end pin] instance]] [get_full_name [[$end pin] instance]]/[[$iterm getMTerm] getName]]
              break
            }
          }
        }
      }
      lappend work [list [get_full_name [$end pin]] $cells]
    }
    set before $swaps
    foreach item $work {
      lassign $item end_name cells
      set end [get_pins -quiet $end_name]
      if {$end eq ""} {
        set end [get_ports $end_name]
      }
      foreach cell $cells {
        lassign $cell name output
        if {[dict exists $tried $name] || [get_property $end slack_min] >= $margin} continue
        dict set tried $name 1
        if {[try_slower $name $output $end $setup_margin $fast_margin $slow_factor tight]} {
          incr swaps
        }
      }
    }
    puts "eco: hold pass $pass, [llength $work] endpoints under $margin ps, [expr {$swaps - $before}] cells swapped"
    if {$swaps == $before} break
  }
  set left 0
  foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    puts [format "eco: %s keeps %.1f ps of hold slack" [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
    incr left
  }
  puts "eco: hold, $swaps cells swapped to a higher Vt, $left endpoints still below 0 ps"
  return $swaps
}

proc try_slower {name output end setup_margin fast_margin slow_factor tight_name} {
  upvar $tight_name tight
  set inst [sta::sta_to_db_inst [get_cells $name]]
  if {[$inst isDoNotTouch]} {
    return 0
  }
  # The endpoints that the cell reaches, with their setup slack at this corner
  set reached {}
  foreach path [find_timing_paths -through [get_pins $output] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set reached_name [get_full_name [$path pin]]
    if {[dict exists $tight $reached_name] && [dict get $tight $reached_name] < $setup_margin} {
      return 0
    }
    lappend reached $reached_name
  }
  # A capturing register's own input
  set end_name [get_full_name $end]
  if {[string first "$name/" $end_name] == 0 && $end_name ni $reached} {
    if {[dict exists $tight $end_name] && [dict get $tight $end_name] < $setup_margin} {
      return 0
    }
    lappend reached $end_name
  }
  set original [$inst getMaster]
  set original_x [[$inst getBBox] xMin]
  set nets [signal_nets $name]
  set end_slack [get_property $end slack_min]
  set hold_wns [sta::worst_slack -min]
  set hold_tns [sta::total_negative_slack -min]
  set violations [violation_count $nets]
  set best ""
  set best_gain 0.5
  foreach candidate [slower_masters [$original getName]] {
    set master [[ord::get_db] findMaster $candidate]
    if {[$master getWidth] != [$original getWidth]} continue
    set_master $inst $master $original_x
    set gain [expr {[get_property $end slack_min] - $end_slack}]
    set fits 1
    foreach reached_name $reached {
      set pin [get_pins -quiet $reached_name]
      if {$pin eq ""} {
        set pin [get_ports $reached_name]
      }
      set budget [expr {[dict exists $tight $reached_name] ? [dict get $tight $reached_name] : 200.0}]
      if {[get_property $pin slack_max] < $fast_margin || $budget - $slow_factor * $gain < $setup_margin} {
        set fits 0
        break
      }
    }
    if {$fits && $gain > $best_gain && [sta::worst_slack -min] >= $hold_wns - 0.01 && [sta::total_negative_slack -min] >= $hold_tns - 0.01
        && [violation_count $nets] <= $violations} {
      set best $candidate
      set best_gain $gain
    }
    set_master $inst $original $original_x
  }
  if {$best eq ""} {
    return 0
  }
  eco_swap $name $best $original_x
  foreach reached_name $reached {
    if {[dict exists $tight $reached_name]} {
      dict set tight $reached_name [expr {[dict get $tight $reached_name] - $slow_factor * $best_gain}]
    }
  }
  puts [format "eco: %s %s -> %s, %+.1f ps of hold at %s" $name [$original getName] $best $best_gain [get_full_name $end]]
  return 1
}
