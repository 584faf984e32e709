# Hold misses from an input port whose last gate also carries a setup-critical path are left by
# repair_timing, which delays only the driver of the endpoint's net. Here a buffer goes in front of the
# first gate after the port, one a pass, while that pin keeps setup slack.
proc repair_port_hold {buffer_cell passes setup_reserve {hold_margin 0}} {
  set count 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set pins [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -slack_max $hold_margin -corner fast] {
      set start [get_full_name [get_property $path startpoint]]
      if {[string first / $start] >= 0 || [llength [get_ports -quiet $start]] == 0} continue
      set points [get_property $path points]
      if {[llength $points] < 2} continue
      set load [get_property [lindex $points 1] pin]
      dict set pins [get_full_name $load] $load
    }
    if {[dict size $pins] == 0} break
    set added 0
    dict for {name pin} $pins {
      set setup_slack [get_property $pin slack_max]
      if {$setup_slack < $setup_reserve} continue
      set net [get_nets -of_objects $pin]
      insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pin \
        -buffer_name port_hold_$count -net_name port_hold_net_$count
      incr count
      incr added
    }
    puts "eco: pass $pass, [dict size $pins] port hold pins, $added buffers"
    if {$added == 0} break
  }
  return $count
}

# repair_timing takes register and port endpoints only, so the clock gating checks on the ICG enables
# are left as they come from synthesis. Each cell on a failing enable path is swapped to the next drive
# strength, or to SLVT at the largest, one step a pass.
proc stronger_cell {name} {
  if {[regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_)(R|L|SL)$} $name -> stem drive fast mid vt]} {
    foreach next {2 3 4 5 6 8} {
      if {$next <= $drive} continue
      foreach candidate [list $stem$next$fast$mid$vt $stem$next$mid$vt ${stem}${next}f$mid$vt] {
        if {[llength [get_lib_cells -quiet */$candidate]]} {
          return $candidate
        }
      }
    }
    if {$vt ne "SL"} {
      return $stem$drive$fast${mid}SL
    }
  }
  return ""
}

proc repair_gate_enables {passes} {
  set count 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set cells [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -slack_max 0 -corner slow] {
      set end [get_full_name [get_property $path endpoint]]
      if {![string match */ENA $end]} continue
      foreach point [lrange [get_property $path points] 1 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [get_cells -of_objects $pin]
        dict set cells [get_full_name $inst] $inst
      }
    }
    if {[dict size $cells] == 0} break
    set swapped 0
    dict for {name inst} $cells {
      set next [stronger_cell [get_property [get_property $inst liberty_cell] name]]
      if {$next eq ""} continue
      replace_cell $inst [lindex [get_lib_cells */$next] 0]
      incr swapped
      incr count
    }
    puts "eco: pass $pass, [dict size $cells] cells on clock gate enable paths, $swapped swapped"
    if {$swapped == 0} break
  }
  return $count
}

# Scan stitching moves each scan_out port to its chain's last register and leaves the RTL's tie-off
# behind on a net of the port's name, which a written netlist then shows as a second driver of the
# port. That dead tie and its buffers are removed.
proc remove_dead_scan_ties {} {
  set block [ord::get_db_block]
  set removed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_out* $name]} continue
    set dead [$block findNet $name]
    if {$dead eq "NULL" || $dead eq [$bterm getNet]} continue
    set nets [list $dead]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      set loads 0
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads || [llength [$net getBTerms]]} continue
      foreach inst $drivers {
        foreach iterm [$inst getITerms] {
          set input_net [$iterm getNet]
          if {[$iterm isInputSignal] && $input_net ne "NULL"} {
            $iterm disconnect
            lappend nets $input_net
          }
        }
        odb::dbInst_destroy $inst
        incr removed
      }
      odb::dbNet_destroy $net
    }
  }
  puts "eco: $removed cells of dead scan tie-offs removed"
  return $removed
}

# A written netlist declares nets and instances in one name space, and a net named like an instance
# (the clock tree's delay cells and their nets) stops a netlist reader. Such nets are renamed.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "eco: $renamed nets renamed that shared a name with an instance"
  return $renamed
}

# A clock gate sits near the root of its tree, so an enable that comes from an input port has the port's
# budget less the gate's early clock. Hold repair for the registers on the same port net puts delay on its
# buffer tree, which repair_timing cannot weigh against the gating check. The gates' first cells are given
# a buffer of their own on the port net, ahead of that tree.
proc split_gate_enable_inputs {buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set pins [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable_net [[$inst findITerm ENA] getNet]
    if {$enable_net eq "NULL"} continue
    set gate [[$enable_net getFirstOutput] getInst]
    foreach input [$gate getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set net [$input getNet]
      set depth 0
      while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set driver_inst [$driver getInst]
        if {![string match BUF* [[$driver_inst getMaster] getName]]} break
        if {[string match *_gate_enable_buffer [$driver_inst getName]]} break
        set net [[$driver_inst findITerm A] getNet]
        incr depth
      }
      set bterms [$net getBTerms]
      if {$depth == 0 || [llength $bterms] == 0} continue
      set port [[lindex $bterms 0] getName]
      dict lappend pins $port $input
    }
  }
  dict for {port inputs} $pins {
    set sum_x 0
    set sum_y 0
    foreach input $inputs {
      lassign [[$input getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $master ${port}_gate_enable_buffer]
    $buffer setLocation [expr {$sum_x / [llength $inputs]}] [expr {$sum_y / [llength $inputs]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${port}_gate_enable]
    [$buffer findITerm A] connect [[$block findBTerm $port] getNet]
    [$buffer findITerm Y] connect $branch
    foreach input $inputs {
      $input disconnect
      $input connect $branch
    }
    puts "split: [llength $inputs] clock gate enable inputs on $port get a buffer of their own"
  }
}

# Sign-off wants a buffer between every switching port and its logic. Loads other than buffers on an
# input's net get one, and so does an output that is not the only load of a buffer. With a reach (um),
# an output's buffer must also stand within it of the pin, and a new one is placed at the pin: the
# block's Liberty view lumps the wire from an output's last cell to its pin into the output arc.
proc buffer_bare_ports {buffer_cell skip {reach ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || $name in $skip} continue
    set label [string map {[ _ ] {}} $name]
    set sta_net [get_nets [$net getName]]
    if {[$bterm getIoType] eq "INPUT"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend loads $iterm
        }
      }
      if {![llength $loads]} continue
      insert_buffer -buffer_cell $buffer_cell -net $sta_net -load_pins [lmap iterm $loads {get_pins [$iterm getName]}] \
        -buffer_name ${label}_port_buffer -net_name ${label}_port
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set box [$bterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set near 1
      if {$reach ne ""} {
        set cell [[$driver getInst] getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2.0 / $dbu}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2.0 / $dbu}]
        set near [expr {abs($x - $pin_x) + abs($y - $pin_y) <= $reach}]
      }
      if {[string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1 && $near} continue
      set place [expr {$reach eq "" ? {} : [list -location [list $pin_x $pin_y]]}]
      if {[llength [$net getITerms]] == 1} {
        insert_buffer -buffer_cell $buffer_cell -net $sta_net -buffer_name ${label}_port_buffer {*}$place
      } else {
        insert_buffer -buffer_cell $buffer_cell -net $sta_net -load_pins [get_ports $name] -buffer_name ${label}_port_buffer {*}$place
      }
    }
    incr count
  }
  puts "ports: $count buffered"
  return $count
}
