source flow/lib/common.tcl
source $flow_dir/setup.tcl

# The router's pin access on every macro pin of the floorplan, with the grid in place.
read_kit
read_db [stage_db floorplan]
set_routing_layers -signal $signal_layers -clock $clock_layers
set out [open $build_dir/floorplan/pin_access.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out "[$inst getName] [[$inst getMaster] getName] [$inst getOrient]"
  }
}

# DRT stops at the first class of macro without an access point, so the error is the verdict.
if {[catch {pin_access -verbose 0} message]} {
  puts $out "pin access failed: $message"
  close $out
  error "pin access: $message"
}

set missing 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins 0
  set reached 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    incr pins
    if {[llength [$iterm getPrefAccessPoints]] > 0} {
      incr reached
    } else {
      puts $out "no access: [$inst getName]/[[$iterm getMTerm] getName]"
      incr missing
    }
  }
  puts $out [format "%s: %d of %d signal pins reached" [$inst getName] $reached $pins]
}
close $out
if {$missing} {
  error "pin access: $missing macro pins without an access point"
}
