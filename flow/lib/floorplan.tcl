source flow/lib/common.tcl
source flow/lib/scan.tcl
source $flow_dir/setup.tcl

# NETLIST
read_kit
read_verilog $build_dir/synth/$block_name.v
link_design $top_module
set_wires
read_constraints
save_stage synth

# SCAN FLOPS
swap_scan_flops $scan_enable_port

# FLOORPLAN, MACROS, TAPS, GRID AND PINS
source $flow_dir/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# CHECKS
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %s %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
      [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  }
}
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area
save_stage floorplan
