# common.tcl wants a block, a build folder and a thread count, which only its stage procedures use.
foreach {name value} {FLOW_HOME /opt/orfs/flow FLOW_BLOCK mbd_part FLOW_BUILD build/sim_scripts FLOW_THREADS 2} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/lib/common.tcl

# Chain 3 loses its register at position 100: the next register takes its scan input, so the chain
# is one register shorter and inverts once less than its map says.
read_kit
read_db $::env(SHIFT_DB)
set block [ord::get_db_block]

set chain 3
set position 100
set names {}
set file [open $::env(SHIFT_MAP)]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] kind row_chain row_position name
  if {$kind eq "register" && $row_chain == $chain && $row_position in [list $position [expr {$position + 1}]]} {
    lappend names $name
  }
}
close $file
lassign $names skipped next
set skipped [$block findInst $skipped]
set next [$block findInst $next]
set input [[$skipped findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $input
puts "fault: [$next getName] now shifts from the input of [$skipped getName]"

file mkdir [file dirname $::env(FAULT_DB)]
write_db $::env(FAULT_DB)
