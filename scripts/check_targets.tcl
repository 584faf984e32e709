set ::env(FLOW_BUILD) [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/$::env(FLOW_BLOCK)"}]
set ::env(FLOW_THREADS) [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 1}]
source flow/lib/common.tcl
source $flow_dir/setup.tcl

set failures 0

# Every result line starts with its check.
proc fail {check message} {
  global failures
  puts "FAIL $check: $message"
  incr failures
}

proc pass {check message} {
  puts "ok   $check: $message"
}

if {![info exists ::env(TARGET_DB)] || ![file readable $::env(TARGET_DB)]} {
  fail database "TARGET_DB is not set or names no readable database"
  puts "check_targets $block_name: $failures failures"
  exit 1
}
read_db $::env(TARGET_DB)
set block [ord::get_db_block]
if {[$block getName] ne $block_name} {
  fail database "$::env(TARGET_DB) holds [$block getName], not $block_name"
}
set dbu [$block getDbUnitsPerMicron]

proc um2 {master} {
  global dbu
  expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}
}

# CELL CENSUS
# Fill and decap cells count nowhere. Taps count as area but not as instances, since they have no signal
# pin. Each level is held to the limits on its own, which keeps the levels together within them too.
set cell_area 0.0
set instances 0
set slvt 0
set hold_area 0.0
set hold_count 0
set hold_masters {}
set tree_area 0.0
set unknown_buffers {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master isFiller] || [string match DECAP* $name] || [string match FILLER* $name]} {
    continue
  }
  set area [um2 $master]
  set cell_area [expr {$cell_area + $area}]
  set logical 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set logical 1
      break
    }
  }
  if {!$logical} {
    continue
  }
  incr instances
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }

  # repair_timing -hold names its buffers hold<N>, the ECO's port hold repair port_hold_<N>, and the ECO
  # stage's hold buffers eco_<mode>_<corner>_hold_<N> and eco_<mode>_<corner>_slow_hold_<N>. Other
  # flow-inserted buffers carry the prefixes below (clock_delay and *_centre* are the top's spine tree
  # and its balancing, scan_clk_*_buffer the partition's copies of its group balance on the scan clocks,
  # and u_clock_mux_*_u_and_or_* the partition's group drivers and latency matching),
  # and a buffer with a new prefix fails the check, since it could be a hold buffer under another name.
  set instance_name [$inst getName]
  if {[regexp {^(hold[0-9]+|port_hold_[0-9]+|eco_[a-z]+_[a-z]+_(slow_)?hold_[0-9]+)$} $instance_name]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters $name
  } elseif {[regexp {^(clkbuf|clkload|delaybuf|clock_delay|scan_clk_[ab]_buffer_|u_clock_mux_[ab]_u_and_or_)|_centre} $instance_name]} {
    set tree_area [expr {$tree_area + $area}]
  } elseif {[regexp {_port_buffer[0-9]*$|_gate_enable_buffer$|^spine_repeater_[0-9]+$} $instance_name]} {
    # port buffers, the clock gate enables' own reset buffer and the top's spine repeaters
  } elseif {[regexp {^(BUF|HB)} $name] && [regexp {^([a-z_]+?)_?[0-9]+$} $instance_name -> prefix] &&
            $prefix ni {place load_slew rebuffer wire clone split input output max_cap max_length fanout}} {
    lappend unknown_buffers $instance_name
  }
}
if {!$instances} {
  fail database "no standard cells in $::env(TARGET_DB)"
}

# UTILIZATION
# Standard-cell area over the core less the union of the macros and their halos, clipped to the core.
# The specification's 53% is measured at RTL freeze: the frozen netlist with its scan flops and taps in
# the outline, before timing repair and clock and hold buffers. The floorplan database holds exactly
# that netlist, and it is judged within half a point. Timing-driven global placement already repairs
# (it removes synthesis buffers and inserts its own), so the placement and routed figures are reported
# beside it without a bar.
if {$block_name eq "mbd_part"} {
  set stage [expr {[info exists ::env(TARGET_STAGE)] ? $::env(TARGET_STAGE) : "routed"}]
  set core [$block getCoreArea]
  set halo [expr {round($macro_halo * $dbu)}]
  set boxes {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
      [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
  }
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set blocked 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [lindex $xs $i]
      set y [lindex $ys $j]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set blocked [expr {$blocked + double([lindex $xs $i+1] - $x) * ([lindex $ys $j+1] - $y)}]
          break
        }
      }
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set free_area [expr {$core_area - $blocked / $dbu / $dbu}]
  set utilization [expr {100 * $cell_area / $free_area}]
  set bare [expr {100 * ($cell_area - $hold_area - $tree_area) / $free_area}]
  set line [format "%.1f%%, %.1f%% without hold and clock buffers (cells and taps %.0f um2 over %.0f um2 of core outside %d macros and their %.2f um halos)" \
    $utilization $bare $cell_area $free_area [llength $macros] $macro_halo]
  if {$stage ne "frozen"} {
    pass utilization "$line, $stage, reported and not judged"
  } elseif {$utilization < 52.5 || $utilization > 53.5} {
    fail utilization "$line, frozen netlist, outside 52.5% to 53.5%"
  } else {
    pass utilization "$line, frozen netlist"
  }
}

# THRESHOLD VOLTAGE
# The specification allows at most 35% of instances in SLVT.
set share [expr {$instances ? 100.0 * $slvt / $instances : 100.0}]
set line [format "%d of %d instances in SLVT, %.1f%%" $slvt $instances $share]
if {$share > 35.0} {
  fail slvt_share "$line, over 35%"
} else {
  pass slvt_share $line
}

# HOLD BUFFERS
# Hold buffers must stay under 8% of the standard-cell area.
set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
set line [format "%d hold buffers, %.1f um2 of %.0f um2 cell area, %.2f%%" $hold_count $hold_area $cell_area $share]
if {$hold_count} {
  append line " ([join [lmap {master count} $hold_masters {string cat "$count $master"}] {, }])"
}
if {$share >= 8.0} {
  fail hold_buffer_share "$line, not under 8%"
} else {
  pass hold_buffer_share $line
}
if {[llength $unknown_buffers]} {
  fail hold_buffer_share "[llength $unknown_buffers] buffers of unknown origin, such as [lrange $unknown_buffers 0 4]: hold buffers cannot be told apart"
}

# CLOCK-PATH SLEW
# No script measures clock-path slew, so a set_max_transition -clock_path in any of the constraints
# fails until one does.
set constraints [expr {[info exists ::env(TARGET_SDC)] ? $::env(TARGET_SDC) : [glob -nocomplain flow/sdc/*.sdc constraints/*.sdc]}]
set limits 0
foreach sdc $constraints {
  if {![file readable $sdc]} {
    fail clock_path_slew "cannot read $sdc"
    continue
  }
  set number 0
  set file [open $sdc]
  while {[gets $file text] >= 0} {
    incr number
    if {[regexp {set_max_transition} $text] && [regexp -- {-clock_path} $text]} {
      fail clock_path_slew "$sdc:$number sets a clock-path slew limit, which no script measures"
      incr limits
    }
  }
  close $file
}
if {![llength $constraints]} {
  fail clock_path_slew "no constraints found"
} elseif {!$limits} {
  pass clock_path_slew "no set_max_transition -clock_path in [join $constraints {, }], so no clock-path slew is measured"
}

if {$failures} {
  puts "check_targets $block_name: $failures failures"
  exit 1
}
puts "check_targets $block_name: all checks passed"
