name,figure,value
cpi,bench_response_cycles,8141
cpi,bench_tap_accumulators,8
cpi,cell_area_um2,982765
cpi,core_area_um2,6.87534e+06
cpi,die_area_um2,6.98634e+06
cpi,excepted_endpoints,12257
cpi,exceptions,43
cpi,hold_slack_ns,0.050337
cpi,max_delays_ns,95.288
cpi,period_ns,12.019
cpi,power_mw,173.704
cpi,response_cycles_scaled,4070.5
cpi,setup_slack_ns,0.067129
cpi,synth_cells,75392
cpi,timed_endpoints,81321
cpi,wire_length_um,4.35444e+06
