name,figure,value
mda_lane,bench_busy_end_ns,38272
mda_lane,bench_busy_start_ns,2657.32
mda_lane,bench_cycles,47332
mda_lane,bench_idle_armed_end_ns,295721
mda_lane,bench_idle_armed_start_ns,281810
mda_lane,bench_idle_done_end_ns,53078.6
mda_lane,bench_idle_done_start_ns,39166.6
mda_lane,bench_idle_pause_end_ns,314547
mda_lane,bench_idle_pause_start_ns,300635
mda_lane,bench_throughput_mbins_s,460.03
mda_lane,cell_area_um2,398566
mda_lane,core_area_um2,1.41862e+06
mda_lane,die_area_um2,1.43998e+06
mda_lane,excepted_endpoints,0
mda_lane,exceptions,4
mda_lane,hold_slack_ns,0.001683
mda_lane,period_ns,8.695
mda_lane,power_mw,8.71929
mda_lane,setup_slack_ns,0.477187
mda_lane,synth_cells,35439
mda_lane,timed_endpoints,11190
mda_lane,wire_length_um,988140
mda_top,bench_busy_end_ns,38272
mda_top,bench_busy_start_ns,2657.32
mda_top,bench_cycles,47332
mda_top,bench_idle_armed_end_ns,295721
mda_top,bench_idle_armed_start_ns,281810
mda_top,bench_idle_done_end_ns,53078.6
mda_top,bench_idle_done_start_ns,39166.6
mda_top,bench_idle_pause_end_ns,314547
mda_top,bench_idle_pause_start_ns,300635
mda_top,bench_throughput_mbins_s,460.03
mda_top,cell_area_um2,652039
mda_top,core_area_um2,8.23922e+06
mda_top,die_area_um2,8.28316e+06
mda_top,excepted_endpoints,4804
mda_top,exceptions,9
mda_top,hold_slack_ns,0.050455
mda_top,max_delays_ns,26.085
mda_top,period_ns,8.695
mda_top,power_mw,52.6178
mda_top,setup_slack_ns,0.063825
mda_top,synth_cells,25523
mda_top,timed_endpoints,25576
mda_top,wire_length_um,3.52746e+06
