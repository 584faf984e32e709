source flow/lib/common.tcl
source $flow_dir/setup.tcl

# CLOCK NETS OUT OF THEIR WAY
# The global router can send a clock net far round: with the port buffers beside their pins, one leaf
# net of a gated table entry was routed over 88 um where 42 um served before, and two of its pins
# reached 60.8 ps of slew at TT against the specification's 60 ps. The nets of clock pins over
# clock_reroute_slew_ps at TT on the routed input are listed here, and the ECO routes them again with
# every other wire held (eco_route.tcl, eco_wire.tcl). A session a mode, since each mode clocks other
# pins, and as in sign-off only the clock pins of cells that a clock reaches count, the macros' not.
set mode $::env(SIGNOFF_MODE)
set listed $build_dir/eco/clock_wires_$mode.txt
close [open $listed w]
if {![info exists clock_reroute_slew_ps]} {
  puts "eco: no clock net check in this block"
  exit 0
}

set ::clock_tree_built 1
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
suppress_message STA 1212
suppress_message STA 1111
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $build_dir/eco/input.odb
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/eco/input.spef

# SINKS OF THE TREE'S NETS
set block [ord::get_db_block]
set nets {}
set worst 0.0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [[[$iterm getInst] getMaster] isBlock]} continue
    set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    if {![llength [get_property $pin clocks]]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $clock_reroute_slew_ps} {
      puts [format "eco: clock pin %s at %.1f ps TT in %s" [get_full_name $pin] $slew $mode]
      dict set nets [$net getName] 1
    }
  }
}
set out [open $listed w]
foreach name [dict keys $nets] {
  puts $out $name
}
close $out
puts [format "eco: %s, %d clock nets to route again, worst clock pin %.1f ps at TT" $mode [dict size $nets] $worst]
