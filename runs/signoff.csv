name,figure,value
mud,bench_slot_cycles,8693
mud,cell_area_um2,1.2168e+06
mud,core_area_um2,9.45496e+06
mud,die_area_um2,9.5882e+06
mud,excepted_endpoints,425
mud,exceptions,14
mud,hold_slack_ns,0.015509
mud,max_delays_ns,17.207
mud,period_ns,12.207
mud,power_mw,216.112
mud,setup_slack_ns,0.053319
mud,synth_cells,125887
mud,timed_endpoints,57438
mud,wire_length_um,7.20463e+06
