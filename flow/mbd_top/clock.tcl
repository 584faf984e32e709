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
set spine_levels 4

# Trunks of the spine tree and the pin trees. A stage spans up to about one strip pitch on an LVT x16
# buffer. With RVT x12 stages of 45 um the partitions' clk pins sat 416 ps down their tree at SS, and
# 252 ps with these.
set trunk_buffer BUFx16f_ASAP7_75t_L
set spine_segment 92.0
set pin_tree_offsets {4.0 6.0 8.0 10.0 12.0}   ;# clk and the four phases, um from the spine's west edge
# Clock nets spanning trunk_rule_length um or more get twice the minimum spacing (flow/lib/top_repair.tcl).
set clock_ports {clk pclk scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3}
set trunk_rule_length 40.0

# The partitions' clk pins are balanced at the mean of the SS and FF mismatch, since their trees and
# the top's scale differently between the corners, and the partitions are clocked 20 ps after the
# top's registers, which the merge's skid buffers need for hold at FF. The phase trees are balanced at
# SS, where the partitions' own group trees spread most.
set partition_balance_arrival arrival_middle_rise
set phase_balance_arrival arrival_max_rise
set partition_clock_advance -20.0

# Phase 0 also clocks the top's registers, through the core and APB muxes' scan inputs. The partitions'
# views carry clk's clock tree paths alone, whose middle lies between the two group trees, and phase 0
# reaches group A, the later one: on run closure_trunk_spacing the top's registers sat flat at
# 381.0 to 421.7 ps at FF and the partitions' phase 0 registers at 411.3 to 493.0 ps (676.2 to 698.8
# and 680.4 to 774.1 ps at SS), 112.0 ps through the hierarchy at FF. The top's registers are therefore
# balanced phase_register_delay ps (SS) later than the phase trees, which puts them in the partitions'
# window at both corners. The delay stands in front of the muxes' scan inputs, so it reaches shift and
# capture, and the functional clocks do not pass it.
set phase_register_delay 40.0
