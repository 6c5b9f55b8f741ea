name,figure,value
plumbago,bench_sub_interval_cycles,65
plumbago,cell_area_um2,34553.4
plumbago,core_area_um2,4.78077e+06
plumbago,die_area_um2,4.87895e+06
plumbago,excepted_endpoints,748
plumbago,exceptions,17
plumbago,hold_slack_ns,0.098014
plumbago,max_delays_ns,74.999
plumbago,period_ns,8.333
plumbago,power_mw,59.5873
plumbago,setup_slack_ns,1.13654
plumbago,synth_cells,1227
plumbago,timed_endpoints,3434
plumbago,wire_length_um,98465.3
solver,bench_sub_interval_cycles,65
solver,cell_area_um2,1.028e+06
solver,core_area_um2,4.25027e+06
solver,die_area_um2,4.34332e+06
solver,excepted_endpoints,4176
solver,exceptions,8
solver,hold_slack_ns,0.042577
solver,max_delays_ns,58.333
solver,period_ns,8.333
solver,power_mw,57.4128
solver,setup_slack_ns,0.59504
solver,synth_cells,50398
solver,timed_endpoints,38168
solver,wire_length_um,4.44384e+06
