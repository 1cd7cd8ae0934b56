name,figure,value
ild_lane_bank,bench_burst_bytes_per_cycle,64
ild_lane_bank,bench_decode_bytes_per_cycle,32
ild_lane_bank,bench_latency_cycles,14
ild_lane_bank,cell_area_um2,4201.12
ild_lane_bank,core_area_um2,6648.77
ild_lane_bank,die_area_um2,7005.69
ild_lane_bank,excepted_endpoints,0
ild_lane_bank,exceptions,2
ild_lane_bank,hold_slack_ns,0.009047
ild_lane_bank,period_ns,1.111
ild_lane_bank,power_mw,13.3776
ild_lane_bank,setup_slack_ns,0.021353
ild_lane_bank,synth_cells,24397
ild_lane_bank,timed_endpoints,21688
ild_lane_bank,wire_length_um,146954
ild_queue,bench_burst_bytes_per_cycle,64
ild_queue,bench_decode_bytes_per_cycle,32
ild_queue,bench_latency_cycles,14
ild_queue,cell_area_um2,1689.72
ild_queue,core_area_um2,5790.56
ild_queue,die_area_um2,7095.79
ild_queue,excepted_endpoints,0
ild_queue,exceptions,2
ild_queue,hold_slack_ns,0.011481
ild_queue,period_ns,1.111
ild_queue,power_mw,106.678
ild_queue,setup_slack_ns,0.021594
ild_queue,synth_cells,9000
ild_queue,timed_endpoints,10992
ild_queue,wire_length_um,176514
ild_top,bench_burst_bytes_per_cycle,64
ild_top,bench_decode_bytes_per_cycle,32
ild_top,bench_latency_cycles,14
ild_top,cell_area_um2,3451.99
ild_top,core_area_um2,46436.4
ild_top,die_area_um2,47508.9
ild_top,excepted_endpoints,344
ild_top,exceptions,14
ild_top,hold_slack_ns,0.010274
ild_top,max_delays_ns,1
ild_top,period_ns,1.111
ild_top,power_mw,169.268
ild_top,setup_slack_ns,0.030771
ild_top,synth_cells,18010
ild_top,timed_endpoints,20760
ild_top,wire_length_um,284007
