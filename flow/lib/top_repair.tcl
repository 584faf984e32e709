source flow/lib/common.tcl
source $flow_dir/setup.tcl
source $flow_dir/clock.tcl
source flow/lib/top_clock.tcl

# SPINE REPEATERS
# Nets that run along the spine into the region registers and their logic (time copies, record
# buffers, reset copies) get repeaters at a fixed pitch along the line from their driver, in place of
# the estimate's buffers. The estimate spreads each wire's coupling along it, while the sign-off
# extraction puts it at the far end of each straight piece, so a 145 um piece read 0.19 ns here and
# 0.35 ns at sign-off (run mbd_top_telemetry_buffer).
proc is_plain_buffer {inst} {
  set output [$inst findITerm Y]
  expr {[string match BUF* [[$inst getMaster] getName]] && ![string match hold* [$inst getName]] &&
    [$inst getGroup] eq "NULL" && $output ne "NULL" && [$output getNet] ne "NULL" &&
    [llength [[$output getNet] getBTerms]] == 0}
}

# Loads below a net through plain buffers, which are collected for removal.
proc trunk_loads {net buffers_name} {
  upvar $buffers_name buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_plain_buffer $inst]} {
      lappend buffers $inst
      lappend loads {*}[trunk_loads [[$inst findITerm Y] getNet] buffers]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# A pin's place: a cell's centre, or the pin itself on a partition.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spine_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc place_spine_repeaters {cell pitch_um} {
  set block [ord::get_db_block]
  set pitch [expr {round($pitch_um * [$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $cell]

  # trunks: a driver and its loads in the spine regions or the time path beyond one pitch
  set trunks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [is_plain_buffer [$driver getInst]]} continue
    set buffers {}
    set origin [pin_point $driver]
    set far {}
    foreach load [trunk_loads $net buffers] {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] in {SI SE}} continue
      if {[$inst getGroup] eq "NULL" && ![string match u_tod.* [$inst getName]]} continue
      if {[spine_distance $origin [pin_point $load]] > $pitch} {
        lappend far $load
      }
    }
    if {[llength $far] && [sta::pin_sim_logic_value [get_pins [$driver getName]]] ni {0 1}} {
      lappend trunks [list $net $driver $far $buffers]
    }
  }

  set count 0
  set removed 0
  foreach trunk $trunks {
    lassign $trunk net driver far buffers
    set origin [pin_point $driver]
    foreach load $far {
      $load disconnect
      $load connect $net
    }

    # buffers left without loads
    set again 1
    while {$again} {
      set again 0
      foreach buffer $buffers {
        set output [[$buffer findITerm Y] getNet]
        if {[llength [$output getITerms]] > 1} continue
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        set buffers [lsearch -all -inline -not -exact $buffers $buffer]
        incr removed
        set again 1
        break
      }
    }

    # one chain north and one south of the driver
    foreach side {1 -1} {
      set pending [lmap load $far {
        expr {([lindex [pin_point $load] 1] - [lindex $origin 1]) * $side >= 0 ? $load : [continue]}}]
      set drive $net
      set point $origin
      while {1} {
        set beyond {}
        set farthest 0
        foreach load $pending {
          set reach [spine_distance $point [pin_point $load]]
          if {$reach > $pitch} {
            lappend beyond $load
            if {$reach > $farthest} {
              set farthest $reach
              set target [pin_point $load]
            }
          }
        }
        if {![llength $beyond]} break
        set step [expr {double($pitch) / $farthest}]
        set point [list [expr {round([lindex $point 0] + $step * ([lindex $target 0] - [lindex $point 0]))}] \
          [expr {round([lindex $point 1] + $step * ([lindex $target 1] - [lindex $point 1]))}]]
        set repeater [odb::dbInst_create $block $master spine_repeater_$count]
        set output [odb::dbNet_create $block spine_repeater_net_$count]
        [$repeater findITerm A] connect $drive
        [$repeater findITerm Y] connect $output
        foreach load $beyond {
          $load disconnect
          $load connect $output
        }
        $repeater setLocation {*}$point
        $repeater setPlacementStatus PLACED
        set drive $output
        set pending $beyond
        incr count
      }
    }
  }
  puts [format "spine repeaters: %d trunks, %d repeaters at %.1f um, %d buffers removed" \
    [llength $trunks] $count $pitch_um $removed]
}

# CLOCK TRUNK SPACING
# The trunks of the top's trees run 90 to 180 um along the spine beside its signal wires, and what lies
# next to them decides their delay more than their length: on trial closure_port_buffers the routed
# 90 um segments of the phase trees read 0 to 18 fF of coupling on about 17 fF to ground, and phase 0
# reached its four partition pins 72.3 ps apart at SS where the tree had been balanced within 0.2 ps on
# the placement estimate (16.5 ps on run closure_clean, whose router had put other neighbours there).
# The swaps of Vt that the ECO makes against such a spread do not scale alike to FF, where phase 0 then
# spread 117.9 ps through the hierarchy. Every net of the clock networks (forward from
# clock_ports through combinational cells) whose pins span at least
# trunk_rule_length um gets a rule of twice the minimum spacing on every layer, so that the router
# keeps the next track on each side free and the coupling falls to a fraction of what it was. Nets
# that the tree builder gave its own rule (CTS_NDR_*, the same spacing) keep it.
proc clock_network_nets {ports} {
  set block [ord::get_db_block]
  set seen [dict create]
  set pending {}
  foreach port $ports {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set nets {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}
proc assign_trunk_spacing {ports length_um} {
  set block [ord::get_db_block]
  create_ndr -name clock_trunk -spacing {*2}
  set rule [$block findNonDefaultRule clock_trunk]
  set count 0
  set kept 0
  foreach net [clock_network_nets $ports] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      incr kept
      continue
    }
    set box [$net getTermBBox]
    set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double([$block getDbUnitsPerMicron])}]
    if {$span >= $length_um} {
      $net setNonDefaultRule $rule
      incr count
    }
  }
  if {!$count} {
    error "clock trunks: no clock net spans $length_um um"
  }
  puts "clock trunks: $count clock nets of at least $length_um um take twice the minimum spacing, $kept keep the tree builder's rule"
}

# One session a mode, in the order shift, capture, func: the test modes repair hold alone, since their
# setup has most of the 5 ns cycle to spare, and the functional mode comes last with setup, then hold.
set mode $::env(SIGNOFF_MODE)
set previous [dict get {shift trees_capture capture hold_shift func hold_capture} $mode]
open_clock_db $build_dir/cts/$previous.odb
set_dont_use_cells
estimate_parasitics -placement

# REPAIR
if {$mode eq "func"} {
  place_spine_repeaters $spine_repeater $spine_repeater_pitch
  estimate_parasitics -placement
  # Routed spine nets came out longer than their placement estimate, and 188 pins passed the slew
  # limit at SS after routing (tod pair copies and record wires), so the estimate gets a margin.
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  # The repair leaves alone a net that case analysis holds constant, and test_mode and scan_en are
  # constant in every mode, while sign-off judges their slew all the same: an INVx2 of the test mode
  # drove the reset bypass gate at the rst_n pin across 290 um of spine at 0.61 ns (run release_1_0).
  # Those nets are repaired with the two ports free, and the constraints are read again.
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_skew > $build_dir/cts/skew_$mode.txt
if {$mode eq "func"} {
  assign_trunk_spacing $clock_ports $trunk_rule_length
  report_stage cts
  save_stage cts
} else {
  report_worst_slack -min > $build_dir/cts/hold_$mode.txt
  if {$mode eq "shift"} {
    report_phase_skew $build_dir/cts/phase_skew.txt
  }
  write_db $build_dir/cts/hold_$mode.odb
}
