set mode $::env(LIBERTY_MODE)
set corner $::env(LIBERTY_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set out $::env(LIBERTY_OUT)
file mkdir $out
set failures 0

# Port slacks must agree within 10 ps, the hold uncertainty that every mode carries at the boundary. A
# right view still differs by a few ps where it lumps a long port wire into its output capacitance
# (6.5 ps at most on run mbd_part_tracks), and a view of the wrong database or corner by tens to
# hundreds.
set tolerance 10

proc fail {message} {
  global failures
  puts "FAIL check_liberty: $message"
  incr failures
}

proc finish {} {
  global failures mode tag
  if {$failures} {
    puts "check_liberty $mode $tag: $failures failures"
    exit 1
  }
  puts "check_liberty $mode $tag: all ports within tolerance"
  exit 0
}

# INPUTS
foreach name {LIBERTY_VIEW LIBERTY_NETLIST LIBERTY_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name is not set or names no readable file"
  }
}
if {$failures} {
  finish
}
puts "view    $::env(LIBERTY_VIEW)"
puts "netlist $::env(LIBERTY_NETLIST)"
puts "SPEF    $::env(LIBERTY_SPEF)"

# KIT, ONE CORNER
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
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

# VIEW UNDER ANOTHER NAME
# The view's cell is renamed, so that a wrapper with the same ports links to it and not to the netlist's
# module once the design is linked again with that wrapper as its top.
set file [open $::env(LIBERTY_VIEW)]
set text [read $file]
close $file
if {[regsub {cell \("mbd_part"\)} $text {cell ("mbd_part_view")} text] != 1} {
  fail "[file tail $::env(LIBERTY_VIEW)] holds no cell mbd_part"
  finish
}
set view_copy $out/mbd_part_view_${mode}_$tag.lib
set file [open $view_copy w]
puts -nonewline $file $text
close $file
read_liberty $view_copy
set view_cell [lindex [get_lib_cells */mbd_part_view] 0]

# Inputs with a combinational arc to an output
set combinational_inputs {}
foreach arc_set [$view_cell timing_arc_sets] {
  if {[$arc_set role] eq "combinational"} {
    lappend combinational_inputs [get_name [$arc_set from]]
  }
}

# constrain: the clocks and case analysis of the mode, as the working constraints set them. Every
# other port is timed against the clock edge at the port itself (no input or output delay, no driver),
# so the netlist and the view give the same slack wherever the view is right. write_timing_model writes
# nominal delays and leaves the session's OCV derate out (the hold check of cfg_addr[0] reads 384.2 ps in
# the SS view, the netlist's figure without derate), so neither side is derated.
proc constrain {mode} {
  switch $mode {
    func {
      create_clock -name core_clk -period 941 [get_ports clk]
      set_case_analysis 0 [get_ports {test_mode scan_en scan_clk_a scan_clk_b}]
    }
    shift {
      create_clock -name scan_clk_a -period 5000 -waveform {0 2500} [get_ports scan_clk_a]
      create_clock -name scan_clk_b -period 5000 -waveform {2500 5000} [get_ports scan_clk_b]
      set_case_analysis 1 [get_ports {test_mode scan_en}]
      set_case_analysis 0 [get_ports clk]
      set_disable_timing -from CLK -to D [get_lib_cells -quiet */SDFH*]
      set_disable_timing -from CLK -to ENA [get_lib_cells -quiet */ICG*]
    }
    capture {
      create_clock -name capture_clk -period 5000 -waveform {0 2500} [get_ports {scan_clk_a scan_clk_b}]
      set_case_analysis 1 [get_ports test_mode]
      set_case_analysis 0 [get_ports {scan_en clk}]
    }
  }
  set_propagated_clock [all_clocks]
  set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] \
    {^(clk|scan_clk_a|scan_clk_b|test_mode|scan_en)$}]
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay [get_ports $data_inputs]
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
  }
  set_load 4 [all_outputs]
}

# early_register_slack: the worst hold slack from an input to anything but an output port, so that an
# input's own hold check is judged where it also has a combinational arc
proc early_register_slack {port transition} {
  set worst none
  foreach path_end [find_timing_paths -${transition}_from [get_ports $port] -path_delay min \
      -group_path_count 20 -endpoint_path_count 1] {
    if {[[[$path_end path] pin] is_top_level_port]} {
      continue
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne "none"} {
    set worst [format %.1f $worst]
  }
  return $worst
}

# port_slacks: {port {check picoseconds}} for every port, "none" where no path reaches it. OpenSTA
# gives an input that drives nothing a slack of 0, so a port without a timing edge counts as none. The
# early side of an input with a combinational arc counts only its paths into the block.
proc port_slacks {} {
  set slacks {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set edges 0
    foreach vertex [[sta::find_pin $name] vertices] {
      foreach direction {out_edge_iterator in_edge_iterator} {
        set iterator [$vertex $direction]
        if {[$iterator has_next]} {
          set edges 1
        }
        $iterator finish
      }
    }
    foreach check {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set value [get_property $port $check]
      if {$name in $::combinational_inputs && [regexp {^slack_min_(rise|fall)$} $check -> transition]} {
        set value [early_register_slack $name $transition]
      }
      if {!$edges || ![string is double -strict $value] || abs($value) > 1e6} {
        set value none
      } else {
        set value [format %.1f $value]
      }
      dict set slacks $name $check $value
    }
  }
  return $slacks
}

# NETLIST
read_verilog $::env(LIBERTY_NETLIST)
link_design mbd_part
read_spef $::env(LIBERTY_SPEF)
constrain $mode
set netlist_slacks [port_slacks]

# VIEW
set declarations {}
set names {}
set connections {}
set ports [$view_cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set name [$port name]
  set range ""
  if {[$port is_bus]} {
    regexp {(\[[0-9]+:[0-9]+\])$} [$port bus_name] -> range
  }
  lappend declarations "  [get_property $port direction] $range $name;"
  lappend names $name
  lappend connections ".$name\($name\)"
}
$ports finish
set wrapper $out/liberty_view_${mode}_$tag.v
set file [open $wrapper w]
puts $file "module liberty_view ([join $names {, }]);"
puts $file [join $declarations "\n"]
puts $file "  mbd_part_view u_view ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design liberty_view
constrain $mode
set view_slacks [port_slacks]

# COMPARISON
# The view carries one delay for each arc to an output, the late one, so the top reads an early arrival
# there as late as the latest. The early side of every output is therefore listed and not judged here,
# and flat timing judges hold across the boundary. Clock ports and the supply pins, which the view lists
# as inputs, are left out as well.
set left_out {clk scan_clk_a scan_clk_b VDD VSS}
set compared 0
set worst 0.0
set worst_item none
set table [open $out/ports_${mode}_$tag.txt w]
puts $table "#port\tcheck\tnetlist_ps\tview_ps\tdifference_ps"
foreach port [lsort -dictionary [dict keys $netlist_slacks]] {
  if {![dict exists $view_slacks $port]} {
    fail "$mode $tag $port: not a port of the view"
    continue
  }
  if {$port in $left_out} {
    continue
  }
  set output [expr {[get_property [get_ports $port] direction] eq "output"}]
  dict for {check netlist} [dict get $netlist_slacks $port] {
    set view [dict get $view_slacks $port $check]
    if {$netlist eq "none" && $view eq "none"} {
      continue
    }
    if {$netlist eq "none" || $view eq "none"} {
      puts $table "$port\t$check\t$netlist\t$view\tmissing"
      fail "$mode $tag $port $check: netlist $netlist ps, view $view ps"
      continue
    }
    set difference [format %.1f [expr {$view - $netlist}]]
    if {$output && [string match slack_min_* $check]} {
      puts $table "$port\t$check\t$netlist\t$view\t$difference\tnot judged"
      continue
    }
    puts $table "$port\t$check\t$netlist\t$view\t$difference"
    incr compared
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_item "$port $check"
    }
    if {abs($difference) > $tolerance} {
      fail "$mode $tag $port $check: netlist $netlist ps, view $view ps, $difference ps apart"
    }
  }
}
foreach port [dict keys $view_slacks] {
  if {![dict exists $netlist_slacks $port] && $port ni $left_out} {
    fail "$mode $tag $port: a port of the view only"
  }
}
close $table
if {!$compared} {
  fail "$mode $tag: no port slack on either side"
}
puts "check_liberty $mode $tag: $compared port slacks compared, largest difference $worst ps at $worst_item (tolerance $tolerance ps)"
finish
