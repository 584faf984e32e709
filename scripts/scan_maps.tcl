# common.tcl wants a block, a build folder and a thread count, which only its stage procedures use.
foreach {name value} {FLOW_HOME /opt/orfs/flow FLOW_BLOCK mbd_part FLOW_BUILD build/sim_scripts FLOW_THREADS 2} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/lib/common.tcl

if {![info exists ::env(SCAN_DB)] || ![file readable $::env(SCAN_DB)]} {
  puts "FAIL scan_maps: no database, set SCAN_DB to a level's .odb"
  exit 1
}
set database $::env(SCAN_DB)
set out_dir [expr {[info exists ::env(SCAN_OUT)] ? $::env(SCAN_OUT) : "scan"}]
set command "SCAN_DB=$database"
foreach name {SCAN_OUT SCAN_PARTITION_MAP} {
  if {[info exists ::env($name)]} {
    append command " $name=$::env($name)"
  }
}
append command " openroad -no_init -no_splash -exit scripts/scan_maps.tcl"
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

read_kit
read_db $database
set block [ord::get_db_block]
set design [$block getName]

# NETLIST WALKING
proc master_of {inst} {
  [$inst getMaster] getName
}

proc is_register {inst} {
  regexp {^(SDF|DFF|ASYNC_DFF)} [master_of $inst]
}

proc is_scan_register {inst} {
  string match SDFH* [master_of $inst]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  $iterm getNet
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  return ""
}

# Constant value of a net in a mode, through buffers and inverters back to a port or a tie cell.
proc constant_of {net mode} {
  for {set invert 0} {1} {} {
    set port [input_port $net]
    if {$port ne ""} {
      if {![dict exists $mode $port]} { return "" }
      return [expr {[dict get $mode $port] ^ $invert}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[string match TIEHI* $master]} { return [expr {1 ^ $invert}] }
    if {[string match TIELO* $master]} { return $invert }
    if {[regexp {^(BUF|HB)} $master]} {
      set net [pin_net $inst A]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [pin_net $inst A]
      set invert [expr {!$invert}]
    } else {
      return ""
    }
  }
}

# The clock port behind a clock pin in a mode, and the nearest clock mux on the way (the tree's root).
# Clock muxes are AO22 cells, of which one input pair is held open by a constant select. A pin behind
# an odd number of inverters is clocked by the port's falling edge, which no chain may use.
proc clock_source {net mode} {
  set root ""
  set invert 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set port [input_port $net]
    if {$port ne ""} {
      if {$invert} {
        error "clocked by the falling edge of $port"
      }
      return [list $port [expr {$root eq "" ? $port : $root}]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [pin_net $inst A]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [pin_net $inst A]
      set invert [expr {!$invert}]
    } elseif {[string match ICG* $master]} {
      set net [pin_net $inst CLK]
    } elseif {[string match AO22* $master]} {
      if {$root eq ""} { set root [$inst getName] }
      set open {}
      foreach {first second} {A1 A2 B1 B2} {
        set first_value [constant_of [pin_net $inst $first] $mode]
        set second_value [constant_of [pin_net $inst $second] $mode]
        if {$first_value eq "1" && $second_value eq ""} { lappend open $second }
        if {$second_value eq "1" && $first_value eq ""} { lappend open $first }
      }
      if {[llength $open] != 1} {
        error "clock mux [$inst getName] has [llength $open] open inputs"
      }
      set net [pin_net $inst [lindex $open 0]]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  error "clock trace from [$net getName] too deep"
}

# The next element of a chain after a net: through buffers and inverters, exactly one scan input of a
# register, lockup latch input, partition scan input or scan_out port. Returns {kind object inversions}.
# Hold repair strings more than a dozen buffers on some scan inputs.
proc next_element {net} {
  set found {}
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set further {}
    foreach entry $frontier {
      lassign $entry net invert
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName] $invert]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [master_of $inst]
        if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} {
          if {[string match scan_in* $pin]} { lappend found [list partition $iterm $invert] }
        } elseif {$pin eq "SI" && [string match SDFH* $master]} {
          lappend found [list register $inst $invert]
        } elseif {$pin eq "D" && [string match DLL* $master]} {
          lappend found [list lockup $inst $invert]
        } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
          lappend further [list [pin_net $inst Y] $invert]
        } elseif {$pin eq "A" && [regexp {^(INV|CKINV)} $master]} {
          lappend further [list [pin_net $inst Y] [expr {!$invert}]]
        }
      }
    }
    set frontier [lmap entry $further {expr {[lindex $entry 0] eq "NULL" ? [continue] : $entry}}]
  }
  return $found
}

# PARTITION MAP
# At the top a partition is a block: its chains are taken from the partition's own chain map.
set partition_chains [dict create]
set has_blocks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} { set has_blocks 1 }
}
if {$has_blocks} {
  set partition_map [expr {[info exists ::env(SCAN_PARTITION_MAP)] ? $::env(SCAN_PARTITION_MAP) : "$out_dir/mbd_part.chains.txt"}]
  set file [open $partition_map]
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "chain"} {
      lassign $fields - chain scan_in scan_out length lockups inverting group clock last sync
      dict set partition_chains $scan_in [dict create chain $chain scan_out $scan_out length $length \
        lockups $lockups inverting $inverting group $group clock $clock last $last sync $sync]
    }
  }
  close $file
  if {![dict size $partition_chains]} {
    fail "no chains in the partition map $partition_map"
  }
}

# REGISTER CLOCKS
# Shift: test_mode and scan_en high. Functional: both low, which gives each register its clock domain.
set shift_mode {test_mode 1 scan_en 1}
set func_mode {test_mode 0 scan_en 0}
set shift_clock [dict create]
set func_clock [dict create]
set scan_registers 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set name [$inst getName]
  set clock_net [pin_net $inst CLK]
  if {[catch {
    dict set shift_clock $name [clock_source $clock_net $shift_mode]
    dict set func_clock $name [lindex [clock_source $clock_net $func_mode] 0]
  } message]} {
    fail "$name: $message"
    dict set shift_clock $name {? ?}
    dict set func_clock $name ?
  }
  if {[is_scan_register $inst]} { incr scan_registers }
}

# A synchronizer's first stage: the first register of mbd_sync2, or any register whose D comes, through
# buffers alone, straight from a register of another functional clock domain.
proc synchronizer_first {inst} {
  global func_clock
  if {[string match {*.meta$*} [$inst getName]]} { return 1 }
  set net [pin_net $inst D]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    if {[is_register $source]} {
      return [expr {[dict get $func_clock [$source getName]] ne [dict get $func_clock [$inst getName]]}]
    }
    if {![regexp {^(BUF|HB|INV)} [master_of $source]]} { return 0 }
    set net [pin_net $source A]
  }
  return 0
}

# CHAINS
set chains {}
set elements {}
set chained [dict create]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set scan_in "scan_in\[$chain\]"
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set lockups 0
  set inverting 0
  set clocks {}
  set group ""
  set last ""
  set last_sync 0
  set scan_out ""
  set position 0
  while {$net ne "NULL"} {
    set next [next_element $net]
    if {[llength $next] != 1} {
      fail "chain $chain: [llength $next] successors after $length registers on net [$net getName]"
      break
    }
    lassign [lindex $next 0] kind object invert
    set inverting [expr {$inverting ^ $invert}]
    switch $kind {
      port {
        set scan_out $object
        break
      }
      register {
        set name [$object getName]
        if {[dict exists $chained $name]} {
          fail "chain $chain: $name already on chain [dict get $chained $name]"
          break
        }
        dict set chained $name $chain
        lassign [dict get $shift_clock $name] clock root
        set sync [synchronizer_first $object]
        lappend elements [list register $chain $position $name $clock $root $sync]
        lappend clocks $clock
        set last $name
        set last_sync $sync
        incr length
        set inverting [expr {!$inverting}]
        set net [pin_net $object QN]
      }
      lockup {
        lassign [clock_source [pin_net $object CLK] $shift_mode] clock root
        lappend elements [list lockup $chain $position [$object getName] $clock $root 0]
        incr lockups
        set net [pin_net $object Q]
      }
      partition {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        if {![dict exists $partition_chains $pin]} {
          fail "chain $chain: [$inst getName] $pin is not in the partition map"
          break
        }
        set inner [dict get $partition_chains $pin]
        set clock [lindex [clock_source [pin_net $inst [dict get $inner clock]] $shift_mode] 0]
        lappend elements [list partition $chain $position [$inst getName] $clock [dict get $inner chain] \
          [dict get $inner length]]
        lappend clocks $clock
        set group [dict get $inner group]
        set last "[$inst getName]/[dict get $inner last]"
        set last_sync [dict get $inner sync]
        incr length [dict get $inner length]
        incr lockups [dict get $inner lockups]
        set inverting [expr {$inverting ^ [dict get $inner inverting]}]
        set net [pin_net $inst [dict get $inner scan_out]]
      }
    }
    incr position
  }
  set clocks [lsort -unique $clocks]
  if {$scan_out eq ""} {
    fail "chain $chain from $scan_in ends without a scan_out port"
  } elseif {$scan_out ne "scan_out\[$chain\]"} {
    fail "chain $chain from $scan_in ends on $scan_out"
  }
  if {[llength $clocks] > 1} {
    fail "chain $chain shifts on several clocks: $clocks"
  }
  if {$group eq ""} {
    set group [expr {[dict exists {scan_clk_a A scan_clk_b B} $clocks] ? [dict get {scan_clk_a A scan_clk_b B} $clocks] : "top"}]
  }
  lappend chains [list chain $chain $scan_in $scan_out $length $lockups $inverting $group [join $clocks ,] $last $last_sync]
}
set unchained [expr {$scan_registers - [dict size $chained]}]
if {$unchained} {
  fail "$unchained of $scan_registers scan registers on no chain"
}

# CHAIN MAP
file mkdir $out_dir
set file [open $out_dir/$design.chains.txt w]
puts $file "# Generated by $command"
if {$has_blocks} {
  puts $file "# Partition chains from $partition_map"
}
puts $file [join [list design $design scan_registers $scan_registers chained [dict size $chained]] "\t"]
puts $file "#\tchain\tscan_in\tscan_out\tregisters\tlockups\tinverting\tgroup\tclock\tlast_register\tsynchronizer"
foreach row $chains {
  puts $file [join $row "\t"]
}
puts $file "#\tchain\tposition\tinstance\tclock\tclock_root\tsynchronizer (register)\tor chain, registers (partition)"
foreach row $elements {
  puts $file [join $row "\t"]
}
close $file

# PHASE MAP
set rising {scan_clk_a 0.00 scan_clk_b 2.50 scan_clk_p0 0.00 scan_clk_p1 1.25 scan_clk_p2 2.50 scan_clk_p3 3.75}
set phases [dict create]
foreach row $chains {
  lassign $row - chain - - length - - group clock last
  set owner [expr {[string match u_part*/* $last] ? [lindex [split $last /] 0] : $design}]
  set key [list $clock $group $owner]
  dict lappend phases $key $chain
  dict incr phase_registers $key $length
}
set file [open $out_dir/$design.phases.txt w]
puts $file "# Generated by $command"
puts $file "#\tclock\trising_ns\tgroup\tinstance\tregisters\tchains"
foreach key [lsort -index 2 [lsort -index 0 [dict keys $phases]]] {
  lassign $key clock group owner
  set edge ?
  if {[dict exists $rising $clock]} {
    set edge [dict get $rising $clock]
  }
  puts $file [join [list phase $clock $edge $group $owner [dict get $phase_registers $key] [join [dict get $phases $key] ,]] "\t"]
}
close $file

set lengths [lmap row $chains {lindex $row 4}]
puts "scan_maps: $design, [llength $chains] chains, $scan_registers scan registers, [dict size $chained] chained,\
  [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] a chain"
puts "scan_maps: wrote $out_dir/$design.chains.txt and $out_dir/$design.phases.txt"
if {$failures} {
  puts "FAIL scan_maps: $failures errors"
  exit 1
}
