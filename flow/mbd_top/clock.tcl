# The spine carries the core and APB trees and the four phase trees north to south, beside the strips'
# east ends where their clock pins sit.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set sink_cluster_size 20
set sink_cluster_diameter 20
set hold_margin 10
set slew_margin 20
set core_clock_mux u_test.u_core_clock_mux.u_and_or
set apb_clock_mux u_test.u_apb_clock_mux.u_and_or
set phase_clock_muxes {u_test.g_phase*.u_clock_mux.u_and_or}
set trunk_buffer BUFx12_ASAP7_75t_R
set spine_levels 4
set spine_segment 45.0
# The partitions can be clocked ahead of the top's registers by this much. A view from placement, with
# neither tree nor input buffers, needed 60 ps for the descriptor inputs' hold at FF; a view with the
# partition's tree needs none, and 60 ps there cost the merge's skid buffers 80 ps of hold. The routed
# partition is clocked 20 ps after the top instead: balanced at FF, it runs about 70 ps ahead of the top
# at SS, which left the synchronized reset 100 ps short at the end strips' rst_n pins.
set partition_clock_advance -20.0
