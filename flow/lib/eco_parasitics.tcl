source flow/lib/common.tcl

# Extraction rewrites every wire of the open database and drops the router's patches, the metal that it
# adds for minimum area and corner spacing. The routed stage is therefore extracted in this session,
# which saves nothing.
open_stage route 1
extract_routed
file mkdir $build_dir/eco
file copy -force $build_dir/extract/$block_name.spef $build_dir/eco/route.spef
