name,figure,value
cpi,bench_response_cycles,8141
cpi,bench_tap_accumulators,8
cpi,cell_area_um2,970686
cpi,core_area_um2,6.87534e+06
cpi,die_area_um2,6.98634e+06
cpi,excepted_endpoints,12878
cpi,exceptions,43
cpi,hold_slack_ns,0.056397
cpi,max_delays_ns,95.288
cpi,period_ns,12.019
cpi,power_mw,170.874
cpi,response_cycles_scaled,4070.5
cpi,setup_slack_ns,0.029448
cpi,synth_cells,74839
cpi,timed_endpoints,79882
cpi,wire_length_um,4.3619e+06
