name,figure,value
bicm,bench_cell_interval_cycles,8
bicm,bench_request_latency_cycles,2
bicm,bench_starved_requests,0
bicm,cell_area_um2,965571
bicm,core_area_um2,4.89668e+06
bicm,die_area_um2,5.06152e+06
bicm,excepted_endpoints,768
bicm,exceptions,18
bicm,hold_slack_ns,0.061361
bicm,max_delays_ns,22.2589
bicm,period_ns,8.6956
bicm,power_mw,54.7088
bicm,setup_slack_ns,0.172014
bicm,synth_cells,55624
bicm,timed_endpoints,79210
bicm,wire_length_um,4.81657e+06
