name,figure,value
betanzos,bench_event_rate_mps,675
betanzos,bench_latency_cycles,12
betanzos,bench_spread_rate_mps,4050.2
betanzos,cell_area_um2,14910.7
betanzos,core_area_um2,57018.1
betanzos,die_area_um2,58075.9
betanzos,excepted_endpoints,446
betanzos,exceptions,11
betanzos,hold_slack_ns,0.007749
betanzos,max_delays_ns,10.7407
betanzos,period_ns,0.7407
betanzos,power_mw,189.869
betanzos,setup_slack_ns,0.019892
betanzos,synth_cells,67043
betanzos,timed_endpoints,112252
betanzos,wire_length_um,1.30633e+06
