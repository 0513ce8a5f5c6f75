name,figure,value
acr,bench_search_cycles,16394
acr,bench_segment_cycles,38400
acr,cell_area_um2,872075
acr,core_area_um2,5.28436e+06
acr,die_area_um2,5.38739e+06
acr,excepted_endpoints,4994
acr,exceptions,14
acr,hold_slack_ns,0.047377
acr,max_delays_ns,8.68
acr,period_ns,8.68
acr,power_mw,27.8632
acr,setup_slack_ns,0.093991
acr,synth_cells,48202
acr,timed_endpoints,35435
acr,wire_length_um,3.43485e+06
acr_eco,bench_search_cycles,16394
acr_eco,bench_segment_cycles,38400
acr_eco,cell_area_um2,872075
acr_eco,core_area_um2,5.28436e+06
acr_eco,die_area_um2,5.38739e+06
acr_eco,excepted_endpoints,5010
acr_eco,exceptions,14
acr_eco,hold_slack_ns,0.047103
acr_eco,max_delays_ns,8.68
acr_eco,period_ns,8.68
acr_eco,power_mw,27.9289
acr_eco,setup_slack_ns,0.093993
acr_eco,synth_cells,48217
acr_eco,timed_endpoints,35483
acr_eco,wire_length_um,3.45614e+06
