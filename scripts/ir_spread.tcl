proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "FAIL ir_spread: $message"
  exit 1
}

proc read_file {path what} {
  if {![file readable $path]} {
    stop "$what $path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# LIMIT
set limits_file [setting IR_LIMITS signoff/mbd_top.limits.toml]
set limit ""
set table ""
foreach line [split [read_file $limits_file limits] \n] {
  regexp {^\s*\[(\S+)\]} $line -> table
  if {$table eq "limits"} {
    regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*(#.*)?$} $line -> limit
  }
}
if {$limit eq ""} {
  stop "no ir_drop_pct in the \[limits\] table of $limits_file"
}

# BUMP SOURCES
set sources_file [setting IR_SOURCES signoff/mbd_top.bumps.toml]
set net_name ""
set number 0
foreach line [split [read_file $sources_file sources] \n] {
  incr number
  if {[regexp {^\s*(#.*)?$} $line] || [regexp {^\s*\[power\]\s*$} $line]} {
    continue
  }
  if {[regexp {^\s*sources\.(\w+)\s*=\s*\[\s*$} $line -> net_name]} {
    set sources($net_name) {}
    continue
  }
  if {$net_name ne "" && [regexp {^\s*\[\s*"(\w+)"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]\s*,?\s*$} $line -> layer x y]} {
    lappend sources($net_name) [list $layer $x $y]
    continue
  }
  if {$net_name ne "" && [regexp {^\s*\]\s*$} $line]} {
    set net_name ""
    continue
  }
  stop "$sources_file line $number not understood: $line"
}
foreach net_name {VDD VSS} {
  if {![info exists sources($net_name)] || [llength $sources($net_name)] == 0} {
    stop "$sources_file gives no source point for $net_name"
  }
}

# PARTITION POWER
# The top's power run sees each partition as a black box, so each one takes the power of the
# partition's own sign-off run.
set partition_report [setting IR_PARTITION_REPORT build/signoff/mbd_part/report.json]
set report [read_file $partition_report "partition report"]
if {![regexp {"top":\s*"([^"]+)"} $report -> partition]
    || ![regexp {"figures":\s*\{[^\}]*"power_mw":\s*([0-9.eE+-]+)} $report -> partition_mw]
    || $partition_mw <= 0} {
  stop "$partition_report has no design name or no positive power_mw figure"
}

# INSTANCE POWER
set power_file [setting IR_POWER build/signoff/mbd_top/power/instances.tsv]
set lines [split [read_file $power_file "power report"] \n]
set header [split [lindex $lines 0] \t]
set name_column [lsearch -exact $header instance]
set total_column [lsearch -exact $header total_w]
if {$name_column < 0 || $total_column < 0} {
  stop "$power_file has no instance or total_w column"
}
array set watts {}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  if {$line eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != [llength $header] || ![string is double -strict [lindex $fields $total_column]]} {
    stop "$power_file line $number not understood: $line"
  }
  set watts([lindex $fields $name_column]) [lindex $fields $total_column]
}

# LAYOUT
set db_file [setting IR_DB build/mbd_top/final/mbd_top.odb]
if {[catch {read_db $db_file} message]} {
  stop "cannot read $db_file: $message"
}
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# RESISTANCE
# Metal figures are ohms per micron at the layer's minimum width, so the sheet resistance is that
# times the width. M1 to M7 and the vias (ohms per cut) are the kit's set_layer_rc figures
# (platforms/asap7/setRC.tcl). That file leaves out M8 and M9, which take the first value of their
# tables in the kit's extraction rules (platforms/asap7/rcx_patterns.rules).
set ohms_per_um {M1 70.4175 M2 46.2311 M3 36.3251 M4 20.3083 M5 19.3005 M6 11.8619 M7 12.5311
  M8 8.44656 M9 8.89465}
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[dict exists $ohms_per_um $name]} {
    $layer setResistance [expr {[dict get $ohms_per_um $name] * [$layer getWidth] / double($dbu)}]
  } elseif {[dict exists $via_ohms $name]} {
    $layer setResistance [dict get $via_ohms $name]
  } else {
    $layer setResistance 0.0
  }
}

# Every layer and cut that carries supply current needs a figure.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    stop "$db_file has no net $net_name"
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        dict set layers [[[$via getBottomLayer] getUpperLayer] getName] 1
      } else {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach name [dict keys $layers] {
    if {[[$tech findLayer $name] getResistance] <= 0} {
      stop "no resistance figure for $name, which carries $net_name"
    }
  }
}

# SPREAD PARTITION PINS
# The solver joins all shapes of one pin at a single node, so the partition's supply pin stripes are
# cut every 2.16 um into pieces that are each a pin of their own (a last piece under 1.08 um joins
# the one before). The partition's current is then shared evenly between the pieces.
set out_dir [setting IR_OUT build/checks/ir_spread]
file mkdir $out_dir
set pitch [expr {round(2.16 * $dbu)}]
set lef_file $out_dir/spread.lef
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend partitions [[$inst getMaster] getName] $inst
  }
}
if {![dict exists $partitions $partition]} {
  stop "$db_file holds no instance of $partition"
}
dict for {name instances} $partitions {
  if {$name ne $partition} {
    stop "block $name has no power figure ($partition_report is of $partition)"
  }
  set master [$db findMaster $name]
  puts $lef "MACRO ${name}_spread\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
  puts $lef [format "  SIZE %.3f BY %.3f ;" [expr {[$master getWidth] / double($dbu)}] \
    [expr {[$master getHeight] / double($dbu)}]]
  set pieces($name) {}
  foreach mterm [$master getMTerms] {
    set use [$mterm getSigType]
    if {$use ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        set along [expr {[$box getDX] >= [$box getDY]}]
        set start [expr {$along ? $x1 : $y1}]
        set end [expr {$along ? $x2 : $y2}]
        while {$start < $end} {
          set finish [expr {$end - $start < 3 * $pitch / 2 ? $end : $start + $pitch}]
          set pin [$mterm getName]_[llength $pieces($name)]
          lappend pieces($name) [list $pin [$mterm getName]]
          set rect [expr {$along ? [list $start $y1 $finish $y2] : [list $x1 $start $x2 $finish]}]
          puts $lef "  PIN $pin\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
          puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {$value / double($dbu)}}]]
          puts $lef "    END\n  END $pin"
          set start $finish
        }
      }
    }
  }
  puts $lef "END ${name}_spread"
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $lef_file

dict for {name instances} $partitions {
  set spread [$db findMaster ${name}_spread]
  foreach inst $instances {
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set supplies {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        dict set supplies [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $spread $inst_name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    foreach piece $pieces($name) {
      lassign $piece pin supply
      if {![dict exists $supplies $supply] || [dict get $supplies $supply] eq "NULL"} {
        stop "$inst_name has no net on its $supply pin"
      }
      [$inst findITerm $pin] connect [dict get $supplies $supply]
    }
  }
  puts "ir_spread: [llength $instances] x $name at [format %.2f $partition_mw] mW, [llength $pieces($name)] supply pin pieces each"
}

# POWER ON EVERY INSTANCE
set scene [sta::cmd_scene]
set missing {}
set used 0
set top_watts 0.0
set partition_count 0
set listed_watts 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    psm::set_inst_power $inst $scene [expr {$partition_mw / 1000.0}]
    incr partition_count
    if {[info exists watts($name)]} {
      set listed_watts [expr {$listed_watts + $watts($name)}]
      incr used
    }
  } elseif {[info exists watts($name)]} {
    psm::set_inst_power $inst $scene $watts($name)
    set top_watts [expr {$top_watts + $watts($name)}]
    incr used
  } else {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  stop "$power_file gives no power for [llength $missing] instances of $db_file (first [lindex $missing 0])"
}
if {$used != [array size watts]} {
  stop "$power_file lists [expr {[array size watts] - $used}] instances that $db_file does not hold"
}
set total_watts [expr {$top_watts + $partition_count * $partition_mw / 1000.0}]
puts [format "ir_spread: top cells %.2f mW, %.2f mW in all (the power report gives the partitions %.2f mW)" \
  [expr {1000 * $top_watts}] [expr {1000 * $total_watts}] [expr {1000 * $listed_watts}]]

# STATIC DROP
# Sources lie on a supply shape of their net. Each becomes a square of that shape's width.
set volts 0.63   ;# SS corner supply, voltage_map of the kit's SS Liberty
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set failures 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set supply [expr {$net_name eq "VDD" ? $volts : 0.0}]
  set source_layers [lsort -unique [lmap point $sources($net_name) {lindex $point 0}]]
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $source_layers} {
        lappend shapes $box
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] in $source_layers} {
          lappend shapes $box
        }
      }
    }
  }
  set vsrc_file $out_dir/$net_name.vsrc
  set vsrc [open $vsrc_file w]
  foreach point $sources($net_name) {
    lassign $point layer x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set width 0
    foreach box $shapes {
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $px && $px <= [$box xMax]
          && [$box yMin] <= $py && $py <= [$box yMax]} {
        set width [expr {min([$box getDX], [$box getDY])}]
        break
      }
    }
    if {$width == 0} {
      close $vsrc
      stop "source ($x, $y) on $layer touches no $net_name shape"
    }
    puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y [expr {$width / double($dbu)}] $supply]
  }
  close $vsrc

  set voltage_file $out_dir/$net_name.voltage.csv
  set error_file $out_dir/$net_name.errors.txt
  file delete $voltage_file $error_file
  utl::teeStringBegin
  set status [catch {
    analyze_power_grid -net $net_name -vsrc $vsrc_file -voltage_file $voltage_file -error_file $error_file
  } message]
  set log [utl::teeStringEnd]
  if {$status} {
    puts "FAIL ir_spread $net_name: solver error: $message"
    incr failures
    continue
  }
  if {[file exists $error_file] && [file size $error_file] > 0} {
    puts "FAIL ir_spread $net_name: the solver found unconnected shapes ($error_file)"
    incr failures
    continue
  }
  if {![regexp {Total power\s*:\s*(\S+) W} $log -> solver_watts]
      || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $log -> solver_drop]} {
    puts "FAIL ir_spread $net_name: no total power or worst drop in the solver's report"
    incr failures
    continue
  }
  if {abs($solver_watts - $total_watts) > 0.01 * $total_watts} {
    puts [format "FAIL ir_spread %s: the solver took %.2f mW, not %.2f mW" $net_name \
      [expr {1000 * $solver_watts}] [expr {1000 * $total_watts}]]
    incr failures
    continue
  }

  # worst node of the voltage map
  if {![file exists $voltage_file]} {
    puts "FAIL ir_spread $net_name: the solver wrote no voltage map"
    incr failures
    continue
  }
  set worst -1.0
  set file [open $voltage_file]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields 5] - $supply)}]
    if {$drop > $worst} {
      set worst $drop
      set where [list [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $file
  if {$worst < 0} {
    puts "FAIL ir_spread $net_name: empty voltage map $voltage_file"
    incr failures
    continue
  }

  # The map holds instance pins only, and the solver's worst node may lie on a wire.
  set location [format "(%.3f, %.3f)" {*}$where]
  if {$solver_drop > 1.005 * $worst} {
    set worst $solver_drop
    set location "a wire node"
  }
  set percent [expr {100 * $worst / $volts}]
  set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s ir_spread %s %.2f%% at %s (limit %s%%)" $verdict $net_name $percent $location $limit]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}
exit [expr {$failures > 0}]
