name,figure,value
npa,adaptations_per_us,800
npa,bench_adapt_per_kcycle,1000
npa,bench_latency_cycles,21
npa,bench_rw_distance,13
npa,bench_traffic_end_ns,8802
npa,bench_traffic_start_ns,1927
npa,cell_area_um2,6078.26
npa,core_area_um2,22931.7
npa,die_area_um2,24370.5
npa,excepted_endpoints,2156
npa,exceptions,10
npa,hold_slack_ns,0.010892
npa,max_delays_ns,6.25
npa,period_ns,1.25
npa,power_mw,81.9278
npa,setup_slack_ns,0.134134
npa,synth_cells,33652
npa,timed_endpoints,38830
npa,wire_length_um,289860
npa_1000,adaptations_per_us,1000
npa_1000,bench_adapt_per_kcycle,1000
npa_1000,bench_latency_cycles,21
npa_1000,bench_rw_distance,13
npa_1000,bench_traffic_end_ns,7167
npa_1000,bench_traffic_start_ns,1667
npa_1000,cell_area_um2,6247.36
npa_1000,core_area_um2,22931.7
npa_1000,die_area_um2,24370.5
npa_1000,excepted_endpoints,2162
npa_1000,exceptions,10
npa_1000,hold_slack_ns,0.009988
npa_1000,max_delays_ns,6
npa_1000,period_ns,1
npa_1000,power_mw,102.205
npa_1000,setup_slack_ns,0.045574
npa_1000,synth_cells,34352
npa_1000,timed_endpoints,38842
npa_1000,wire_length_um,294615
npa_900,adaptations_per_us,900.09
npa_900,bench_adapt_per_kcycle,1000
npa_900,bench_latency_cycles,21
npa_900,bench_rw_distance,13
npa_900,bench_traffic_end_ns,7888
npa_900,bench_traffic_start_ns,1777
npa_900,cell_area_um2,6136.18
npa_900,core_area_um2,22931.7
npa_900,die_area_um2,24370.5
npa_900,excepted_endpoints,2158
npa_900,exceptions,10
npa_900,hold_slack_ns,0.011819
npa_900,max_delays_ns,6.111
npa_900,period_ns,1.111
npa_900,power_mw,91.628
npa_900,setup_slack_ns,0.092308
npa_900,synth_cells,33968
npa_900,timed_endpoints,38842
npa_900,wire_length_um,295112
npa_eco,adaptations_per_us,800
npa_eco,bench_adapt_per_kcycle,1000
npa_eco,bench_latency_cycles,21
npa_eco,bench_rw_distance,13
npa_eco,bench_traffic_end_ns,8802
npa_eco,bench_traffic_start_ns,1927
npa_eco,cell_area_um2,6082.94
npa_eco,core_area_um2,22931.7
npa_eco,die_area_um2,24370.5
npa_eco,excepted_endpoints,2162
npa_eco,exceptions,10
npa_eco,hold_slack_ns,0.010892
npa_eco,max_delays_ns,6.25
npa_eco,period_ns,1.25
npa_eco,power_mw,81.931
npa_eco,setup_slack_ns,0.134134
npa_eco,synth_cells,33668
npa_eco,timed_endpoints,38842
npa_eco,wire_length_um,291048
npa_metal,adaptations_per_us,1000
npa_metal,bench_adapt_per_kcycle,1000
npa_metal,bench_latency_cycles,21
npa_metal,bench_rw_distance,13
npa_metal,bench_traffic_end_ns,7167
npa_metal,bench_traffic_start_ns,1667
npa_metal,cell_area_um2,6256.8
npa_metal,core_area_um2,22931.7
npa_metal,die_area_um2,24370.5
npa_metal,excepted_endpoints,2168
npa_metal,exceptions,10
npa_metal,hold_slack_ns,0.007967
npa_metal,max_delays_ns,6
npa_metal,period_ns,1
npa_metal,power_mw,101.345
npa_metal,setup_slack_ns,0.043463
npa_metal,synth_cells,34232
npa_metal,timed_endpoints,39064
npa_metal,wire_length_um,292785
npa_reset,adaptations_per_us,1000
npa_reset,bench_adapt_per_kcycle,1000
npa_reset,bench_latency_cycles,21
npa_reset,bench_rw_distance,13
npa_reset,bench_traffic_end_ns,7167
npa_reset,bench_traffic_start_ns,1667
npa_reset,cell_area_um2,6259.19
npa_reset,core_area_um2,22931.7
npa_reset,die_area_um2,24370.5
npa_reset,excepted_endpoints,2066
npa_reset,exceptions,10
npa_reset,hold_slack_ns,0.010131
npa_reset,max_delays_ns,6
npa_reset,period_ns,1
npa_reset,power_mw,101.401
npa_reset,setup_slack_ns,0.056946
npa_reset,synth_cells,34203
npa_reset,timed_endpoints,39098
npa_reset,wire_length_um,300013
npa_spare,adaptations_per_us,1000
npa_spare,bench_adapt_per_kcycle,1000
npa_spare,bench_latency_cycles,21
npa_spare,bench_rw_distance,13
npa_spare,bench_traffic_end_ns,7167
npa_spare,bench_traffic_start_ns,1667
npa_spare,cell_area_um2,6256.8
npa_spare,core_area_um2,22931.7
npa_spare,die_area_um2,24370.5
npa_spare,excepted_endpoints,2162
npa_spare,exceptions,10
npa_spare,hold_slack_ns,0.007967
npa_spare,max_delays_ns,6
npa_spare,period_ns,1
npa_spare,power_mw,101.344
npa_spare,setup_slack_ns,0.043463
npa_spare,synth_cells,34352
npa_spare,timed_endpoints,39052
npa_spare,wire_length_um,292075
