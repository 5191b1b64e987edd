name,figure,value
swa_stream,cell_area_um2,406574
swa_stream,core_area_um2,1.64689e+06
swa_stream,die_area_um2,1.68851e+06
swa_stream,excepted_endpoints,2637
swa_stream,exceptions,17
swa_stream,hold_slack_ns,0.035346
swa_stream,max_delays_ns,49.7
swa_stream,period_ns,9.7
swa_stream,power_mw,18.0991
swa_stream,setup_slack_ns,0.182056
swa_stream,synth_cells,12473
swa_stream,timed_endpoints,23721
swa_stream,wire_length_um,1.17786e+06
swa_top,bench_fetch_latency_cycles,9
swa_top,bench_sustained_mbps,1188
swa_top,cell_area_um2,481199
swa_top,core_area_um2,1.49599e+07
swa_top,die_area_um2,1.50792e+07
swa_top,excepted_endpoints,192
swa_top,exceptions,19
swa_top,hold_slack_ns,0.084163
swa_top,max_delays_ns,49.7
swa_top,period_ns,9.7
swa_top,power_mw,89.3159
swa_top,setup_slack_ns,0.138114
swa_top,synth_cells,14233
swa_top,timed_endpoints,25068
swa_top,wire_length_um,5.21606e+06
