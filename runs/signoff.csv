name,figure,value
bicm,bench_cell_interval_cycles,8
bicm,bench_request_latency_cycles,2
bicm,bench_starved_requests,0
bicm,cell_area_um2,1.01334e+06
bicm,core_area_um2,4.89668e+06
bicm,die_area_um2,5.06152e+06
bicm,excepted_endpoints,832
bicm,exceptions,18
bicm,hold_slack_ns,0.021661
bicm,max_delays_ns,22.2589
bicm,period_ns,8.6956
bicm,power_mw,56.7298
bicm,setup_slack_ns,0.156638
bicm,synth_cells,96842
bicm,timed_endpoints,81159
bicm,wire_length_um,4.95899e+06
bicm_eco,bench_cell_interval_cycles,8
bicm_eco,bench_request_latency_cycles,2
bicm_eco,bench_starved_requests,0
bicm_eco,cell_area_um2,980611
bicm_eco,core_area_um2,4.89668e+06
bicm_eco,die_area_um2,5.06152e+06
bicm_eco,eco_nets_rerouted,1042
bicm_eco,excepted_endpoints,776
bicm_eco,exceptions,18
bicm_eco,hold_slack_ns,0.050793
bicm_eco,max_delays_ns,22.2589
bicm_eco,period_ns,8.6956
bicm_eco,power_mw,54.8138
bicm_eco,setup_slack_ns,0.154195
bicm_eco,synth_cells,55483
bicm_eco,timed_endpoints,79394
bicm_eco,wire_length_um,4.86402e+06
