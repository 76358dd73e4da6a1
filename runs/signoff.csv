name,figure,value
mpm,bench_beats_over_four_candidates,0
mpm,bench_cycles,9868
mpm,bench_lane_gbps,400
mpm,bench_latency_cycles,18
mpm,bench_latency_net_cycles,18
mpm,cell_area_um2,5346.12
mpm,core_area_um2,87816.1
mpm,die_area_um2,147518
mpm,excepted_endpoints,548
mpm,exceptions,8
mpm,hold_slack_ns,0.005416
mpm,max_delays_ns,0.64
mpm,period_ns,0.64
mpm,power_mw,523.667
mpm,setup_slack_ns,0.01893
mpm,synth_cells,18891
mpm,timed_endpoints,41538
mpm,wire_length_um,676506
mpm_eco,bench_beats_over_four_candidates,0
mpm_eco,bench_cycles,9868
mpm_eco,bench_lane_gbps,400
mpm_eco,bench_latency_cycles,18
mpm_eco,bench_latency_net_cycles,18
mpm_eco,cell_area_um2,5359.75
mpm_eco,core_area_um2,87816.1
mpm_eco,die_area_um2,147518
mpm_eco,excepted_endpoints,548
mpm_eco,exceptions,8
mpm_eco,hold_slack_ns,0.006642
mpm_eco,max_delays_ns,0.64
mpm_eco,period_ns,0.64
mpm_eco,power_mw,523.853
mpm_eco,setup_slack_ns,0.018934
mpm_eco,synth_cells,18955
mpm_eco,timed_endpoints,41590
mpm_eco,wire_length_um,679449
mpm_lane,bench_beats_over_four_candidates,0
mpm_lane,bench_cycles,9868
mpm_lane,bench_lane_gbps,400
mpm_lane,bench_latency_cycles,18
mpm_lane,bench_latency_net_cycles,18
mpm_lane,cell_area_um2,13583.7
mpm_lane,core_area_um2,28113.2
mpm_lane,die_area_um2,28842.2
mpm_lane,excepted_endpoints,0
mpm_lane,exceptions,2
mpm_lane,hold_slack_ns,0.003494
mpm_lane,period_ns,0.64
mpm_lane,power_mw,121.482
mpm_lane,setup_slack_ns,0.013459
mpm_lane,synth_cells,67150
mpm_lane,timed_endpoints,55892
mpm_lane,wire_length_um,974519
