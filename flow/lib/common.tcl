set platform $::env(FLOW_HOME)/platforms/asap7
set block_name $::env(FLOW_BLOCK)
set build_dir $::env(FLOW_BUILD)
set flow_dir flow/$block_name
set_thread_count $::env(FLOW_THREADS)

if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}

# Kit views: every Vt for both corners, the SRAMs' typical views at both.
proc read_kit {} {
  global platform
  set lib_dir $platform/lib/NLDM
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
  }

  # The kit's Liberty has timing groups on output pins (STA-1212), and its FF view of a few XOR and
  # half-adder cells lacks arcs that the SS view has (STA-1111); neither changes a timed path.
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {R L SL} {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    foreach macro {fakeram_256x128 fakeregfile_128x64} {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

# Wire models: the kit's layer values, and M5 for clock wires.
proc set_wires {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc read_constraints {} {
  global block_name
  if {[info exists ::env(FLOW_SDC)]} {
    read_sdc $::env(FLOW_SDC)
  } else {
    read_sdc flow/sdc/$block_name.sdc
  }
}

proc stage_db {stage} {
  global build_dir block_name
  return $build_dir/$stage/$block_name.odb
}

# After the clock tree, port budgets count from the tree's mean arrival, so the SDC is read with
# clock_tree_built set and the clocks propagated.
proc open_stage {stage {tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_kit
  read_db [stage_db $stage]
  set_wires
  read_constraints
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {stage} {
  file mkdir [file dirname [stage_db $stage]]
  write_db [stage_db $stage]
}

# Fill and decap of every Vt, widest first: the placer fills each gap with cells of its neighbours' implant.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Cells kept out of mapping and repair.
proc set_dont_use_cells {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4* */DFFLQ* */DHL* */DLL*}]
}

proc report_stage {stage} {
  global build_dir
  file mkdir $build_dir/$stage
  set out $build_dir/$stage/timing.txt
  report_tns > $out
  report_wns >> $out
  report_worst_slack -max >> $out
  report_worst_slack -min >> $out
  report_checks -path_delay max -group_path_count 20 -format end >> $out
  report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {fanout capacitance slew} -digits 1 -corner slow >> $out
  report_checks -path_delay min -digits 1 -corner fast >> $out
  report_design_area >> $out
}

# Parasitics of a routed database from the kit's extraction rules, read back for each corner.
proc extract_routed {} {
  global platform build_dir block_name
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $build_dir/extract/$block_name.spef
  file mkdir [file dirname $spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
