# Deliberate test bug: damages a placed partition so that scripts/check_floorplan.tcl must fail on it.
# The ring macro is turned to R90, a descriptor pin moves to the east edge and one chain link is cut.
source flow/lib/common.tcl
read_kit
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
  }
}

set die [$block getDieArea]
foreach bpin [[$block findBTerm {desc_tdata[0]}] getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set low [$box yMin]
    set high [$box yMax]
    set width [expr {[$box xMax] - [$box xMin]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $low [$die xMax] $high
  }
}

set net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
  $iterm disconnect
}

file mkdir $build_dir/faults
write_db $build_dir/faults/check_floorplan_fault.odb
