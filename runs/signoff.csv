name,figure,value
plumbago,bench_sub_interval_cycles,39
plumbago,cell_area_um2,33844
plumbago,core_area_um2,5.14927e+06
plumbago,die_area_um2,5.25109e+06
plumbago,excepted_endpoints,746
plumbago,exceptions,17
plumbago,hold_slack_ns,0.124792
plumbago,max_delays_ns,74.999
plumbago,period_ns,8.333
plumbago,power_mw,64.8802
plumbago,setup_slack_ns,-0.07081
plumbago,synth_cells,1188
plumbago,timed_endpoints,3356
plumbago,wire_length_um,107944
solver,bench_sub_interval_cycles,39
solver,cell_area_um2,1.26282e+06
solver,core_area_um2,4.58717e+06
solver,die_area_um2,4.68377e+06
solver,excepted_endpoints,3976
solver,exceptions,8
solver,hold_slack_ns,0.069435
solver,max_delays_ns,58.333
solver,period_ns,8.333
solver,power_mw,63.0007
solver,setup_slack_ns,0.249341
solver,synth_cells,69975
solver,timed_endpoints,42224
solver,wire_length_um,5.49472e+06
