name,figure,value
acr,bench_search_cycles,16394
acr,bench_segment_cycles,38400
acr,cell_area_um2,929047
acr,core_area_um2,5.28436e+06
acr,die_area_um2,5.38739e+06
acr,excepted_endpoints,4872
acr,exceptions,14
acr,hold_slack_ns,0.004728
acr,max_delays_ns,8.68
acr,period_ns,8.68
acr,power_mw,37.9612
acr,setup_slack_ns,0.11011
acr,synth_cells,48202
acr,timed_endpoints,35259
acr,wire_length_um,3.50985e+06
acr_eco,bench_search_cycles,16394
acr_eco,bench_segment_cycles,38400
acr_eco,cell_area_um2,929047
acr_eco,core_area_um2,5.28436e+06
acr_eco,die_area_um2,5.38739e+06
acr_eco,excepted_endpoints,4888
acr_eco,exceptions,14
acr_eco,hold_slack_ns,0.004728
acr_eco,max_delays_ns,8.68
acr_eco,period_ns,8.68
acr_eco,power_mw,38.0352
acr_eco,setup_slack_ns,0.109766
acr_eco,synth_cells,48217
acr_eco,timed_endpoints,35307
acr_eco,wire_length_um,3.53156e+06
