# Clock gate enables first, then setup, then hold with the margin that flat timing costs a block (4 to 6 ps).
lappend ::eco_nets {*}[advance_enable_launch 100]
repair_gate_enables 4
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 8

# Reset and time inputs meet registers that the tree clocks after the mean arrival.
detailed_placement
repair_port_hold BUFx2_ASAP7_75t_R 12 50

# After the repairs detailed routing found no access point on this untouched scan enable pin (DRT-1231),
# so its net is routed again as well.
foreach {name pin} {{u_window.sum_bytes\[120\]$_SDFFE_PP0P_} SE} {
  lappend ::eco_nets [[[[ord::get_db_block] findInst $name] findITerm $pin] getNet]
}
