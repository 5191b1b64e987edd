name,figure,value
swa_stream,cell_area_um2,407277
swa_stream,core_area_um2,1.64298e+06
swa_stream,die_area_um2,1.68453e+06
swa_stream,excepted_endpoints,3165
swa_stream,exceptions,17
swa_stream,hold_slack_ns,0.04133
swa_stream,max_delays_ns,49.7
swa_stream,period_ns,9.7
swa_stream,power_mw,17.2843
swa_stream,setup_slack_ns,0.118125
swa_stream,synth_cells,12734
swa_stream,timed_endpoints,22917
swa_stream,wire_length_um,1.25523e+06
swa_top,bench_fetch_latency_cycles,7
swa_top,bench_sustained_mbps,1188
swa_top,cell_area_um2,481495
swa_top,core_area_um2,1.49471e+07
swa_top,die_area_um2,1.50662e+07
swa_top,excepted_endpoints,204
swa_top,exceptions,19
swa_top,hold_slack_ns,0.070261
swa_top,max_delays_ns,49.7
swa_top,period_ns,9.7
swa_top,power_mw,85.9142
swa_top,setup_slack_ns,0.141527
swa_top,synth_cells,14624
swa_top,timed_endpoints,25094
swa_top,wire_length_um,5.22502e+06
