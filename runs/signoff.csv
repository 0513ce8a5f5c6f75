name,figure,value
acr,bench_search_cycles,16394
acr,bench_segment_cycles,38400
acr,cell_area_um2,900311
acr,core_area_um2,5.28436e+06
acr,die_area_um2,5.38739e+06
acr,excepted_endpoints,4964
acr,exceptions,14
acr,hold_slack_ns,0.065061
acr,max_delays_ns,8.68
acr,period_ns,8.68
acr,power_mw,28.7007
acr,setup_slack_ns,0.186271
acr,synth_cells,48650
acr,timed_endpoints,35700
acr,wire_length_um,3.47537e+06
acr_eco,bench_search_cycles,16394
acr_eco,bench_segment_cycles,38400
acr_eco,cell_area_um2,900311
acr_eco,core_area_um2,5.28436e+06
acr_eco,die_area_um2,5.38739e+06
acr_eco,excepted_endpoints,4980
acr_eco,exceptions,14
acr_eco,hold_slack_ns,0.065731
acr_eco,max_delays_ns,8.68
acr_eco,period_ns,8.68
acr_eco,power_mw,28.7667
acr_eco,setup_slack_ns,0.149181
acr_eco,synth_cells,48507
acr_eco,timed_endpoints,35748
acr_eco,wire_length_um,3.49822e+06
