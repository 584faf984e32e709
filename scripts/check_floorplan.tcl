source flow/lib/common.tcl
source $flow_dir/setup.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [stage_db place]}]
read_kit
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc overlap {a b} {
  expr {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

set part [expr {[info exists ::env(CHECK_PART)] ? $::env(CHECK_PART) : "all"}]
if {$part eq "all"} {
  # FLOW SETTINGS
  foreach {name expected} {target_utilization 0.53 chains_per_group {6 7} group_tolerance 0.02
                           signal_layers M2-M6 clock_layers M4-M6} {
    if {[set $name] ne $expected} {
      fail "setting $name is [set $name], not $expected"
    } else {
      pass "setting $name = $expected"
    }
  }

  # OUTLINE AND UTILIZATION
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_width [um [$core dx]]
  set core_height [um [$core dy]]
  # The core is as tall as the upright ring and its halos, and no taller.
  set aspect [expr {$core_width / $core_height}]
  if {$core_height > 88.0 || $aspect < 1.6} {
    fail [format "core %.2f x %.2f um, aspect %.2f: taller than the upright ring needs, or shorter than 1.6:1" $core_width $core_height $aspect]
  } else {
    pass [format "core %.2f x %.2f um, aspect %.2f" $core_width $core_height $aspect]
  }

  set macros {}
  set cell_area 0.0
  set blocked 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
      set box [$inst getBBox]
      set blocked [expr {$blocked + ([um [$box getDX]] + 2 * $macro_halo) * ([um [$box getDY]] + 2 * $macro_halo)}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set utilization [expr {$cell_area / ($core_width * $core_height - $blocked)}]
  if {$utilization < 0.50 || $utilization > 0.60} {
    fail [format "utilization %.1f%%, outside 50 to 60%% (53%% planned before repair)" [expr {100 * $utilization}]]
  } else {
    pass [format "utilization %.1f%% (cells and taps %.0f um2)" [expr {100 * $utilization}] $cell_area]
  }

  # MACROS
  set sketch_rows {}
  set ring {}
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      fakeregfile_128x64 { lappend sketch_rows $inst }
      fakeram_256x128 { lappend ring $inst }
      default { fail "unexpected macro [$inst getName]" }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
      if {$other ne $inst && [overlap [$other getBBox] $box]} {
        fail "macros [$inst getName] and [$other getName] overlap"
      }
    }
  }
  if {[llength $sketch_rows] != 4 || [llength $ring] != 1} {
    fail "expected four sketch macros and one ring macro, found [llength $sketch_rows] and [llength $ring]"
  } else {
    set sketch_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $sketch_rows]
    set row_ok 1
    set ring_west [[[lindex $ring 0] getBBox] xMin]
    foreach inst $sketch_rows {
      set box [$inst getBBox]
      # The row may stand up to one M4 pitch above the core's edge, so that its pins lie on M4 tracks.
      set lift [expr {[$box yMin] - [$core yMin]}]
      if {[$inst getOrient] ne "R0" || $lift < 0 || $lift >= round(0.048 * $dbu) || [$box xMax] > $ring_west} {
        set row_ok 0
        fail [format "sketch macro %s is %s at %.3f %.3f, not R0 in the south row west of the ring" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
      }
    }
    if {$row_ok} {
      pass "sketch macros upright (R0) on the south edge west of the ring, pins west"
    }
    set ring [lindex $ring 0]
    set box [$ring getBBox]
    if {[$ring getOrient] ne "R0" || [$box xMin] < ([$core xMin] + [$core xMax]) / 2} {
      fail [format "ring macro is %s at %.3f %.3f, not R0 in the eastern half" [$ring getOrient] [um [$box xMin]] [um [$box yMin]]]
    } else {
      pass "ring macro R0 in the eastern half, pins facing west"
    }
  }

  # HALOS
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      set halo [expr {round($macro_halo * $dbu)}]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
          [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        incr intruders
        if {$intruders <= 5} {
          puts "     [$inst getName] inside the halo of [$macro getName]"
        }
      }
    }
  }
  if {$intruders} {
    fail "$intruders cells inside a macro halo of $macro_halo um"
  } else {
    pass "no cell inside a macro halo of $macro_halo um"
  }

  # PINS
  set wrong_side 0
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [expr {[string match desc_* $name] ? "west" : "east"}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
        set at [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
        if {!$at} {
          incr wrong_side
          if {$wrong_side <= 5} {
            puts "     $name is not on the $side edge"
          }
        }
      }
    }
  }
  if {$wrong_side} {
    fail "$wrong_side pins off their edge"
  } else {
    pass "descriptor pins on the west edge, all others on the east edge"
  }
  if {[llength [lmap layer [dict keys $pin_layers] {expr {$layer in {M2 M3 M4 M5 M6} ? [continue] : $layer}}]]} {
    fail "signal pins on [dict keys $pin_layers]"
  } else {
    pass "signal pins on [lsort [dict keys $pin_layers]]"
  }

  # SUPPLY
  set open_supply 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
          incr open_supply
        }
      }
    }
  }
  if {$open_supply} {
    fail "$open_supply supply pins not on a supply net"
  } else {
    pass "every supply pin on its supply net"
  }
  set grid_layers {}
  set supply_pin_layers {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        # pdngen's DRCFILL patches around via stacks are not straps
        if {![$shape isVia] && [$shape getWireShapeType] ne "DRCFILL"} {
          dict set grid_layers [[$shape getTechLayer] getName] 1
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set supply_pin_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  if {[lsort [dict keys $grid_layers]] ne {M1 M2 M5 M6}} {
    fail "grid on [lsort [dict keys $grid_layers]], not M1 M2 M5 M6"
  } else {
    pass "grid on M1 M2 M5 M6"
  }
  if {[dict keys $supply_pin_layers] ne {M6}} {
    fail "supply pins on [dict keys $supply_pin_layers], not M6"
  } else {
    pass "supply pins on M6"
  }

  # ROUTING LAYERS
  set high 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer in {M1 M7 M8 M9} && ![$shape isVia]} {
        incr high
      }
    }
  }
  if {$high} {
    fail "$high signal wire shapes outside M2 to M6"
  } else {
    pass "no signal wire outside M2 to M6"
  }

  # SCAN CHAINS
  # Chains are traced in the netlist from scan_in to scan_out, so the check does not rest on the map file.
  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
  }

  # The clock mux instance behind a register: back through buffers, inverters and clock gates.
  proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
      if {$net eq "NULL"} { return "" }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { return [$net getName] }
      set cell [$driver getInst]
      if {[string match AO22* [[$cell getMaster] getName]]} { return [$cell getName] }
      set next NULL
      foreach iterm [$cell getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin in {A CLK}} { set next [$iterm getNet] }
      }
      set net $next
    }
    return ""
  }

  # The next chain element on a net, through buffers and inverters that repair put on it.
  proc next_element {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
      set further {}
      foreach net $nets {
        foreach bterm [$net getBTerms] {
          if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          set master [[$inst getMaster] getName]
          if {$pin eq "SI" && [string match SDFH* $master]} { return [list scan $inst] }
          if {$pin eq "D" && [string match DLL* $master]} { return [list lockup $inst] }
          if {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} { lappend further [output_net $inst] }
        }
      }
      set nets $further
    }
    return {}
  }

  set chains 0
  set lengths {}
  set seen [dict create]
  set mixed 0
  set groups [dict create]
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set roots {}
    set closed 0
    for {set step 0} {$step < 2000} {incr step} {
      if {$net eq "NULL"} break
      lassign [next_element $net] kind inst
      if {$kind eq "port"} {
        set closed [expr {$inst eq "scan_out\[$chain\]"}]
        break
      }
      if {$kind eq "scan"} {
        incr length
        dict set seen [$inst getName] $chain
        lappend roots [clock_root $inst]
      }
      set next [expr {$kind eq "" ? "NULL" : [output_net $inst]}]
      set net $next
    }
    if {!$closed} {
      fail "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\] ($length registers traced)"
    }
    if {[llength [lsort -unique $roots]] > 1} {
      incr mixed
    }
    dict lappend groups [lindex $roots 0] $chain
    lappend lengths $length
    incr chains
  }
  set registers 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr registers }
  }
  if {$chains != 13} {
    fail "$chains chains, not 13"
  } else {
    pass "13 chains"
  }
  if {[dict size $seen] != $registers} {
    fail "[dict size $seen] of $registers scan registers on a chain"
  } else {
    pass "all $registers scan registers on a chain"
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest > 800} {
    fail "longest chain $longest registers, over 800"
  }
  if {$longest == 0 || ($longest - $shortest) > 0.05 * $longest} {
    fail "chains from $shortest to $longest registers, not within 5%"
  } else {
    pass "chains from $shortest to $longest registers"
  }
  if {$mixed} {
    fail "$mixed chains cross between phase groups"
  }
  # Group A, scan_in[5:0], holds six chains and group B, scan_in[12:6], seven, so the mean chain lengths of
  # the two groups are compared.
  set group_a [lmap {root members} $groups {expr {0 in $members ? $members : [continue]}}]
  set group_b [lmap {root members} $groups {expr {12 in $members ? $members : [continue]}}]
  if {[dict size $groups] != 2 || [lindex $group_a 0] ne {0 1 2 3 4 5} || [lindex $group_b 0] ne {6 7 8 9 10 11 12}} {
    fail "chains by group clock: $groups"
  } else {
    set means {}
    set counts {}
    foreach members [list {*}$group_a {*}$group_b] {
      set count 0
      foreach chain $members { incr count [lindex $lengths $chain] }
      lappend counts $count
      lappend means [expr {double($count) / [llength $members]}]
    }
    lassign $counts first second
    lassign $means first_mean second_mean
    set imbalance [expr {abs($first_mean - $second_mean) / min($first_mean, $second_mean)}]
    if {$imbalance > 0.02} {
      fail [format "phase groups hold %d and %d registers, mean chains %.1f and %.1f, %.1f%% apart" \
        $first $second $first_mean $second_mean [expr {100 * $imbalance}]]
    } else {
      pass [format "six chains in group A and seven in group B, groups of %d and %d registers, mean chains %.1f and %.1f" \
        $first $second $first_mean $second_mean]
    }
  }
}

# CONSTRAINTS
# A name in the SDC that matches nothing, and an unconstrained endpoint, both fail.
set unmatched 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      puts "     COMMAND $args matches nothing"
      incr ::unmatched
    }
    return $found
  }]
}
set mode $::env(SIGNOFF_MODE)
if {[catch {read_constraints} message]} {
  fail "$mode constraints: $message"
}
# OpenSTA passes no clock edge through an ICG whose SE is held high, so in shift the registers behind
# clock gates would read as unclocked. Their gates are opened by their enable pins instead, for this
# session only; sign-off times them unaided.
if {$mode eq "shift"} {
  foreach gate [checked_get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set_case_analysis 0 [checked_get_pins [get_full_name $gate]/SE]
  }
}
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
if {[llength $problems]} {
  fail "$mode constraints: [join [lmap problem $problems {lindex $problem 0}] {; }]"
} else {
  pass "$mode constraints: check_setup clean"
}
if {$unmatched} {
  fail "$unmatched constraint queries match nothing"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks passed"
