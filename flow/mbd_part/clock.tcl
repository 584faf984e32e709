# The two group muxes stand where the groups meet, and each group's tree starts there. LVT buffers took
# the insertion at the slow corner from about 565 ps to 466 ps after the tree.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set sink_cluster_size 16
set sink_cluster_diameter 20
set hold_margin 10

# group balance
# One BUFx4 LVT moved the gap by 21 to 26 ps at SS, so matching stops within half of that.
set group_driver BUFx12f_ASAP7_75t_L
set group_delay_buffer BUFx4_ASAP7_75t_L
set group_tolerance_ps 11

# Global route repairs to 20 ps of setup slack. Routing again after the repairs took back about 20 ps of
# what the repairs had estimated, twice in a row (-20.8 ps and -20.1 ps after repairing to 0 ps).
set setup_margin 20
