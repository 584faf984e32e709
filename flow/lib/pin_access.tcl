source flow/lib/common.tcl
source $flow_dir/setup.tcl

# The router's pin access on every macro pin of the placed database, with the grid in place.
read_kit
read_db [stage_db place]
set_routing_layers -signal $signal_layers -clock $clock_layers
set out [open $build_dir/place/pin_access.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out "[$inst getName] [[$inst getMaster] getName] [$inst getOrient]"
  }
}

# DRT stops at the first class of macro without an access point (DRT-0073), so the error is the verdict.
# The access points of a macro's pins are not kept on its instance terminals, so they are not counted here.
if {[catch {pin_access -verbose 0} message]} {
  puts $out "pin access failed: $message"
  close $out
  error "pin access: $message"
}

puts $out "pin access: every macro has an access point on each of its pins"
close $out
