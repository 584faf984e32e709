name,figure,value
mbd_part,bench_cycles,7205
mbd_part,bench_desc_per_kcycle,1000
mbd_part,bench_workload_from_ns,1193
mbd_part,bench_workload_to_ns,5929
mbd_part,cell_area_um2,6087.65
mbd_part,core_area_um2,13586.2
mbd_part,die_area_um2,14117.2
mbd_part,excepted_endpoints,6
mbd_part,exceptions,15
mbd_part,hold_slack_ns,0.006059
mbd_part,max_delays_ns,2
mbd_part,period_ns,0.941
mbd_part,power_mw,22.2681
mbd_part,setup_slack_ns,0.008718
mbd_part,synth_cells,35588
mbd_part,timed_endpoints,39731
mbd_part,wire_length_um,262141
mbd_top,bench_bursting_from_ns,2148
mbd_top,bench_bursting_to_ns,6342
mbd_top,bench_cycles,6732
mbd_top,bench_desc_per_kcycle,1000
mbd_top,bench_shift_from_ns,5
mbd_top,bench_shift_to_ns,1506
mbd_top,cell_area_um2,2711.24
mbd_top,core_area_um2,140071
mbd_top,die_area_um2,142074
mbd_top,excepted_endpoints,516
mbd_top,exceptions,25
mbd_top,hold_slack_ns,0.005013
mbd_top,max_delays_ns,8.941
mbd_top,period_ns,0.941
mbd_top,power_mw,184.796
mbd_top,setup_slack_ns,0.021797
mbd_top,synth_cells,10931
mbd_top,timed_endpoints,10941
mbd_top,wire_length_um,446460
