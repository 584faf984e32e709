set ::env(FLOW_BUILD) [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/$::env(FLOW_BLOCK)"}]
set ::env(FLOW_THREADS) [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 2}]
source flow/lib/common.tcl

read_kit
read_db $::env(VIEW_DB)
set_wires

file mkdir $::env(VIEW_OUT)
write_verilog $::env(VIEW_OUT)/$block_name.v

# Placement estimates only, for flat timing before a routed run: every net is its Steiner tree on the
# kit's layer values. The file is written once for each corner as BLOCK_slow.spef and BLOCK_fast.spef.
estimate_parasitics -placement -spef_file $::env(VIEW_OUT)/$block_name.spef
