source flow/lib/common.tcl
source flow/lib/scan.tcl
source $flow_dir/setup.tcl

open_stage floorplan
set_dont_use_cells

# GLOBAL PLACEMENT
# The quick form, for continuous integration, leaves out the timing and routability loops.
if {[info exists ::env(FLOW_QUICK)] && $::env(FLOW_QUICK)} {
  global_placement -density $place_density
} else {
  global_placement -density $place_density -timing_driven -routability_driven
}

# SCAN CHAINS BY LOCATION
stitch_scan_chains $group_clock_ports $chains_per_group $group_tolerance $build_dir/global_place/scan_chains.tsv

# Legal sites, so that keep-outs and the later repair start from a legal placement.
detailed_placement

# The placer's timing-driven buffers came after the grid: join their supply pins.
global_connect
save_stage global_place
