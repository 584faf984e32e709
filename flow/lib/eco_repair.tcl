# Hold misses from an input port whose last gate also carries a setup-critical path are left by
# repair_timing, which delays only the driver of the endpoint's net. Here a buffer goes in front of the
# first gate after the port, one a pass, while that pin keeps setup slack.
proc repair_port_hold {buffer_cell passes setup_reserve} {
  set count 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set pins [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -slack_max 0 -corner fast] {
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
