set top_module mbd_top
set partition mbd_part
set partition_count 8
set hardened {mbd_part}
set hardened_parameters {TABLE_ENTRIES}

# scan
set scan_enable_port scan_en

# floorplan
set strip_channel 5.4
set spine_width 25.92
set core_margin 2.16
set strip_halo 1.08

# placement and routing
set place_density 0.55
set signal_layers M2-M7
set clock_layers M4-M7
