name,figure,value
ild_lane_bank,bench_burst_bytes_per_cycle,64
ild_lane_bank,bench_decode_bytes_per_cycle,32
ild_lane_bank,bench_latency_cycles,14
ild_lane_bank,cell_area_um2,5687.34
ild_lane_bank,core_area_um2,8930.25
ild_lane_bank,die_area_um2,9343.16
ild_lane_bank,excepted_endpoints,0
ild_lane_bank,exceptions,2
ild_lane_bank,hold_slack_ns,0.010518
ild_lane_bank,period_ns,1.111
ild_lane_bank,power_mw,16.9972
ild_lane_bank,setup_slack_ns,0.016182
ild_lane_bank,synth_cells,30936
ild_lane_bank,timed_endpoints,30708
ild_lane_bank,wire_length_um,195070
ild_queue,bench_burst_bytes_per_cycle,64
ild_queue,bench_decode_bytes_per_cycle,32
ild_queue,bench_latency_cycles,14
ild_queue,cell_area_um2,1834.11
ild_queue,core_area_um2,5790.56
ild_queue,die_area_um2,7095.79
ild_queue,excepted_endpoints,0
ild_queue,exceptions,2
ild_queue,hold_slack_ns,0.01278
ild_queue,period_ns,1.111
ild_queue,power_mw,107.161
ild_queue,setup_slack_ns,0.016016
ild_queue,synth_cells,8509
ild_queue,timed_endpoints,10992
ild_queue,wire_length_um,188065
ild_top,bench_burst_bytes_per_cycle,64
ild_top,bench_decode_bytes_per_cycle,32
ild_top,bench_latency_cycles,14
ild_top,cell_area_um2,4278.36
ild_top,core_area_um2,58417.69
ild_top,die_area_um2,59630.16
ild_top,excepted_endpoints,344
ild_top,exceptions,14
ild_top,hold_slack_ns,0.011175
ild_top,max_delays_ns,1
ild_top,period_ns,1.111
ild_top,power_mw,186.532
ild_top,setup_slack_ns,0.015705
ild_top,synth_cells,18010
ild_top,timed_endpoints,20760
ild_top,wire_length_um,325951
