source flow/lib/common.tcl
source $flow_dir/setup.tcl
source flow/lib/eco_repair.tcl

open_stage route 1

# DEAD SCAN TIE-OFFS
# They need no new wires, so they go in every run, and fill closes the gaps that they leave. The result
# is the ECO's input, which the stage keeps when it refuses its repairs.
remove_dead_scan_ties
rename_clashing_nets
filler_placement $fill_cells
global_connect
file mkdir $build_dir/eco
foreach file [glob -nocomplain $build_dir/eco/before_*.txt $build_dir/eco/after_*.txt $build_dir/eco/routed.* $build_dir/eco/placed.odb \
  $build_dir/eco/rerouted.txt $build_dir/eco/drc_nets.txt $build_dir/eco/clock_wires_*.txt] {
  file delete $file
}
file delete -force $build_dir/eco/liberty $build_dir/eco/setup_budget.txt $build_dir/eco/hold_budget.txt
close [open $build_dir/eco/changes.tcl w]
write_db $build_dir/eco/input.odb

# Extraction drops the router's patches from the open database, so it follows the write.
extract_routed
file copy -force $build_dir/extract/$block_name.spef $build_dir/eco/input.spef
