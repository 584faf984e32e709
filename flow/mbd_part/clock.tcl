# The group clocks leave the two clock muxes at the east end; a BUFx12 root and BUFx4 to BUFx8 taps keep
# the insertion on M5 short along the strip.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set sink_cluster_size 16
set sink_cluster_diameter 20
set hold_margin 10

