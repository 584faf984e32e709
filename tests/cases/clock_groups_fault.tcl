# Deliberate test bug: four delay buffers after the first group mux put the groups about 100 ps apart,
# so scripts/check_clock_groups.tcl must fail on the database written here.
source flow/lib/common.tcl
source flow/lib/clock_balance.tcl
read_kit
read_db $::env(TARGET_DB)
set mux [lindex [group_muxes] 0]
for {set step 0} {$step < 4} {incr step} {
  set net [[$mux findITerm Y] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name clock_groups_fault_$step
}
file mkdir $build_dir/faults
write_db $build_dir/faults/clock_groups_fault.odb
