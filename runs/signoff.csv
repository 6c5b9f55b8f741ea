name,figure,value
plumbago,bench_sub_interval_cycles,65
plumbago,cell_area_um2,35144.9
plumbago,core_area_um2,4.78077e+06
plumbago,die_area_um2,4.87895e+06
plumbago,excepted_endpoints,748
plumbago,exceptions,17
plumbago,hold_slack_ns,0.090846
plumbago,max_delays_ns,74.999
plumbago,period_ns,8.333
plumbago,power_mw,56.2316
plumbago,setup_slack_ns,0.403161
plumbago,synth_cells,1227
plumbago,timed_endpoints,3434
plumbago,wire_length_um,99508.9
solver,bench_sub_interval_cycles,65
solver,cell_area_um2,1.02036e+06
solver,core_area_um2,4.25027e+06
solver,die_area_um2,4.34332e+06
solver,excepted_endpoints,4176
solver,exceptions,8
solver,hold_slack_ns,0.070603
solver,max_delays_ns,58.333
solver,period_ns,8.333
solver,power_mw,54.4119
solver,setup_slack_ns,0.429167
solver,synth_cells,50398
solver,timed_endpoints,38168
solver,wire_length_um,4.43632e+06
