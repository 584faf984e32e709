source flow/lib/common.tcl
source $flow_dir/setup.tcl
source flow/lib/eco_edits.tcl

# ROUTE OF THE RELEASED NETS
# Every routed signal net is held: it is marked special for the router, with its shapes copied to
# special wires, so that global and detailed routing take it as fixed metal and route the nets without
# wires alone. Its own wire is kept apart from it meanwhile, since the router's write-back took the
# wires of special nets too, and is attached again afterwards.
if {[info exists ::env(FLOW_ECO_REPAIR)]} {
  set eco_repair $::env(FLOW_ECO_REPAIR)
}
if {[info exists eco_repair] && !$eco_repair || ![file exists $build_dir/eco/placed.odb]} {
  puts "eco: nothing to route"
  exit 0
}
read_kit_corner slow
read_db $build_dir/eco/placed.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# A net with fewer than two pins (an unread input port's) never has a wire and is not routed.
set rerouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend rerouted [$net getName]
  }
}
set out [open $build_dir/eco/rerouted.txt w]
puts $out [join $rerouted \n]
close $out

# Swaps of Vt alone leave every wire in place: the router, given no net, stops (DRT-0626), so the
# placed database is the routed one.
if {![llength $rerouted]} {
  puts "eco: no net to route again"
  global_connect
  write_db $build_dir/eco/routed.odb
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/eco/routed.spef
  exit 0
}

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $net] {
    lassign $shape object box
    odb::dbSBox_create $swire $object {*}$box NONE
  }
  $wire detach
  $net setSpecial
  $net clearGuides
  lappend held [list $net $wire]
}
puts "eco: [llength $held] nets held"

set_global_routing_layer_adjustment $signal_layers 0.3
global_route
detailed_route -no_pin_access -output_drc $build_dir/eco/drc.rpt -droute_end_iter 24 -verbose 1
foreach item $held {
  lassign $item net wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}
global_connect

# The database is written before extraction, which drops the router's patches.
write_db $build_dir/eco/routed.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco/routed.spef
