name,figure,value
fgp_array,bench_cycles_per_particle,13.551
fgp_array,bench_latency_max,219
fgp_array,bench_mbist_cycles,9703
fgp_array,bench_partition_cycles_per_particle,109.449
fgp_array,cell_area_um2,4724.18
fgp_array,core_area_um2,184289
fgp_array,die_area_um2,186587
fgp_array,excepted_endpoints,1517
fgp_array,exceptions,18
fgp_array,hold_slack_ns,0.004746
fgp_array,max_delays_ns,51.25
fgp_array,period_ns,1.25
fgp_array,power_mw,277.247
fgp_array,setup_slack_ns,0.010176
fgp_array,synth_cells,24515
fgp_array,timed_endpoints,50422
fgp_array,wire_length_um,403616
push_lane,bench_cycles_per_particle,13.551
push_lane,bench_latency_max,219
push_lane,bench_mbist_cycles,9704
push_lane,bench_partition_cycles_per_particle,109.449
push_lane,cell_area_um2,6763.3
push_lane,core_area_um2,18270.5
push_lane,die_area_um2,18895.7
push_lane,excepted_endpoints,0
push_lane,exceptions,4
push_lane,hold_slack_ns,0.004066
push_lane,period_ns,1.25
push_lane,power_mw,33.7439
push_lane,setup_slack_ns,0.08834
push_lane,synth_cells,46114
push_lane,timed_endpoints,43351
push_lane,wire_length_um,240829
