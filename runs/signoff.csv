name,figure,value
mud,bench_slot_cycles,8693
mud,cell_area_um2,1.2936e+06
mud,core_area_um2,9.45496e+06
mud,die_area_um2,9.5882e+06
mud,excepted_endpoints,441
mud,exceptions,14
mud,hold_slack_ns,0.020974
mud,max_delays_ns,17.207
mud,period_ns,12.207
mud,power_mw,219.078
mud,setup_slack_ns,-0.081642
mud,synth_cells,126464
mud,timed_endpoints,61652
mud,wire_length_um,7.80636e+06
