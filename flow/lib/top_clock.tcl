set delay_cell BUFx2_ASAP7_75t_R
set balance_tolerance 8.0
set balance_arrival arrival_max_rise

proc clock_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] $::balance_arrival]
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

# The partition's own insertion delay from its Liberty view: the middle of the earliest and latest
# rising clock tree paths to its registers, zero for a view written before its tree.
proc partition_insertion {corner} {
  global partition partition_views
  set file [open $partition_views/${partition}_$corner.lib]
  set text [read $file]
  close $file
  set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)}
  set paths [dict create]
  foreach {- side value} [regexp -all -inline $pattern $text] {
    dict set paths $side $value
  }
  if {[dict size $paths] == 0} {
    return 0.0
  }
  if {[dict size $paths] != 2} {
    error "balance: $partition view for $corner has only the [dict keys $paths] clock tree path"
  }
  expr {([dict get $paths min] + [dict get $paths max]) / 2}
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

proc load_arrival {load} {
  lassign $load insert_pins measure_pins offset
  expr {[mean_arrival $measure_pins] + $offset}
}

# A load is a pin where delay can be inserted, the pins whose clock arrival it sets, and an offset from
# those pins to the registers behind them (a partition's own insertion delay). Loads that arrive early get
# delay cells until every load is within the tolerance of the target, the latest load unless given.
proc balance_loads {name loads {target ""}} {
  global delay_cell balance_tolerance
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set arrivals [lmap load $loads {load_arrival $load}]
  set first_spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}$arrivals]
  }
  set step 20.0
  set cells 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set added 0
    for {set i 0} {$i < [llength $loads]} {incr i} {
      set missing [expr {$target - [lindex $arrivals $i]}]
      if {$missing <= $balance_tolerance} continue
      lassign [lindex $loads $i] insert_pins measure_pins offset
      set count [expr {$pass == 0 ? 1 : max(1, int(0.7 * $missing / $step))}]
      for {set n 0} {$n < $count} {incr n} {
        set iterm [$block findITerm [lindex $insert_pins 0]]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        insert_buffer -buffer_cell $delay_cell \
          -net [[$iterm getNet] getName] -load_pins [get_pins $insert_pins] \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
          -buffer_name clock_delay -net_name clock_delay
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        set insert_pins [list [$buffer getName]/A]
        incr added
      }
      lset loads $i [list $insert_pins $measure_pins $offset]
    }
    if {$added == 0} break
    estimate_parasitics -placement
    set before $arrivals
    set arrivals [lmap load $loads {load_arrival $load}]
    set gained 0.0
    foreach old $before new $arrivals {
      set gained [expr {$gained + $new - $old}]
    }
    if {$gained > 0} {
      set step [expr {$gained / $added}]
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

# Shift latency of every phase at each corner: the top's registers on phase 0, and each partition's
# scan clock pins with the view's insertion delay added. The partitions' own skew behind their pins
# is not in the views and is not counted here.
proc report_phase_skew {file_name} {
  global core_clock_mux apb_clock_mux
  set file [open $file_name w]
  puts $file "phase\tcorner\tsinks\tearliest_ps\tlatest_ps\tskew_ps"
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set ::balance_arrival $property
    set insertion [partition_insertion $corner]
    for {set phase 0} {$phase < 4} {incr phase} {
      set edge [expr {1250.0 * $phase}]
      set latencies {}
      foreach pin [get_pins {u_part*/scan_clk_a u_part*/scan_clk_b}] {
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        if {$clock ne "scan_clk_p$phase"} continue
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
