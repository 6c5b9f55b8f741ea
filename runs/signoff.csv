name,figure,value
plumbago,bench_sub_interval_cycles,39
plumbago,cell_area_um2,33805.9
plumbago,core_area_um2,5.14927e+06
plumbago,die_area_um2,5.25109e+06
plumbago,excepted_endpoints,748
plumbago,exceptions,17
plumbago,hold_slack_ns,0.088543
plumbago,max_delays_ns,74.999
plumbago,period_ns,8.333
plumbago,power_mw,65.2309
plumbago,setup_slack_ns,1.03794
plumbago,synth_cells,1235
plumbago,timed_endpoints,3446
plumbago,wire_length_um,107436
solver,bench_sub_interval_cycles,39
solver,cell_area_um2,1.27086e+06
solver,core_area_um2,4.58717e+06
solver,die_area_um2,4.68377e+06
solver,excepted_endpoints,3976
solver,exceptions,8
solver,hold_slack_ns,0.038406
solver,max_delays_ns,58.333
solver,period_ns,8.333
solver,power_mw,63.4001
solver,setup_slack_ns,0.584548
solver,synth_cells,69932
solver,timed_endpoints,42262
solver,wire_length_um,5.43506e+06
