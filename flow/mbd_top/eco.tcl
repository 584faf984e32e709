# Slew and capacitance on extracted parasitics first: the spine's long nets pass the limit at SS only
# once routed.
repair_design -slew_margin 10 -cap_margin 10
# Setup only, by sizing, Vt and pin swaps. On the top's extracted parasitics the setup repair's buffering
# stopped the session (signal 11 in stitchTrees, then RSZ-0074 on a net's global route). Hold is left to
# the earlier stages: the descriptor inputs' hold depends on the partition's view, and on the view from
# placement it needed about 2,000 more buffers, which the 5.4 um west band could not take (DPL-0036).
repair_timing -setup -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning
