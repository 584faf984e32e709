# Slew and capacitance on extracted parasitics first: the spine's long nets pass the limit at SS only
# once routed.
repair_design -slew_margin 10 -cap_margin 10
# Setup by sizing, Vt and pin swaps only. On the top's extracted parasitics the setup repair's buffering
# stopped the session (signal 11 in stitchTrees, then RSZ-0074 on a net's global route). Hold follows
# on the partition's final views.
repair_timing -setup -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin
