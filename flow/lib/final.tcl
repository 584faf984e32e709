source flow/lib/common.tcl
source $flow_dir/setup.tcl

open_stage eco 1

# VIEWS
file mkdir $build_dir/final
write_verilog $build_dir/final/$block_name.v
write_def $build_dir/final/$block_name.def
write_abstract_lef -bloat_occupied_layers $build_dir/final/$block_name.lef
save_stage final
extract_routed
file copy -force $build_dir/extract/$block_name.spef $build_dir/final/$block_name.spef
write_sdc $build_dir/final/$block_name.sdc
report_stage final
