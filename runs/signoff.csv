name,figure,value
ild_lane_bank,bench_burst_bytes_per_cycle,64
ild_lane_bank,bench_decode_bytes_per_cycle,32
ild_lane_bank,bench_latency_cycles,14
ild_lane_bank,cell_area_um2,3704.84
ild_lane_bank,core_area_um2,5838.49
ild_lane_bank,die_area_um2,6173.24
ild_lane_bank,excepted_endpoints,0
ild_lane_bank,exceptions,2
ild_lane_bank,hold_slack_ns,0.010768
ild_lane_bank,period_ns,1.111
ild_lane_bank,power_mw,7.86376
ild_lane_bank,setup_slack_ns,0.012718
ild_lane_bank,synth_cells,20140
ild_lane_bank,timed_endpoints,22026
ild_lane_bank,wire_length_um,136301
ild_queue,bench_burst_bytes_per_cycle,64
ild_queue,bench_decode_bytes_per_cycle,32
ild_queue,bench_latency_cycles,14
ild_queue,cell_area_um2,1676.51
ild_queue,core_area_um2,5790.56
ild_queue,die_area_um2,7095.79
ild_queue,excepted_endpoints,0
ild_queue,exceptions,2
ild_queue,hold_slack_ns,0.012729
ild_queue,period_ns,1.111
ild_queue,power_mw,106.636
ild_queue,setup_slack_ns,0.018895
ild_queue,synth_cells,9259
ild_queue,timed_endpoints,11014
ild_queue,wire_length_um,175753
ild_top,bench_burst_bytes_per_cycle,64
ild_top,bench_decode_bytes_per_cycle,32
ild_top,bench_latency_cycles,14
ild_top,cell_area_um2,3327.74
ild_top,core_area_um2,42065
ild_top,die_area_um2,43082.2
ild_top,excepted_endpoints,348
ild_top,exceptions,14
ild_top,hold_slack_ns,0.010547
ild_top,max_delays_ns,1
ild_top,period_ns,1.111
ild_top,power_mw,143.696
ild_top,setup_slack_ns,0.048049
ild_top,synth_cells,17142
ild_top,timed_endpoints,21194
ild_top,wire_length_um,286253
ild_top_eco,bench_burst_bytes_per_cycle,64
ild_top_eco,bench_decode_bytes_per_cycle,32
ild_top_eco,bench_latency_cycles,14
ild_top_eco,cell_area_um2,3359
ild_top_eco,core_area_um2,42065
ild_top_eco,die_area_um2,43082.2
ild_top_eco,excepted_endpoints,344
ild_top_eco,exceptions,14
ild_top_eco,hold_slack_ns,0.01244
ild_top_eco,max_delays_ns,1
ild_top_eco,period_ns,1.111
ild_top_eco,power_mw,144.708
ild_top_eco,setup_slack_ns,0.048504
ild_top_eco,synth_cells,17081
ild_top_eco,timed_endpoints,21184
ild_top_eco,wire_length_um,296227
