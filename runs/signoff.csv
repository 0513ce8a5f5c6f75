name,figure,value
acr,bench_search_cycles,16394
acr,bench_segment_cycles,38400
acr,cell_area_um2,923085
acr,core_area_um2,5.28436e+06
acr,die_area_um2,5.38739e+06
acr,excepted_endpoints,4860
acr,exceptions,14
acr,hold_slack_ns,0.048203
acr,max_delays_ns,8.68
acr,period_ns,8.68
acr,power_mw,56.1859
acr,setup_slack_ns,-0.192434
acr,synth_cells,52170
acr,timed_endpoints,35096
acr,wire_length_um,3.60658e+06
