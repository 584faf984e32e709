set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set out $::env(FLAT_OUT)
file mkdir $out
set failures 0

# Every result line starts with its check: flat_timing or shift_skew.
proc fail {check message} {
  global failures
  puts "FAIL $check: $message"
  incr failures
}

proc pass {check message} {
  puts "ok   $check: $message"
}

proc finish {} {
  global failures mode tag
  if {$failures} {
    puts "flat_timing $mode $tag: $failures failures"
    exit 1
  }
  puts "flat_timing $mode $tag: all checks passed"
  exit 0
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# INPUTS
foreach name {FLAT_TOP_NETLIST FLAT_PART_NETLIST FLAT_TOP_SPEF FLAT_PART_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail flat_timing "$name is not set or names no readable file"
  }
}
if {$failures} {
  finish
}
puts "top netlist       $::env(FLAT_TOP_NETLIST)"
puts "partition netlist $::env(FLAT_PART_NETLIST)"
puts "top SPEF          $::env(FLAT_TOP_SPEF)"
puts "partition SPEF    $::env(FLAT_PART_SPEF)"

# LIBRARIES, ONE CORNER
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# NETLISTS AND PARASITICS
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mbd_top

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == mbd_part" *] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
  fail flat_timing "[llength $partitions] instances of mbd_part in mbd_top, not 8"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PART_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
set constraints [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "flow/sdc/mbd_top.sdc"}]
puts "constraints       $constraints"
if {[catch {read_sdc $constraints} message]} {
  fail flat_timing "$mode $tag constraints: $message"
  finish
}
set_propagated_clock [all_clocks]

# OCV
# The 5% is set again so that the session does not depend on the constraints for it. The SRAMs have
# typical views only and get 10%, as in the partition's constraints, which the top's cannot name.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# SCAN CLOCK SELECTS
# OpenSTA's clock network ignores case analysis inside an AO22, so the arc of each partition's scan
# clock select that scan_en closes is disabled here, as in the partition's own constraints.
set selects [get_cells -quiet u_part*/u_scan_clock_mux_b.u_and_or]
if {$mode ne "func" && [llength $selects] != 8} {
  fail flat_timing "$mode $tag: [llength $selects] scan clock selects found in the partitions, not 8"
}
if {$mode eq "shift"} {
  set_disable_timing -from A1 -to Y $selects
} elseif {$mode eq "capture"} {
  set_disable_timing -from B1 -to Y $selects
}

# SHIFT CLOCK GATES
# OpenSTA passes no clock edge through an ICG whose SE is held high, so in shift mode every register
# behind a clock gate would be untimed. Their gates are opened by the enable pin in this session instead.
if {$mode eq "shift"} {
  foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
    set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
  }
}

# clocks_at PIN SIDE: the clocks whose edges reach a register's clock pin, as the search timed them
proc clocks_at {pin side} {
  set clocks {}
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
      if {[regexp {(\S+) [v^] \(clock prop\)} [[$paths next] tag] -> clock]} {
        dict set clocks $clock 1
      }
    }
    $paths finish
  }
  return [dict keys $clocks]
}

# Unconstrained endpoints would pass unseen, so they fail here. OpenSTA's own count of registers with
# several clocks ignores that the tester's mux at the top is held by scan_en, and counts every strip
# register in shift mode, so that count is taken from the clocks the search propagated instead.
set problems [sta::check_timing_cmd 1 1 0 1 1 1 1]
sta::worst_slack_cmd max
set several 0
foreach pin [all_registers -clock_pins] {
  if {[llength [clocks_at $pin max]] > 1} {
    incr several
  }
}
if {$several} {
  lappend problems [list "$several register clock pins reached by several clocks"]
}
if {[llength $problems]} {
  fail flat_timing "$mode $tag constraints: [join [lmap problem $problems {lindex $problem 0}] {; }]"
} else {
  pass flat_timing "$mode $tag constraints: check_setup clean"
}

# WHOLE DESIGN
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/hold.txt
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set failing [sta::endpoint_violation_count $side]
  set line [format "%s %s %s: WNS %s ps, TNS %s ps, %d failing endpoints" $mode $tag $check [ps $worst] [ps $total] $failing]
  if {$worst < 0 || $failing} {
    fail flat_timing $line
  } else {
    pass flat_timing $line
  }
}

# worst PATH_DELAY ARGS...: the worst slack in seconds of the paths that the arguments select and the
# number of their failing endpoints, or {} {} when there is no such path. Counting is stopped at 100
# endpoints, since enumerating paths through a boundary is slow.
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {{} {}}
  }
  set slack [[lindex $ends 0] slack]
  set failing 0
  if {$slack < 0} {
    set endpoints {}
    foreach end [find_timing_paths -path_delay $side {*}$args -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
      dict set endpoints [get_full_name [[$end vertex] pin]] 1
    }
    set failing [dict size $endpoints]
    if {$failing >= 100} {
      set failing "100 or more"
    }
  }
  return [list $slack $failing]
}

# result CHECK LABEL SLACK FAILING: one line for a group of paths
proc result {check label slack failing} {
  if {$slack eq ""} {
    pass $check "$label: no path"
  } elseif {$slack < 0} {
    fail $check "$label: worst [ps $slack] ps, $failing failing endpoints"
  } else {
    pass $check "$label: worst [ps $slack] ps"
  }
}

# PARTITION BOUNDARIES
foreach partition $partitions {
  set inward [get_pins -filter "direction == input" $partition/*]
  set outward [get_pins -filter "direction == output" $partition/*]
  foreach {check side} {setup max hold min} {
    foreach {way pins} [list into $inward out_of $outward] {
      lassign [worst $side -through $pins] slack failing
      result flat_timing "$mode $tag $check [string map {_ " "} $way] $partition" $slack $failing
    }
  }
}

# PHASE PAIRS
if {$mode eq "shift"} {
  foreach launch {0 1 2 3} {
    foreach capture {0 1 2 3} {
      set from [get_clocks scan_clk_p$launch]
      set to [get_clocks scan_clk_p$capture]
      lassign [worst min -from $from -to $to] slack failing
      result flat_timing "$mode $tag hold scan_clk_p$launch to scan_clk_p$capture" $slack $failing
    }
  }
}

# SCAN WINDOWS AT THE PINS
# The scan port budgets count from the clock arrival at a reference register, which here may sit in a
# partition. The top's hand-off SDC, timed with the partitions' views, has no such register on phases
# 1 to 3, so the same budgets are written out against the phase clock's edge at the pin: an input's
# reference latency plus its delay, and an output's delay less its reference latency. Every port of one
# phase must give the same figure, or the budgets did not share a reference.
if {$mode eq "shift"} {
  # port_budget PORT SIDE: clock, delay against the edge at the pin, reference latency and slack of the
  # port's worst path, read from its report
  proc port_budget {port side} {
    set input [expr {[get_property $port direction] eq "input"}]
    sta::redirect_string_begin
    if {$input} {
      report_checks -from $port -path_delay $side -format full -digits 3
    } else {
      report_checks -to $port -path_delay $side -format full -digits 3
    }
    set text [sta::redirect_string_end]
    set clock {}
    set latencies {}
    set delay {}
    set slack {}
    set number {(-?[0-9]+\.[0-9]+)}
    foreach line [split $text "\n"] {
      regexp {^(?:Startpoint|Endpoint): \S+ \((?:input|output) port clocked by (\S+)\)} $line -> clock
      if {[regexp "^\\s*$number\\s+$number\\s+clock network delay" $line -> latency]} {
        lappend latencies $latency
      }
      regexp "^\\s*$number\\s+$number\\s+(?:\[v^\]\\s+)?(?:input|output) external delay" $line -> delay
      regexp "^\\s*$number\\s+slack" $line -> slack
    }
    if {$clock eq "" || $delay eq "" || $slack eq "" || [llength $latencies] != 2} {
      return {}
    }
    # The report gives an output delay with its sign turned, as it takes it from the required time.
    if {$input} {
      set latency [lindex $latencies 0]
      set at_pin [expr {$latency + $delay}]
    } else {
      set latency [lindex $latencies 1]
      set at_pin [expr {-$delay - $latency}]
    }
    return [list $clock $at_pin $latency $slack]
  }

  set windows {}
  foreach port [concat [get_ports {scan_in[*]}] [get_ports {scan_out[*]}]] {
    set direction [get_property $port direction]
    foreach side {min max} {
      set budget [port_budget $port $side]
      if {![llength $budget]} {
        fail scan_window "$mode $tag: no $side path at [get_full_name $port], or its report was not read"
        continue
      }
      lassign $budget clock at_pin latency slack
      dict lappend windows [list $clock $direction $side] [list $at_pin $latency $slack [get_full_name $port]]
    }
  }

  set window_file [open $out/scan_windows.txt w]
  puts $window_file "# clock corner direction side delay_at_pin_ps reference_latency_ps ports worst_slack_ps worst_port"
  foreach clock {scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3} {
    foreach direction {input output} {
      foreach side {min max} {
        set key [list $clock $direction $side]
        if {![dict exists $windows $key]} {
          fail scan_window "$mode $tag: no $side path from a scan port $direction on $clock"
          continue
        }
        set ports [lsort -real -index 2 [dict get $windows $key]]
        set values [lsort -real [lmap entry $ports {lindex $entry 0}]]
        lassign [lindex $ports 0] at_pin latency slack worst_port
        if {[lindex $values end] - [lindex $values 0] > 0.01} {
          fail scan_window "$mode $tag $clock $direction $side: delays at the pin from [lindex $values 0] to [lindex $values end] ps, not one reference"
        }
        puts $window_file [format "%s %s %s %s %.3f %.3f %d %.3f %s" $clock $tag $direction $side $at_pin $latency \
          [llength $ports] $slack $worst_port]
      }
    }
    if {[dict exists $windows [list $clock input min]] && [dict exists $windows [list $clock input max]]} {
      set earliest [lindex [dict get $windows [list $clock input min]] 0 0]
      set latest [lindex [dict get $windows [list $clock input max]] 0 0]
      pass scan_window [format "%s %s: scan_in may change %.1f to %.1f ps after the edge at the pin" $clock $tag $earliest $latest]
    }
  }
  close $window_file
}

# SHIFT SKEW
# The spread of each phase's rising-edge arrival over the clock pins of every register it reaches, top
# and partitions alike. It is measured without the OCV derates, which the slack above already carries.
if {$mode eq "shift"} {
  unset_timing_derate
  sta::worst_slack_cmd max
  set skew_file [open $out/skew.txt w]
  foreach phase {0 1 2 3} {
    set clock [get_clocks scan_clk_p$phase]
    set edge_time [$clock time rise]
    set earliest {}
    set latest {}
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [[[$pin instance] cell] name]
      if {[string match ICG* $cell] || [string match fake* $cell]} {
        continue
      }
      # The rising source edge, whether it arrives at the pin as a rise or through an inversion as a fall
      set vertex [lindex [$pin vertices] 0]
      set arrival {}
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp "scan_clk_p$phase \\^ \\(clock prop\\)" [$path tag]]} {
            set arrival [expr {[$path arrival] - $edge_time}]
          }
        }
        $paths finish
      }
      if {$arrival eq ""} {
        continue
      }
      incr count
      puts $skew_file "scan_clk_p$phase [ps $arrival] [get_full_name $pin]"
      if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
      }
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
      }
    }
    if {!$count} {
      fail shift_skew "scan_clk_p$phase $tag: the phase reaches no register clock pin"
      continue
    }
    set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set line [format "scan_clk_p%d %s: %d clock pins, arrival %s to %s ps, spread %s ps (earliest %s, latest %s)" \
      $phase $tag $count [ps [lindex $earliest 0]] [ps [lindex $latest 0]] [ps $spread] \
      [lindex $earliest 1] [lindex $latest 1]]
    # The specification's limit on skew within a shift phase is 100 ps.
    if {$spread > 100e-12} {
      fail shift_skew $line
    } else {
      pass shift_skew $line
    }
  }
  close $skew_file
}

finish
