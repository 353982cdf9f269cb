name,figure,value
dpd_lane,bench_tx_gsps,1.10595
dpd_lane,bench_tx_latency_cycles,16
dpd_lane,bench_tx_latency_spread,0
dpd_lane,cell_area_um2,3550.48
dpd_lane,core_area_um2,5731.69
dpd_lane,die_area_um2,5943.97
dpd_lane,excepted_endpoints,0
dpd_lane,exceptions,1
dpd_lane,hold_slack_ns,0.013433
dpd_lane,period_ns,0.9042
dpd_lane,power_mw,14.8863
dpd_lane,setup_slack_ns,0.039957
dpd_lane,synth_cells,20726
dpd_lane,timed_endpoints,17120
dpd_lane,wire_length_um,106132
dpd_lane_eco2,bench_tx_gsps,1.10595
dpd_lane_eco2,bench_tx_latency_cycles,16
dpd_lane_eco2,bench_tx_latency_spread,0
dpd_lane_eco2,cell_area_um2,3580.26
dpd_lane_eco2,core_area_um2,5731.69
dpd_lane_eco2,die_area_um2,5943.97
dpd_lane_eco2,excepted_endpoints,0
dpd_lane_eco2,exceptions,1
dpd_lane_eco2,hold_slack_ns,0.016065
dpd_lane_eco2,period_ns,0.9042
dpd_lane_eco2,power_mw,15.2106
dpd_lane_eco2,setup_slack_ns,0.029901
dpd_lane_eco2,synth_cells,20803
dpd_lane_eco2,timed_endpoints,17120
dpd_lane_eco2,wire_length_um,109992
dpd_top,bench_tx_gsps,1.10595
dpd_top,bench_tx_latency_cycles,16
dpd_top,bench_tx_latency_spread,0
dpd_top,cell_area_um2,6409.09
dpd_top,core_area_um2,48370.6
dpd_top,die_area_um2,50409.5
dpd_top,excepted_endpoints,1030
dpd_top,exceptions,11
dpd_top,hold_slack_ns,0.012733
dpd_top,max_delays_ns,2.712
dpd_top,period_ns,0.9042
dpd_top,power_mw,107.685
dpd_top,setup_slack_ns,0.022346
dpd_top,synth_cells,38312
dpd_top,timed_endpoints,36517
dpd_top,wire_length_um,332085
dpd_top_eco2,bench_tx_gsps,1.10595
dpd_top_eco2,bench_tx_latency_cycles,16
dpd_top_eco2,bench_tx_latency_spread,0
dpd_top_eco2,cell_area_um2,6366.75
dpd_top_eco2,core_area_um2,48370.6
dpd_top_eco2,die_area_um2,50409.5
dpd_top_eco2,excepted_endpoints,1030
dpd_top_eco2,exceptions,11
dpd_top_eco2,hold_slack_ns,0.014033
dpd_top_eco2,max_delays_ns,2.712
dpd_top_eco2,period_ns,0.9042
dpd_top_eco2,power_mw,108.94
dpd_top_eco2,setup_slack_ns,0.017182
dpd_top_eco2,synth_cells,38348
dpd_top_eco2,timed_endpoints,36517
dpd_top_eco2,wire_length_um,330415
