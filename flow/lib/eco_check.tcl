source flow/lib/common.tcl
source $flow_dir/setup.tcl
source flow/lib/eco_edits.tcl

# CHECK OF ONE MODE AT ONE CORNER
# The rerouted database on its own extraction, timed as the repair sessions timed the input.
if {![file exists $build_dir/eco/routed.odb]} {
  puts "eco: nothing routed to check"
  exit 0
}
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLOW_CORNER)
open_eco_session $build_dir/eco/routed.odb $build_dir/eco/routed.spef $corner
set after [timing_figures]
write_figures $build_dir/eco/after_${mode}_$corner.txt $after
set before [read_dict $build_dir/eco/before_${mode}_$corner.txt]
dict for {key value} $after {
  puts [format "eco: %s %s %-22s %10.2f -> %10.2f" $mode $corner $key [dict get $before $key] $value]
}
report_checks -path_delay min_max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $build_dir/eco/check_${mode}_$corner.rpt
