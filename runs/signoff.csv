name,figure,value
plumbago,bench_sub_interval_cycles,65
plumbago,cell_area_um2,34435.5
plumbago,core_area_um2,4.78077e+06
plumbago,die_area_um2,4.87895e+06
plumbago,excepted_endpoints,748
plumbago,exceptions,17
plumbago,hold_slack_ns,0.095574
plumbago,max_delays_ns,74.999
plumbago,period_ns,8.333
plumbago,power_mw,41.2698
plumbago,setup_slack_ns,1.27613
plumbago,synth_cells,1227
plumbago,timed_endpoints,3434
plumbago,wire_length_um,98986.5
solver,bench_sub_interval_cycles,65
solver,cell_area_um2,965395
solver,core_area_um2,4.25027e+06
solver,die_area_um2,4.34332e+06
solver,excepted_endpoints,4272
solver,exceptions,8
solver,hold_slack_ns,0.073782
solver,max_delays_ns,58.333
solver,period_ns,8.333
solver,power_mw,39.1018
solver,setup_slack_ns,0.666366
solver,synth_cells,42667
solver,timed_endpoints,38276
solver,wire_length_um,4.28554e+06
