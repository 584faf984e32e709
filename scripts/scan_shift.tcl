# common.tcl wants a block, a build folder and a thread count, which only its stage procedures use.
foreach {name value} {FLOW_HOME /opt/orfs/flow FLOW_BLOCK mbd_part FLOW_BUILD build/sim_scripts FLOW_THREADS 2} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/lib/common.tcl

read_kit
read_db $::env(SHIFT_DB)

# Taps, fillers and decaps have no function and no model.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

# A net that is not a port's own net but carries the name of a port bit is written unescaped, so the
# netlist drives that port twice. Such nets are reported and renamed in this session only, so that the
# chains can still be simulated.
set block [ord::get_db_block]
set collisions 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set driver [$net getFirstOutput]
    set source [expr {$driver eq "NULL" ? "no driver" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
    puts "FAIL netlist: net [$net getName], driven by $source, is not port [$bterm getName] but has its name"
    $net rename "[$net getName]_detached"
    incr collisions
  }
}

file mkdir [file dirname $::env(SHIFT_NETLIST)]
write_verilog -remove_cells $physical $::env(SHIFT_NETLIST)
puts "scan_shift: wrote $::env(SHIFT_NETLIST) from $::env(SHIFT_DB)"
if {$collisions} {
  puts "FAIL netlist: $collisions nets named after ports they do not drive"
}
