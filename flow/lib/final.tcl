source flow/lib/common.tcl
source $flow_dir/setup.tcl

open_stage route
set ::clock_tree_built 1
read_constraints

# VIEWS
file mkdir $build_dir/final
write_verilog $build_dir/final/$block_name.v
write_def $build_dir/final/$block_name.def
save_stage final
