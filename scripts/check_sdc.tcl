set tag $::env(SDC_CORNER)
set design $::env(SDC_DESIGN)
set sdc $::env(SDC_FILE)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL check_sdc: $message"
  incr failures
}

# KIT AND VIEWS OF ONE CORNER
# The kit's own warnings on reading its Liberty (timing groups on output pins) come before the capture.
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
foreach view [split [string trim $::env(SDC_VIEWS)]] {
  read_liberty $view
}

# NETLIST AND CONSTRAINTS
# Every message from here on is captured, and any warning or error fails the check: a constraint that
# matches nothing is a warning in OpenSTA.
sta::redirect_string_begin
set status [catch {
  read_verilog $::env(SDC_NETLIST)
  link_design $design
  read_sdc $sdc
} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
  fail "[file tail $sdc]: $message"
}
foreach line [split $messages "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "[file tail $sdc]: $line"
  }
}
if {!$failures} {
  report_clock_properties
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# TIMING WITH PARASITICS
# With SDC_SPEF the level is timed as an integrator would time it, with its parasitics and the views,
# and every endpoint that misses setup or hold fails, named with the start of its worst path.
if {!$failures && [info exists ::env(SDC_SPEF)] && $::env(SDC_SPEF) ne ""} {
  sta::redirect_string_begin
  set status [catch {read_spef $::env(SDC_SPEF)} message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$status} {
    fail "[file tail $::env(SDC_SPEF)]: $message"
  }
  foreach line [split $messages "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      fail "[file tail $::env(SDC_SPEF)]: $line"
    }
  }
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    set misses [lsort -real -index 0 [lmap end $ends {
      list [sta::time_sta_ui [$end slack]] [get_full_name [lindex [[$end path] pins] end]] [get_full_name [$end pin]]
    }]]
    foreach miss $misses {
      lassign $miss slack start end
      if {$slack < 0} {
        fail [format "%s %s %s: %s to %s, slack %.1f ps" [file tail $sdc] $tag $check $start $end $slack]
      }
    }
    puts [format "check_sdc %s %s %s: worst slack %.1f ps with %s" [file tail $sdc] $tag $check \
      [sta::time_sta_ui [sta::worst_slack_cmd $side]] [file tail $::env(SDC_SPEF)]]
  }
  report_checks -path_delay min -group_path_count 5 -digits 1
  report_checks -path_delay max -group_path_count 5 -digits 1
}

if {$failures} {
  puts "check_sdc $design [file tail $sdc] $tag: $failures failures"
  exit 1
}
if {[info exists ::env(SDC_SPEF)] && $::env(SDC_SPEF) ne ""} {
  puts "check_sdc $design [file tail $sdc] $tag: read with no warning, timed clean with [file tail $::env(SDC_SPEF)]"
} else {
  puts "check_sdc $design [file tail $sdc] $tag: read with no warning"
}
