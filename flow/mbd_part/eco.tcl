# Setup first, then hold with the margin that flat timing costs a block (4 to 6 ps).
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 8
