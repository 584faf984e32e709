# The spine carries the core and APB trees and the four phase trees north to south, beside the strips'
# east ends where their clock pins sit.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set sink_cluster_size 20
set sink_cluster_diameter 40
set hold_margin 10
