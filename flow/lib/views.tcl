source flow/lib/common.tcl
source $flow_dir/setup.tcl

set mode $::env(SIGNOFF_MODE)
set out_dir $::env(FLOW_VIEWS_OUT)
file mkdir $out_dir

# LAYOUT WITH BOTH CORNERS
# The working SDC picks each budget's reference register from the mean clock arrival at every corner
# loaded, so both corners and the routed parasitics are in place before it is read.
read_kit
read_db [stage_db final]
set_wires
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final/$block_name.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# NETLIST
# Fill, decap and tap cells have no timing view, and other tools would read them as black boxes.
if {$mode eq "func"} {
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $physical && ![llength [get_lib_cells -quiet */$master]]} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $out_dir/$block_name.v
  puts "views: $out_dir/$block_name.v without [llength $physical] physical cell types"
}

# RESOLVED CONSTRAINTS
set sdc $out_dir/${block_name}_$mode.sdc
write_sdc -no_timestamp $sdc

# The kit's library names carry the corner (SS or FF), and write_sdc repeats each cell constraint for
# both. They are written once against any library, so the SDC serves either corner on its own.
set file [open $sdc]
set lines [split [read $file] "\n"]
close $file
set kept {}
set seen {}
foreach line $lines {
  regsub {get_lib_cells \{asap7sc7p5t_[A-Z]+_[A-Z]+_[A-Z]+_nldm_[0-9]+/} $line "get_lib_cells \{*/" line
  if {[string match "*get_lib_cells*" $line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  lappend kept $line
}
set file [open $sdc w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "views: $sdc"
