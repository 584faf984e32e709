set top_module mbd_part

# scan
set scan_enable_port scan_en
set functional_test_ports {scan_en 0 test_mode 0}
set group_clock_ports {scan_clk_a scan_clk_b}
# Group A (west) gets one chain less than group B, because the top's own registers shift on group A's
# phase in the even partitions.
set chains_per_group {6 7}
set group_tolerance 0.02                         ;# between the groups' mean chain lengths

# floorplan
set target_utilization 0.53
set die_area_limit 14120
set core_margin 1.08
set macro_halo 1.08
set west_column 13.5
set strap_pitch 5.4
set strap_offset 0.3
set east_column 10.8

# placement and routing
set place_density 0.62
set signal_layers M2-M6
set bare_ports {clk test_mode scan_en}
set port_buffer_reach 10                         ;# um from an output's last buffer to its pin
set clock_layers M4-M6

# eco
# The stage repairs by sizing and by hold buffers beside their endpoints and routes only the changed nets
# again. On run mbd_part_clock_groups it cleared the capture hold miss, but the rerouted output of one
# resized buffer and a clock net kept meeting held wires at corner spacing markers through four rounds
# (run eco_local). The partition therefore takes swaps of Vt alone, which change no wire: on the
# release database they read +10.1 ps of setup in every mode and corner, from -36.3 ps, with 22 cells
# swapped (run eco_vt_only).
set eco_repair 1
set eco_vt_only 1
set eco_hold_margin 10
set clock_reroute_slew_ps 50                     ;# TT, against 60 ps; the tree reaches 40 ps
