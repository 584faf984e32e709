source flow/lib/common.tcl
source $flow_dir/setup.tcl

set mode $::env(SIGNOFF_MODE)
set out_dir $::env(FLOW_VIEWS_OUT)
file mkdir $out_dir

# LAYOUT WITH BOTH CORNERS
# The working SDC picks each budget's reference register from the mean clock arrival at every corner
# loaded, so both corners and the routed parasitics are in place before it is read.
read_kit
read_db [stage_db final]
set_wires
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final/$block_name.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# NETLIST
# Fill, decap and tap cells have no timing view, and other tools would read them as black boxes.
if {$mode eq "func"} {
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $physical && ![llength [get_lib_cells -quiet */$master]]} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $out_dir/$block_name.v
  puts "views: $out_dir/$block_name.v without [llength $physical] physical cell types"
}

# RESOLVED CONSTRAINTS
set sdc $out_dir/${block_name}_$mode.sdc
write_sdc -no_timestamp $sdc

# The kit's library names carry the corner (SS or FF), and write_sdc repeats each cell constraint for
# both. They are written once against any library, so the SDC serves either corner on its own.
set file [open $sdc]
set lines [split [read $file] "\n"]
close $file
set kept {}
set seen {}
foreach line $lines {
  regsub {get_lib_cells \{asap7sc7p5t_[A-Z]+_[A-Z]+_[A-Z]+_nldm_[0-9]+/} $line "get_lib_cells \{*/" line
  if {[string match "*get_lib_cells*" $line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  lappend kept $line
}

# SCAN PORTS AGAINST THE EDGE AT THE PIN
# The top alone holds no register on scan_clk_p1 to p3, so its session counts those scan port budgets
# from the clock edge at the pin, and read with the partitions' views the chain heads then missed hold
# by up to 808.8 ps at SS (run handoff_views). Each scan port's delays are written instead from flat
# timing's windows at the pin (scripts/flat_timing.tcl), the latest start and the earliest end over the
# corners, so that one file serves both corners as the tester's one timing does.
if {$mode eq "shift" && [info exists partition]} {
  if {![info exists ::env(FLOW_SCAN_WINDOWS)]} {
    error "views: the top's shift SDC needs flat timing's scan windows (FLOW_SCAN_WINDOWS)"
  }
  set windows {}
  set corners {}
  foreach table $::env(FLOW_SCAN_WINDOWS) {
    set file [open $table]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      if {![regexp {^(scan_clk_p[0-3]) (SS|FF) (input|output) (min|max) (-?[0-9.]+) } $line -> clock corner direction side value]} {
        close $file
        error "views: $table: unread line '$line'"
      }
      dict set windows $clock $direction $side $corner $value
      dict set corners $corner 1
    }
    close $file
  }
  set corners [lsort [dict keys $corners]]
  if {$corners ne {FF SS}} {
    error "views: scan windows for the corners {$corners}, not SS and FF, in $::env(FLOW_SCAN_WINDOWS)"
  }

  # window CLOCK DIRECTION SIDE [CORNER]: the latest minimum or the earliest maximum over the corners,
  # rounded inward to 0.1 ps
  proc window {clock direction side {corner {}}} {
    global windows corners
    set values {}
    foreach name [expr {$corner eq "" ? $corners : $corner}] {
      if {![dict exists $windows $clock $direction $side $name]} {
        error "views: no $direction $side window of $clock at $name"
      }
      lappend values [dict get $windows $clock $direction $side $name]
    }
    if {$side eq "min"} {
      expr {ceil(10 * [tcl::mathfunc::max {*}$values]) / 10}
    } else {
      expr {floor(10 * [tcl::mathfunc::min {*}$values]) / 10}
    }
  }

  set rewritten {}
  set scan_lines 0
  set delay_line {^set_(input|output)_delay \S+ -clock \[get_clocks \{(scan_clk_p[0-3])\}\] -(min|max) -add_delay (?:-reference_pin \[get_pins \{[^\}]+\}\] )?(\[get_ports \{scan_(?:in|out)\[[0-9]+\]\}\])$}
  set kept [lmap line $kept {
    if {[regexp {^set_(input|output)_delay .*get_ports \{scan_(in|out)\[} $line]} {
      incr scan_lines
      if {![regexp $delay_line $line -> direction clock side ports]} {
        error "views: scan port delay in an unexpected form: $line"
      }
      set value [window $clock $direction $side]
      dict incr rewritten $ports
      format "set_%s_delay %.1f -clock \[get_clocks {%s}\] -%s -add_delay %s" $direction $value $clock $side $ports
    } else {
      set line
    }
  }]
  set port_count [llength [get_ports {scan_in[*] scan_out[*]}]]
  if {[dict size $rewritten] != $port_count || $scan_lines != 2 * $port_count} {
    error "views: $scan_lines scan port delays on [dict size $rewritten] of $port_count scan ports, not a minimum and a maximum on each"
  }
  puts "views: $scan_lines scan port delays written against the edge at the pin"

  # The tester's timing at the pins, in ps after the phase clock's edge there: when scan_in may change,
  # and when scan_out is valid after the edge that launched it.
  set timing $out_dir/$block_name.scan_windows.txt
  set file [open $timing w]
  puts $file [format "%-12s %-7s %21s %21s" clock corner "scan_in changes" "scan_out valid"]
  foreach clock {scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3} {
    set period [get_property [get_clocks $clock] period]
    foreach corner {SS FF {}} {
      set change_from [window $clock input min $corner]
      set change_to [window $clock input max $corner]
      set valid_from [expr {$period - [window $clock output max $corner]}]
      set valid_to [expr {$period - [window $clock output min $corner]}]
      puts $file [format "%-12s %-7s %9.1f to %9.1f %9.1f to %9.1f" $clock [expr {$corner eq "" ? "both" : $corner}] \
        $change_from $change_to $valid_from $valid_to]
    }
  }
  close $file
  puts "views: $timing"
}

set file [open $sdc w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "views: $sdc"
