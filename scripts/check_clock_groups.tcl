set ::env(FLOW_BUILD) [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/$::env(FLOW_BLOCK)"}]
set ::env(FLOW_THREADS) [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 1}]
source flow/lib/common.tcl
source $flow_dir/setup.tcl
source flow/lib/clock_balance.tcl

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set budget $::env(GROUP_BUDGET_PS)
foreach variable {TARGET_DB TARGET_SPEF} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL clock_groups $mode: $variable is not set or names no readable file"
    exit 1
  }
}

# DESIGN
read_kit
read_db $::env(TARGET_DB)
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TARGET_SPEF)
}
set_propagated_clock [all_clocks]

# GROUP MEDIANS
# Late arrivals come from the slow corner and early ones from the fast corner.
set latencies [group_latencies]
if {[dict size $latencies] != 2} {
  puts "FAIL clock_groups $mode: [dict size $latencies] group muxes found, not 2"
  exit 1
}
set failed 0
foreach index {0 1} corner {SS FF} {
  set values {}
  dict for {group figures} $latencies {
    set value [lindex $figures $index]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      puts "FAIL clock_groups $mode $corner: $group has no clock arrival ($value)"
      exit 1
    }
    lappend values $value
    puts [format "%s %s %s median %.1f ps over %d registers" $mode $corner $group $value [lindex $figures 2]]
  }
  set gap [expr {abs([lindex $values 0] - [lindex $values 1])}]
  if {$gap > $budget} {
    puts [format "FAIL clock_groups %s %s: group medians %.1f ps apart, over %.1f ps" $mode $corner $gap $budget]
    set failed 1
  } else {
    puts [format "ok   clock_groups %s %s: group medians %.1f ps apart, within %.1f ps" $mode $corner $gap $budget]
  }
}
exit $failed
