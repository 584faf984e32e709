name,figure,value
mbd_part,bench_cycles,7205
mbd_part,bench_desc_per_kcycle,1000
mbd_part,bench_workload_from_ns,1193
mbd_part,bench_workload_to_ns,5929
mbd_part,cell_area_um2,6110.59
mbd_part,core_area_um2,13586.2
mbd_part,die_area_um2,14117.2
mbd_part,excepted_endpoints,6
mbd_part,exceptions,15
mbd_part,hold_slack_ns,0.003085
mbd_part,max_delays_ns,2
mbd_part,period_ns,0.941
mbd_part,power_mw,22.2923
mbd_part,setup_slack_ns,0.004776
mbd_part,synth_cells,35791
mbd_part,timed_endpoints,39711
mbd_part,wire_length_um,267657
mbd_top,bench_bursting_from_ns,2148
mbd_top,bench_bursting_to_ns,6342
mbd_top,bench_cycles,6732
mbd_top,bench_desc_per_kcycle,1000
mbd_top,bench_shift_from_ns,5
mbd_top,bench_shift_to_ns,1506
mbd_top,cell_area_um2,2799.02
mbd_top,core_area_um2,140071
mbd_top,die_area_um2,142074
mbd_top,excepted_endpoints,510
mbd_top,exceptions,21
mbd_top,hold_slack_ns,0.006632
mbd_top,max_delays_ns,2.941
mbd_top,period_ns,0.941
mbd_top,power_mw,185.279
mbd_top,setup_slack_ns,0.019979
mbd_top,synth_cells,10926
mbd_top,timed_endpoints,10941
mbd_top,wire_length_um,449034
