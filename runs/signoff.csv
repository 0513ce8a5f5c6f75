name,figure,value
acr,bench_search_cycles,16394
acr,bench_segment_cycles,38400
acr,cell_area_um2,947035
acr,core_area_um2,5.28436e+06
acr,die_area_um2,5.38739e+06
acr,excepted_endpoints,4854
acr,exceptions,14
acr,hold_slack_ns,0.044469
acr,max_delays_ns,8.68
acr,period_ns,8.68
acr,power_mw,56.4854
acr,setup_slack_ns,0.00682
acr,synth_cells,52170
acr,timed_endpoints,35093
acr,wire_length_um,3.64301e+06
acr_eco,bench_search_cycles,16394
acr_eco,bench_segment_cycles,38400
acr_eco,cell_area_um2,947035
acr_eco,core_area_um2,5.28436e+06
acr_eco,die_area_um2,5.38739e+06
acr_eco,excepted_endpoints,4870
acr_eco,exceptions,14
acr_eco,hold_slack_ns,0.044469
acr_eco,max_delays_ns,8.68
acr_eco,period_ns,8.68
acr_eco,power_mw,56.5915
acr_eco,setup_slack_ns,0.006821
acr_eco,synth_cells,52051
acr_eco,timed_endpoints,35141
acr_eco,wire_length_um,3.66098e+06
