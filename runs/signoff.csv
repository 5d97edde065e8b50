name,figure,value
demod,bench_cycles_per_symbol,2
demod,bench_stop_restart_cycles,47321
demod,cell_area_um2,758521
demod,core_area_um2,2.96913e+06
demod,die_area_um2,3.07711e+06
demod,excepted_endpoints,256
demod,exceptions,11
demod,hold_slack_ns,0.050036
demod,max_delays_ns,8.333
demod,period_ns,8.333
demod,power_mw,49.6661
demod,setup_slack_ns,0.584456
demod,synth_cells,37585
demod,timed_endpoints,29392
demod,wire_length_um,2.05787e+06
