# Deliberate test bug: the top's constraints with 2 ns of hold uncertainty on every clock and, in shift
# mode, 300 ps more on the clock wire of one register of phase 1 and one scan_out budget of phase 1
# counted from the edge at the pin. scripts/flat_timing.tcl must report hold misses in every mode, skew
# over the limit within phase 1, and phase 1's scan_out windows on two references.
source flow/sdc/mbd_top.sdc
set_clock_uncertainty -hold 2000 [all_clocks]
if {$mode eq "shift"} {
  # The register must be on phase 1 alone: group B's clock select also passes scan_clk_p1 in the clock
  # network, and on run closure_accept the first register listed sat on phase 3.
  set pin {}
  foreach candidate [all_registers -clock [get_clocks scan_clk_p1] -clock_pins] {
    if {[lmap clock [get_property $candidate clocks] {get_name $clock}] eq {scan_clk_p1}} {
      set pin $candidate
      break
    }
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set_assigned_delay -net -from $driver -to $pin 300
  set_output_delay -clock scan_clk_p1 -max 2000 -add_delay [lindex $scan_outputs(1) 0]
}
