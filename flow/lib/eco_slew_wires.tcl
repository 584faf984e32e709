source flow/lib/common.tcl
source $flow_dir/setup.tcl
source flow/lib/eco_edits.tcl

# SIGNAL NETS OVER THE SLEW LIMIT
# Detailed routing can give a net a much slower wire than the global route's estimate. On the top of
# run closure_trunk_spacing three nets read 414, 363 and 339 ps at SS against the 320 ps limit on the
# routed extraction, where the global route had estimated 205, 233 and 202 ps: the merge's select net
# net8240 (one BUFx10 to 129 gates), an INVx2 into u_cfg_fabric.g_stage[3].wdata[6], and the scan link
# from cfg_rdata[1] to cfg_rdata[22]. Routed again alone, with every other wire held, the same three
# nets read no slew violation. The nets of every slew or capacitance violation on the routed input at
# this mode and corner are listed here, and the ECO routes them again with the clock nets of
# eco_clock_wires.tcl: eco_route.tcl reads every clock_wires_*.txt list of the ECO folder, so this one
# is clock_wires_slew_<mode>.txt.
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLOW_CORNER)
set listed $build_dir/eco/clock_wires_slew_$mode.txt
close [open $listed w]

open_eco_session $build_dir/eco/input.odb $build_dir/eco/input.spef $corner
set nets [dict create]
set pins 0
foreach violation [electrical_violations] {
  lassign $violation kind pin_name slack
  if {$kind ni {max_slew max_capacitance}} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    error "eco: slew wires: no pin or port $pin_name"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    error "eco: slew wires: $pin_name has no net"
  }
  dict set nets [[sta::sta_to_db_net $net] getName] 1
  incr pins
  puts [format "eco: %s at %s, %.1f ps, net %s" $kind $pin_name $slack [get_full_name $net]]
}
set out [open $listed w]
foreach name [dict keys $nets] {
  puts $out $name
}
close $out
puts [format "eco: %s %s, %d nets of %d slew or capacitance pins to route again" $mode $corner [dict size $nets] $pins]
