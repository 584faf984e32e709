# Slew and capacitance first: a driver is sized up, or a BUFx4 beside it takes its farthest loads. A
# long spine net keeps its slew miss, since a buffer beside the driver leaves the wire as long. Setup is
# repaired at the slow corner by sizing alone, with SLVT kept under 34% of the cells, and hold by
# buffers in front of the failing endpoints, within 10 um, while the endpoint keeps 10 ps of setup slack
# (2 ps where its hold would fail without the buffer).
# With eco_vt_only set, sizing takes swaps of Vt alone, hold goes to a higher Vt on the path's cells
# instead of buffers, and no wire changes: setup to 10 ps above zero at SS, hold to the block's margin at
# FF while every endpoint that a swapped cell reaches keeps 20 ps of setup at SS and 100 ps at FF.
if {$eco_vt_only} {
  repair_electrical BUFx4_ASAP7_75t_R 0
  if {$corner eq "slow"} {
    size_for_setup 5 4 0.34
  } else {
    swap_for_hold $eco_hold_margin 20 100 2.5 3
  }
  return
}
repair_electrical BUFx4_ASAP7_75t_R 0
if {$corner eq "slow"} {
  size_for_setup 5 4 0.34
}
buffer_for_hold BUFx2_ASAP7_75t_R $eco_hold_margin 10 2 3 10000 26
