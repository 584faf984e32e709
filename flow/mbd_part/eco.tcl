# Functional repairs on the routed partition's extracted parasitics. Port registers first, since moving
# one changes its paths: 3 of 2,206 were clocked up to 50 ps after the mean at SS against a window of
# 47 ps (run mbd_part_tracks), and the flow reads them about 6 ps earlier than sign-off. Then clock gate
# enables, slew and capacitance (one pin was 0.3 fF over), setup with a margin for the reroute, and hold
# with the margin that flat timing costs a block (4 to 6 ps).
balance_port_registers {clk scan_clk_* scan_en test_mode} 38 40 slow
advance_enable_launch 100
repair_gate_enables 4
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin

# Reset and time inputs meet registers that the tree clocks after the mean arrival.
detailed_placement
repair_port_hold BUFx2_ASAP7_75t_R 12 50 $eco_hold_margin
