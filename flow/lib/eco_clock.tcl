# CLOCK BALANCE BY VT
# The top's trees are balanced at the tree step on placement parasitics, but routing and extraction
# add 0 to 58 ps along the spine, unevenly: on run release_1_0 the routed p1 pins of u_part1 and
# u_part5 were 58 ps apart at SS where the placement estimate of the same database read 0.2 ps, and
# the top's own registers spread 96 ps against 22 ps. On the routed database a buffer of the tree can
# only change its Vt, which keeps every wire. Each step takes the latest and the earliest sink, tries
# the next faster Vt on each buffer that feeds the latest but not the earliest, and the next slower
# Vt on each buffer that feeds the earliest but not the latest, and keeps the swap that narrows the
# spread most, while its output net gets no new slew violation. Arrivals are the slow corner's late
# ones, derates included, which move every clock path alike.

# Buffers and inverters of the clock network between a sink pin and the first other cell above it (a
# mux or a port), through clock gates, whose own cells stay as they are.
proc clock_buffers_above {pin_name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "clock balance: no pin $pin_name"
  }
  set buffers {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend buffers [$inst getName]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $buffers
}

proc next_vt {master_name direction} {
  if {$direction eq "faster"} {
    return [lindex [faster_masters $master_name] 0]
  }
  return [lindex [slower_masters $master_name] end]
}

# {spread latest earliest} of the sinks' windows: a sink is {pin low high}, its window the pin's
# arrival plus low to plus high (a partition pin with its registers' insertion behind it).
proc clock_spread {sinks} {
  set latest {}
  set earliest {}
  foreach sink $sinks {
    lassign $sink pin_name low high
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {$arrival eq ""} {
      error "clock balance: no clock arrives at $pin_name"
    }
    if {$latest eq "" || $arrival + $high > [lindex $latest 0]} {
      set latest [list [expr {$arrival + $high}] $pin_name]
    }
    if {$earliest eq "" || $arrival + $low < [lindex $earliest 0]} {
      set earliest [list [expr {$arrival + $low}] $pin_name]
    }
  }
  list [expr {[lindex $latest 0] - [lindex $earliest 0]}] [lindex $latest 1] [lindex $earliest 1]
}

# sinks as above; fixed: patterns of the buffer names that stay as they are; tolerance: the spread (ps)
# at which it stops
proc balance_clock_vt {name sinks fixed tolerance max_swaps} {
  set above [dict create]
  foreach sink $sinks {
    set pin_name [lindex $sink 0]
    set buffers {}
    foreach buffer [clock_buffers_above $pin_name] {
      set kept 0
      foreach pattern $fixed {
        if {[string match $pattern $buffer]} {
          set kept 1
        }
      }
      if {!$kept} {
        lappend buffers $buffer
      }
    }
    dict set above $pin_name $buffers
  }
  lassign [clock_spread $sinks] spread latest earliest
  set first $spread
  set swaps 0
  while {$swaps < $max_swaps && $spread > $tolerance} {
    set late_buffers [dict get $above $latest]
    set early_buffers [dict get $above $earliest]
    set tries {}
    foreach buffer $late_buffers {
      if {$buffer ni $early_buffers} {
        lappend tries [list $buffer faster]
      }
    }
    foreach buffer $early_buffers {
      if {$buffer ni $late_buffers} {
        lappend tries [list $buffer slower]
      }
    }
    set best {}
    set best_spread [expr {$spread - 0.5}]
    foreach try $tries {
      lassign $try buffer direction
      set inst [[ord::get_db_block] findInst $buffer]
      set original [$inst getMaster]
      set candidate [next_vt [$original getName] $direction]
      if {$candidate eq ""} continue
      set master [[ord::get_db] findMaster $candidate]
      if {[$master getWidth] != [$original getWidth]} continue
      set nets [signal_nets [get_full_name [get_cells $buffer]]]
      set violations [violation_count $nets]
      set x [[$inst getBBox] xMin]
      set_master $inst $master $x
      set result [lindex [clock_spread $sinks] 0]
      if {$result < $best_spread && [violation_count $nets] <= $violations} {
        set best [list $buffer $candidate $x [$original getName]]
        set best_spread $result
      }
      set_master $inst $original $x
    }
    if {$best eq ""} break
    lassign $best buffer candidate x original_name
    eco_swap [get_full_name [get_cells $buffer]] $candidate $x
    incr swaps
    lassign [clock_spread $sinks] spread latest earliest
    puts [format "eco: clock %s: %s %s -> %s, spread %.1f ps" $name $buffer $original_name $candidate $spread]
  }
  puts [format "eco: clock %s: %d sinks, spread %.1f -> %.1f ps at SS with %d swaps" $name [llength $sinks] $first $spread $swaps]
  return $swaps
}

