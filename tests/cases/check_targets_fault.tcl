# Deliberate test bug: damages a partition database so that scripts/check_targets.tcl must fail on it.
# Every second cell becomes SLVT, 5000 unplaced hold buffers are added and one buffer gets a name that no
# flow step uses.
source flow/lib/common.tcl
read_kit
read_db $::env(TARGET_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> cell] && ![string match TAPCELL* $name] && [incr index] % 2} {
    set slvt [$db findMaster ${cell}_ASAP7_75t_SL]
    if {$slvt ne "NULL"} {
      $inst swapMaster $slvt
    }
  }
}

set buffer [$db findMaster BUFx2_ASAP7_75t_R]
for {set i 0} {$i < 5000} {incr i} {
  odb::dbInst_create $block $buffer hold[expr {900000 + $i}]
}
odb::dbInst_create $block $buffer holdfix1

file mkdir $build_dir/faults
write_db $build_dir/faults/check_targets_fault.odb
