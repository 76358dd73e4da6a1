name,figure,value
mpm,bench_beats_over_four_candidates,0
mpm,bench_cycles,9868
mpm,bench_lane_gbps,400
mpm,bench_latency_cycles,18
mpm,bench_latency_net_cycles,18
mpm,cell_area_um2,5492.83
mpm,core_area_um2,87816.1
mpm,die_area_um2,147518
mpm,excepted_endpoints,548
mpm,exceptions,8
mpm,hold_slack_ns,0.006553
mpm,max_delays_ns,0.64
mpm,period_ns,0.64
mpm,power_mw,526.704
mpm,setup_slack_ns,0.009678
mpm,synth_cells,18966
mpm,timed_endpoints,41766
mpm,wire_length_um,688406
mpm_lane,bench_beats_over_four_candidates,0
mpm_lane,bench_cycles,9868
mpm_lane,bench_lane_gbps,400
mpm_lane,bench_latency_cycles,18
mpm_lane,bench_latency_net_cycles,18
mpm_lane,cell_area_um2,13486.9
mpm_lane,core_area_um2,28113.2
mpm_lane,die_area_um2,28842.2
mpm_lane,excepted_endpoints,0
mpm_lane,exceptions,2
mpm_lane,hold_slack_ns,0.00507
mpm_lane,period_ns,0.64
mpm_lane,power_mw,122.053
mpm_lane,setup_slack_ns,0.017377
mpm_lane,synth_cells,67150
mpm_lane,timed_endpoints,55992
mpm_lane,wire_length_um,968178
