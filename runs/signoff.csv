name,figure,value
plumbago,bench_sub_interval_cycles,65
plumbago,cell_area_um2,39194.7
plumbago,core_area_um2,4.78077e+06
plumbago,die_area_um2,4.87895e+06
plumbago,excepted_endpoints,480
plumbago,exceptions,17
plumbago,hold_slack_ns,0.222013
plumbago,max_delays_ns,72.221
plumbago,period_ns,7.407
plumbago,power_mw,47.1942
plumbago,setup_slack_ns,0.799733
plumbago,synth_cells,1261
plumbago,timed_endpoints,3044
plumbago,wire_length_um,120468
plumbago-eco,bench_sub_interval_cycles,65
plumbago-eco,cell_area_um2,35471.5
plumbago-eco,core_area_um2,4.78077e+06
plumbago-eco,die_area_um2,4.87895e+06
plumbago-eco,excepted_endpoints,748
plumbago-eco,exceptions,17
plumbago-eco,hold_slack_ns,0.086278
plumbago-eco,max_delays_ns,74.999
plumbago-eco,period_ns,8.333
plumbago-eco,power_mw,41.324
plumbago-eco,setup_slack_ns,0.998195
plumbago-eco,synth_cells,1227
plumbago-eco,timed_endpoints,3434
plumbago-eco,wire_length_um,115523
solver,bench_sub_interval_cycles,65
solver,cell_area_um2,1.03833e+06
solver,core_area_um2,4.25027e+06
solver,die_area_um2,4.34332e+06
solver,excepted_endpoints,4328
solver,exceptions,8
solver,hold_slack_ns,0.061946
solver,max_delays_ns,54.5
solver,period_ns,7.407
solver,power_mw,44.9912
solver,setup_slack_ns,0.292895
solver,synth_cells,45585
solver,timed_endpoints,38356
solver,wire_length_um,4.41533e+06
solver-eco,bench_sub_interval_cycles,65
solver-eco,cell_area_um2,986533
solver-eco,core_area_um2,4.25027e+06
solver-eco,die_area_um2,4.34332e+06
solver-eco,excepted_endpoints,4324
solver-eco,exceptions,8
solver-eco,hold_slack_ns,0.06955
solver-eco,max_delays_ns,58.333
solver-eco,period_ns,8.333
solver-eco,power_mw,39.1635
solver-eco,setup_slack_ns,0.657152
solver-eco,synth_cells,42109
solver-eco,timed_endpoints,38354
solver-eco,wire_length_um,4.34264e+06
