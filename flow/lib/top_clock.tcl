set delay_cell BUFx2_ASAP7_75t_R
set fine_delay_cell BUFx6f_ASAP7_75t_L   ;# about two thirds of a delay cell
set balance_tolerance 8.0
set balance_arrival arrival_max_rise

# Arrivals for balancing: arrival_max_rise is the slow corner's, arrival_min_rise the fast corner's,
# and arrival_middle_rise their mean, which balances the two corners' mismatches against each other.
proc clock_arrival {pin_name} {
  set pin [get_pins $pin_name]
  if {$::balance_arrival eq "arrival_middle_rise"} {
    set slow [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    if {$slow eq "" || $fast eq ""} {
      error "balance: no clock arrives at $pin_name"
    }
    return [expr {($slow + $fast) / 2}]
  }
  set arrival [get_property $pin $::balance_arrival]
  if {$arrival eq ""} {
    error "balance: no clock arrives at $pin_name"
  }
  return $arrival
}

proc mean_arrival {pin_names} {
  set sum 0.0
  foreach pin $pin_names {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  expr {$sum / [llength $pin_names]}
}

proc open_clock_db {path} {
  set ::clock_tree_built 1
  read_kit
  read_db $path
  set_wires
  read_constraints
  set_propagated_clock [all_clocks]
}

proc mux_output {mux} {
  [[[ord::get_db_block] findInst $mux] findITerm Y] getNet
}

# The partition's own insertion delay behind one of its clock pins, from its Liberty view: the middle
# of the earliest and latest rising clock tree paths, zero for a view written before its tree. A view
# written in the functional mode carries these paths on clk alone, and a scan clock pin then takes
# clk's figure, since both reach the same group trees behind the partition's muxes.
proc partition_insertion {corner {pin clk}} {
  global partition partition_views
  set file [open $partition_views/${partition}_$corner.lib]
  set text [read $file]
  close $file
  set paths [view_clock_tree_paths $text $pin]
  if {[dict size $paths] == 0 && $pin ne "clk"} {
    set paths [view_clock_tree_paths $text clk]
  }
  if {[dict size $paths] == 0} {
    return 0.0
  }
  if {[dict size $paths] != 2} {
    error "balance: $partition view for $corner has only the [dict keys $paths] clock tree path at $pin"
  }
  expr {([dict get $paths min] + [dict get $paths max]) / 2}
}

# The insertion delay behind a partition pin at the corner that balance_arrival names.
proc balance_insertion {{pin clk}} {
  switch $::balance_arrival {
    arrival_max_rise { partition_insertion slow $pin }
    arrival_min_rise { partition_insertion fast $pin }
    arrival_middle_rise { expr {([partition_insertion slow $pin] + [partition_insertion fast $pin]) / 2} }
  }
}

proc view_clock_tree_paths {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "balance: no pin $pin in the partition view"
  }
  set depth 0
  for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
    switch -- [string index $text $end] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} break }
    }
  }
  set group [string range $text $start $end]
  set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)}
  set paths [dict create]
  foreach {- side value} [regexp -all -inline $pattern $group] {
    dict set paths $side $value
  }
  return $paths
}

# Clock pins of the registers below a net, through buffers and inverters.
proc register_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        # The tree builder's dummy loads have no output net.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $pins
}

# A load's arrival is the mean over its pins, or with balance_range set the middle of its earliest and
# latest pin, which centres a group of registers in a window of skew.
set balance_range 0

proc load_arrival {load} {
  lassign $load insert_pins measure_pins offset
  if {!$::balance_range} {
    return [expr {[mean_arrival $measure_pins] + $offset}]
  }
  set arrivals [lmap pin $measure_pins {clock_arrival $pin}]
  expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2 + $offset}
}

# A load is the pins in front of which one delay chain can be inserted, the pins whose clock arrival it
# sets, and an offset from those pins to the registers behind them (a partition's own insertion delay).
# Loads that arrive early get delay cells until every load is within the tolerance of the target, the
# latest load unless given.
proc balance_loads {name loads {target ""}} {
  global delay_cell fine_delay_cell balance_tolerance trunk_buffer
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set arrivals [lmap load $loads {load_arrival $load}]
  set first_spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}$arrivals]
  }
  # Each load keeps its own delay per cell, learnt after the first pass, whose cell in front of several
  # branches is a stronger one. Loads on one net speed up when a sibling gets a cell, so a step is never
  # taken below 15 ps.
  set steps [lmap load $loads {expr {25.0}}]
  set cells 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set counts {}
    for {set i 0} {$i < [llength $loads]} {incr i} {
      set missing [expr {$target - [lindex $arrivals $i]}]
      if {$missing <= $balance_tolerance} {
        lappend counts 0
        continue
      }
      lassign [lindex $loads $i] insert_pins measure_pins offset
      set count [expr {$pass == 0 ? 1 : max(1, int(0.7 * $missing / [lindex $steps $i]))}]
      lappend counts $count
      for {set n 0} {$n < $count} {incr n} {
        # A chain in front of several branches stands at their split, so that they stay alike, and
        # drives them through a trunk buffer. Less than a delay cell missing takes a faster cell.
        set iterm [$block findITerm [lindex $insert_pins 0]]
        set box [$iterm getBBox]
        set cell $delay_cell
        if {$missing < 0.75 * [lindex $steps $i]} {
          set cell $fine_delay_cell
        }
        if {[llength $insert_pins] > 1} {
          set box [[[$iterm getNet] getFirstOutput] getBBox]
          set cell $trunk_buffer
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        insert_buffer -buffer_cell $cell \
          -net [[$iterm getNet] getName] -load_pins [get_pins $insert_pins] \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
          -buffer_name clock_delay -net_name clock_delay
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        set insert_pins [list [$buffer getName]/A]
      }
      lset loads $i [list $insert_pins $measure_pins $offset]
    }
    set added [tcl::mathop::+ {*}$counts]
    if {$added == 0} break
    # New cells stand on one another until legalized, and the chains' wires count.
    detailed_placement
    estimate_parasitics -placement
    set before $arrivals
    set arrivals [lmap load $loads {load_arrival $load}]
    if {$pass > 0} {
      foreach i [lsearch -all -not $counts 0] {
        set gained [expr {([lindex $arrivals $i] - [lindex $before $i]) / [lindex $counts $i]}]
        lset steps $i [expr {max(15.0, $gained)}]
      }
    }
    incr cells $added
  }
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts [format "balance %s: %d loads, spread %.1f ps before, %.1f ps after, target %.1f ps, %d delay cells" \
    $name [llength $loads] $first_spread $spread $target $cells]
  return $target
}

# A balanced binary tree along the spine from a clock mux. Every level halves the spine, each edge is a
# chain of buffers at most segment um apart, and every path from the mux to a tap has the same length
# and the same cells, so the taps stay balanced at every corner. Each register below the mux moves to
# the tap nearest to it in y, and the tree builder then builds one small tree under each tap.
proc clock_buffer {name input x y} {
  global trunk_buffer
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
  $inst setPlacementStatus PLACED
  return $output
}

proc clock_edge {name input x from to segment} {
  set count [expr {max(1, int(ceil(abs($to - $from) / $segment - 1e-6)))}]
  set net $input
  for {set k 1} {$k <= $count} {incr k} {
    set net [clock_buffer ${name}_$k $net $x [expr {$from + $k * ($to - $from) / $count}]]
  }
  return $net
}

proc spine_node {name net x low high depth segment} {
  if {$depth == 0} {
    return [list [list [expr {($low + $high) / 2}] $net]]
  }
  set middle [expr {($low + $high) / 2}]
  set taps {}
  foreach side {0 1} child_low [list $low $middle] child_high [list $middle $high] {
    set centre [expr {($child_low + $child_high) / 2}]
    set child [clock_edge ${name}$side $net $x $middle $centre $segment]
    lappend taps {*}[spine_node ${name}$side $child $x $child_low $child_high [expr {$depth - 1}] $segment]
  }
  return $taps
}

proc build_spine_tree {mux x depth segment} {
  set block [ord::get_db_block]
  set root [mux_output $mux]
  set pins [register_pins $root]
  set core [$block getCoreArea]
  set bottom [expr {[$core yMin] / 1000.0}]
  set top [expr {[$core yMax] / 1000.0}]
  lassign [[$block findInst $mux] getLocation] mux_x mux_y
  set base [string map {. _ \\ "" \[ "" \] ""} [$root getName]]

  # The mux is a weak driver, so one root buffer beside it drives the tree.
  set trunk [clock_buffer ${base}_root $root [expr {$mux_x / 1000.0 - 3.0}] [expr {$mux_y / 1000.0}]]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "${base}_root"} {
      $iterm disconnect
      $iterm connect $trunk
    }
  }
  set centre [expr {($bottom + $top) / 2}]
  set trunk [clock_edge ${base}_centre $trunk $x [expr {$mux_y / 1000.0}] $centre $segment]
  set taps [spine_node ${base}_spine_ $trunk $x $bottom $top $depth $segment]

  foreach pin $pins {
    set iterm [$block findITerm $pin]
    lassign [[$iterm getInst] getLocation] - y
    set y [expr {$y / 1000.0}]
    set best [lindex $taps 0]
    foreach tap $taps {
      if {abs([lindex $tap 0] - $y) < abs([lindex $best 0] - $y)} {
        set best $tap
      }
    }
    $iterm disconnect
    $iterm connect [lindex $best 1]
  }

  # Taps without registers go, and then the branches that feed nothing.
  set tap_names [lmap tap $taps {[lindex $tap 1] getName}]
  set pruned 1
  while {$pruned} {
    set pruned 0
    foreach inst [$block getInsts] {
      if {![string match ${base}_* [$inst getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set pruned 1
      }
    }
  }
  set used {}
  foreach name $tap_names {
    if {[$block findNet $name] ne "NULL"} {
      lappend used $name
    }
  }
  puts [format "spine tree %s: %d levels, %d taps for %d registers" [$root getName] $depth [llength $used] [llength $pins]]
  return $used
}

# A balanced tree from a driver net to partition clock pins beside the spine. The pins are sorted by y
# and halved at every level, every node stands at the middle of its pins, and every edge is a chain of
# trunk buffers at most segment um apart. The strips stack at one pitch, so every path from the
# root buffer, which stands beside the driver, to a pin has the same length and cells, and the pins
# stay balanced at every corner. Returns the net at the tree's first split, after the root buffer and
# the stage to the middle of the pins, and the input pins of the branches that leave it.
proc pin_tree_node {name net nodes x y segment} {
  set half [expr {[llength $nodes] / 2}]
  foreach side {0 1} part [list [lrange $nodes 0 [expr {$half - 1}]] [lrange $nodes $half end]] {
    set centre [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2}]
    set child [clock_edge ${name}$side $net $x $y $centre $segment]
    if {[llength $part] == 1} {
      [lindex $part 0 1] connect $child
    } else {
      pin_tree_node ${name}$side $child $part $x $centre $segment
    }
  }
}

proc build_pin_tree {name net pin_names x segment} {
  set block [ord::get_db_block]
  set nodes {}
  foreach pin $pin_names {
    set iterm [$block findITerm $pin]
    set box [$iterm getBBox]
    lappend nodes [list [expr {([$box yMin] + [$box yMax]) / 2000.0}] $iterm]
    $iterm disconnect
  }
  set nodes [lsort -real -index 0 $nodes]

  if {[llength [$net getBTerms]]} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set driver_x [expr {[$box xMin] / 1000.0 - 3.0}]
    set driver_y [expr {[$box yMin] / 1000.0}]
  } else {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set driver_x [expr {$driver_x / 1000.0 - 3.0}]
    set driver_y [expr {$driver_y / 1000.0}]
  }
  set root [clock_buffer ${name}_root $net $driver_x $driver_y]
  set centre [expr {([lindex $nodes 0 0] + [lindex $nodes end 0]) / 2}]
  set trunk [clock_edge ${name}_centre $root $x $driver_y $centre $segment]
  if {[llength $nodes] == 1} {
    [lindex $nodes 0 1] connect $trunk
  } else {
    pin_tree_node ${name}_ $trunk $nodes $x $centre $segment
  }
  set branches {}
  foreach iterm [$trunk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend branches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  puts [format "pin tree %s: %d pins from %s, trunk at x = %.2f um" $name [llength $nodes] [$net getName] $x]
  list [$trunk getName] $branches
}

# Clock pins of partitions on a net.
proc partition_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# Shift latency of every phase at each corner, on nominal delays as the flat shift skew is measured:
# the top's registers on phase 0, and each partition's scan clock pins with the view's insertion
# delay added. The partitions' own skew behind their pins is not in the views and is not counted here.
proc report_phase_skew {file_name} {
  global core_clock_mux apb_clock_mux
  unset_timing_derate
  set file [open $file_name w]
  puts $file "phase\tcorner\tsinks\tearliest_ps\tlatest_ps\tskew_ps"
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set ::balance_arrival $property
    for {set phase 0} {$phase < 4} {incr phase} {
      set edge [expr {1250.0 * $phase}]
      set latencies {}
      foreach pin [get_pins {u_part*/scan_clk_a u_part*/scan_clk_b}] {
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        if {$clock ne "scan_clk_p$phase"} continue
        set insertion [partition_insertion $corner [lindex [split [get_full_name $pin] /] end]]
        lappend latencies [expr {[clock_arrival [get_full_name $pin]] - $edge + $insertion}]
      }
      if {$phase == 0} {
        foreach mux [list $core_clock_mux $apb_clock_mux] {
          foreach pin [register_pins [mux_output $mux]] {
            lappend latencies [clock_arrival $pin]
          }
        }
      }
      set earliest [tcl::mathfunc::min {*}$latencies]
      set latest [tcl::mathfunc::max {*}$latencies]
      puts $file [format "%d\t%s\t%d\t%.1f\t%.1f\t%.1f" $phase $corner [llength $latencies] $earliest $latest \
        [expr {$latest - $earliest}]]
    }
  }
  set ::balance_arrival arrival_max_rise
  close $file
}
