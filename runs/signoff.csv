name,figure,value
cpi,bench_response_cycles,8141
cpi,bench_tap_accumulators,8
cpi,cell_area_um2,907026
cpi,core_area_um2,6.87534e+06
cpi,die_area_um2,6.98634e+06
cpi,excepted_endpoints,12691
cpi,exceptions,43
cpi,hold_slack_ns,0.058604
cpi,max_delays_ns,95.288
cpi,period_ns,12.019
cpi,power_mw,158.372
cpi,response_cycles_scaled,4070.5
cpi,setup_slack_ns,-0.998396
cpi,synth_cells,74842
cpi,timed_endpoints,69541
cpi,wire_length_um,4.7207e+06
