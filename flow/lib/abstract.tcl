source flow/lib/common.tcl
source $flow_dir/setup.tcl

set corner $::env(FLOW_CORNER)
set stage $::env(FLOW_ABSTRACT_STAGE)
set mode $::env(SIGNOFF_MODE)
set tag [dict get {slow SS typical TT fast FF} $corner]

# The flow's abstract serves the top's own flow in func mode. Hand-off views (make views) go to a
# folder of their own and carry the mode and the corner in their names.
set out_dir $build_dir/abstract
set work_dir $out_dir
set view_suffix $corner
if {[info exists ::env(FLOW_VIEWS_OUT)]} {
  set out_dir $::env(FLOW_VIEWS_OUT)
  set work_dir $::env(FLOW_VIEWS_WORK)
  set view_suffix ${mode}_$tag
}
file mkdir $out_dir $work_dir

# ONE CORNER
# Each Liberty view is written in a session with only its own corner loaded. With both loaded, the
# fast view gets the slow clock-to-output, which hides hold misses at the top.
read_db [stage_db $stage]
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

# At the top, the partitions are timed by their own view of the same corner and mode.
if {[info exists partition]} {
  read_liberty -corner $corner $partition_views/${partition}_$view_suffix.lib
}
set_wires

# CONSTRAINTS WITHOUT DRIVERS
# write_timing_model adds an input's driving cell to every arc from it, the clock port's too, which
# made the top read hold about 23 ps better than flat timing. The view is written from a copy of the
# SDC without set_driving_cell.
set sdc_in [open flow/sdc/$block_name.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_copy $work_dir/${block_name}_$view_suffix.sdc
set sdc_out [open $sdc_copy w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_out
set ::clock_tree_built [expr {$stage ni {floorplan global_place place}}]
read_sdc $sdc_copy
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
set view $out_dir/${block_name}_$view_suffix.lib
write_timing_model -library_name ${block_name}_$view_suffix -cell_name $block_name $view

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

# The bloated abstract also blocks the implant layers, which no router uses, and its boxes end where this
# stage's wires end. The top's macro check compares the view with the one that the top was placed with, so
# each routing and cut layer is blocked over the whole outline instead, the same from every stage.
if {$corner eq "slow" && $mode eq "func"} {
  set lef $out_dir/$block_name.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set die [[ord::get_db_block] getDieArea]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set outline [format "RECT %g %g %g %g ;" [expr {double([$die xMin]) / $micron}] [expr {double([$die yMin]) / $micron}] \
    [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}]]
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set in_obstruction 0
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $words eq "END"} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^LAYER (\S+) ;} $words -> layer]} {
      if {[[[ord::get_db_tech] findLayer $layer] getType] in {ROUTING CUT}} {
        lappend kept $line "      $outline"
      }
      continue
    }
    if {!$in_obstruction || $words eq "OBS"} {
      lappend kept $line
    }
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}
report_worst_slack -max
report_worst_slack -min
