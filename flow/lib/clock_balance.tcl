# Group clock muxes: the clock muxes whose outputs reach registers without passing another mux.
proc group_muxes {} {
  set muxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *u_clock_mux_*u_and_or [$inst getName]]} continue
    set output [$inst findITerm Y]
    set feeds_mux 0
    foreach iterm [[$output getNet] getITerms] {
      if {[string match *u_clock_mux_*u_and_or [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
        set feeds_mux 1
      }
    }
    if {!$feeds_mux} {
      lappend muxes $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $muxes]
}

# The group mux above a clock net, through buffers and clock gates; empty if none.
proc clock_group {net} {
  global clock_group_of
  set name [$net getName]
  if {[info exists clock_group_of($name)]} {
    return $clock_group_of($name)
  }
  set group ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *u_clock_mux_*u_and_or [$inst getName]]} {
      set group [$inst getName]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set group [clock_group [[$inst findITerm A] getNet]]
    } elseif {[string match ICG* $master]} {
      set group [clock_group [[$inst findITerm CLK] getNet]]
    }
  }
  set clock_group_of($name) $group
  return $group
}

# Registers by group mux: a dict from the mux's name to its registers' clock pins.
proc group_registers {} {
  global clock_group_of
  array unset clock_group_of
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set group [clock_group [$clock_pin getNet]]
    if {$group ne ""} {
      dict lappend groups $group $clock_pin
    }
  }
  return $groups
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Median clock arrival of each group's registers, late at the slow corner and early at the fast one.
proc group_latencies {} {
  set latencies [dict create]
  dict for {group pins} [group_registers] {
    set late {}
    set early {}
    foreach iterm $pins {
      set pin [get_pins [$iterm getName]]
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    dict set latencies $group [list [median $late] [median $early] [llength $pins]]
  }
  return $latencies
}

proc report_group_latencies {label} {
  dict for {group values} [group_latencies] {
    lassign $values late early count
    puts [format "clock groups: %s %s %d registers, median arrival %.1f ps SS late, %.1f ps FF early" \
      $label $group $count $late $early]
  }
}

# GROUP MUXES AT THE BOUNDARY
# The group muxes and group B's scan clock select stand where the two groups meet, so the functional clock runs one shared trunk from
# the east pins to there, and each group's tree starts at the same distance from its registers.
proc place_group_muxes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  dict for {group pins} [group_registers] {
    set sum 0.0
    foreach iterm $pins {
      set sum [expr {$sum + [lindex [[$iterm getInst] getLocation] 0]}]
    }
    lappend centres [expr {$sum / [llength $pins]}]
  }
  set x [expr {round(([lindex $centres 0] + [lindex $centres 1]) / 2)}]
  set core [$block getCoreArea]
  set y [expr {([$core yMin] + [$core yMax]) / 2}]

  # clear of the macros and their halos
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - 2 * $dbu && $x < [$box xMax] + 2 * $dbu && $y < [$box yMax] + 2 * $dbu} {
      set y [expr {max($y, [$box yMax] + 3 * $dbu)}]
    }
  }
  foreach inst [$block getInsts] {
    if {![string match *clock_mux_* [$inst getName]]} continue
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match *clock_mux_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  puts [format "clock groups: muxes at x = %.2f um, y = %.2f um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# GROUP DRIVERS
# A mux drives its group's whole root wire weakly. A strong buffer beside each mux takes that load, and
# the latency matching below then adds its delay ahead of that buffer, where each step is small.
proc drive_group_roots {buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach mux [group_muxes] {
    set net [[$mux findITerm Y] getNet]
    lassign [$mux getLocation] x y
    set name [string map {. _} [$mux getName]]_driver
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -buffer_name $name \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  detailed_placement
}

# Takes out a buffer that this step inserted, joining its loads to its input again.
proc remove_inserted_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# LATENCY MATCHING
# The tree builder balances the groups on its own wire estimate, and after routing the groups' medians
# stood 65 ps apart at the slow corner. Delay buffers go after the earlier group's mux, between the mux
# and its driver, one at a time while the gap shrinks, on the parasitics that the stage has (refresh
# updates them). A buffer that does not narrow the gap is taken out again. With pin B1 the buffers go
# on the earlier group's scan clock input instead, which only the test modes use.
proc match_group_latency {buffer_cell tolerance label refresh {pin Y}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step 0
  set previous ""
  while {1} {
    set latencies [group_latencies]
    set first [lindex [dict keys $latencies] 0]
    set second [lindex [dict keys $latencies] 1]
    set gap [expr {[lindex [dict get $latencies $first] 0] - [lindex [dict get $latencies $second] 0]}]
    puts [format "clock groups: %s step %d, %s minus %s is %.1f ps at SS" $label $step $first $second $gap]
    if {$previous ne "" && abs($gap) >= abs($previous_gap)} {
      remove_inserted_buffer $previous
      detailed_placement
      eval $refresh
      puts "clock groups: $label takes $previous out again, it did not narrow the gap"
      break
    }
    if {abs($gap) <= $tolerance || $step >= 10} break
    set early [expr {$gap < 0 ? $first : $second}]
    set mux [$block findInst $early]
    set input [$mux findITerm $pin]
    lassign [$mux getLocation] x y
    set name [string map {. _} $early]_[expr {$pin eq "Y" ? "balance" : "scan_balance"}]_${label}_$step
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {$pin eq "Y"} {
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$input getNet] getName]] -buffer_name $name \
        -location $location
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm getInst] ne $mux} {
          set previous [[$iterm getInst] getName]
        }
      }
    } else {
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$input getNet] getName]] \
        -load_pins [get_pins $early/$pin] -buffer_name $name -location $location
      set previous [[[[$input getNet] getFirstOutput] getInst] getName]
    }
    detailed_placement
    eval $refresh
    set previous_gap $gap
    incr step
  }
}
