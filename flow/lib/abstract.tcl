source flow/lib/common.tcl
source $flow_dir/setup.tcl

set corner $::env(FLOW_CORNER)
set stage $::env(FLOW_ABSTRACT_STAGE)
set out_dir $build_dir/abstract
file mkdir $out_dir

# ONE CORNER
# Each Liberty view is written in a session with only its own corner loaded. With both loaded, the
# fast view gets the slow clock-to-output, which hides hold misses at the top.
read_db [stage_db $stage]
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform/lib/NLDM
suppress_message STA 1212
suppress_message STA 1111
define_corners $corner
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib.gz
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty -corner $corner $lib_dir/$macro.lib
}
set_wires

# CONSTRAINTS WITHOUT DRIVERS
# write_timing_model adds an input's driving cell to every arc from it, the clock port's too, which
# made the top read hold about 23 ps better than flat timing. The view is written from a copy of the
# SDC without set_driving_cell.
set sdc_in [open flow/sdc/$block_name.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_out [open $out_dir/${block_name}_${corner}.sdc w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_out
set ::clock_tree_built [expr {$stage ni {floorplan global_place place}}]
read_sdc $out_dir/${block_name}_${corner}.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set spef $build_dir/$stage/$block_name.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# VIEWS
set view $out_dir/${block_name}_$corner.lib
write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $view

# Before the tree, the clock pin drives every register through one unbuffered net, and the model's
# clock tree paths come out at 2.5 to 4.9 ns, which the top subtracts from every path into the block.
# A view from placement is an ideal-clock view, so those arcs are dropped.
if {!$::clock_tree_built} {
  set file [open $view]
  set text [read $file]
  close $file
  set kept {}
  set start 0
  while {[set open [string first "timing() \{" $text $start]] >= 0} {
    set depth 0
    for {set i [string first "\{" $text $open]} {$i < [string length $text]} {incr i} {
      switch -- [string index $text $i] {
        "\{" { incr depth }
        "\}" { if {[incr depth -1] == 0} break }
      }
    }
    set group [string range $text $open $i]
    append kept [string range $text $start [expr {$open - 1}]]
    if {![string match "*clock_tree_path*" $group]} {
      append kept $group
    }
    set start [expr {$i + 1}]
  }
  append kept [string range $text $start end]
  set file [open $view w]
  puts -nonewline $file $kept
  close $file
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$block_name.lef
}
report_worst_slack -max
report_worst_slack -min
