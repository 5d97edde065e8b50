name,figure,value
demod,bench_cycles_per_symbol,2
demod,bench_stop_restart_cycles,45437
demod,cell_area_um2,756079
demod,core_area_um2,2.96913e+06
demod,die_area_um2,3.07711e+06
demod,excepted_endpoints,256
demod,exceptions,11
demod,hold_slack_ns,0.053402
demod,max_delays_ns,8.333
demod,period_ns,8.333
demod,power_mw,49.6099
demod,setup_slack_ns,0.741061
demod,synth_cells,37585
demod,timed_endpoints,29392
demod,wire_length_um,2.03291e+06
demod_150,bench_cycles_per_symbol,2
demod_150,bench_stop_restart_cycles,45484
demod_150,cell_area_um2,845209
demod_150,core_area_um2,2.96913e+06
demod_150,die_area_um2,3.07711e+06
demod_150,excepted_endpoints,512
demod_150,exceptions,13
demod_150,hold_slack_ns,0.043271
demod_150,max_delays_ns,6.666
demod_150,multicycles,3
demod_150,period_ns,6.666
demod_150,power_mw,45.1726
demod_150,setup_slack_ns,0.362051
demod_150,synth_cells,39634
demod_150,timed_endpoints,30296
demod_150,wire_length_um,2.21758e+06
demod_4sram,bench_cycles_per_symbol,2
demod_4sram,bench_stop_restart_cycles,45437
demod_4sram,cell_area_um2,796489
demod_4sram,core_area_um2,2.34701e+06
demod_4sram,die_area_um2,2.4431e+06
demod_4sram,excepted_endpoints,256
demod_4sram,exceptions,11
demod_4sram,hold_slack_ns,0.056902
demod_4sram,max_delays_ns,8.333
demod_4sram,period_ns,8.333
demod_4sram,power_mw,35.0837
demod_4sram,setup_slack_ns,0.801771
demod_4sram,synth_cells,38401
demod_4sram,timed_endpoints,29384
demod_4sram,wire_length_um,1.89469e+06
demod_eco,bench_cycles_per_symbol,2
demod_eco,bench_stop_restart_cycles,45437
demod_eco,cell_area_um2,773417
demod_eco,core_area_um2,2.96913e+06
demod_eco,die_area_um2,3.07711e+06
demod_eco,excepted_endpoints,256
demod_eco,exceptions,11
demod_eco,hold_slack_ns,0.056208
demod_eco,max_delays_ns,8.333
demod_eco,period_ns,8.333
demod_eco,power_mw,50.7041
demod_eco,setup_slack_ns,0.635674
demod_eco,synth_cells,38381
demod_eco,timed_endpoints,29950
demod_eco,wire_length_um,2.16972e+06
demod_lp,bench_cycles_per_symbol,2
demod_lp,bench_stop_restart_cycles,45437
demod_lp,cell_area_um2,821083
demod_lp,core_area_um2,2.96913e+06
demod_lp,die_area_um2,3.07711e+06
demod_lp,excepted_endpoints,256
demod_lp,exceptions,11
demod_lp,hold_slack_ns,0.054437
demod_lp,max_delays_ns,8.333
demod_lp,period_ns,8.333
demod_lp,power_mw,35.2508
demod_lp,setup_slack_ns,0.772419
demod_lp,synth_cells,38553
demod_lp,timed_endpoints,30072
demod_lp,wire_length_um,2.16861e+06
demod_metal,bench_cycles_per_symbol,2
demod_metal,bench_stop_restart_cycles,45437
demod_metal,cell_area_um2,821083
demod_metal,core_area_um2,2.96913e+06
demod_metal,die_area_um2,3.07711e+06
demod_metal,excepted_endpoints,256
demod_metal,exceptions,11
demod_metal,hold_slack_ns,0.052477
demod_metal,max_delays_ns,8.333
demod_metal,period_ns,8.333
demod_metal,power_mw,35.2737
demod_metal,setup_slack_ns,0.772419
demod_metal,synth_cells,38551
demod_metal,timed_endpoints,30102
demod_metal,wire_length_um,2.17068e+06
demod_snr,bench_cycles_per_symbol,2
demod_snr,bench_stop_restart_cycles,45437
demod_snr,cell_area_um2,880621
demod_snr,core_area_um2,2.96913e+06
demod_snr,die_area_um2,3.07711e+06
demod_snr,excepted_endpoints,256
demod_snr,exceptions,11
demod_snr,hold_slack_ns,0.054382
demod_snr,max_delays_ns,8.333
demod_snr,period_ns,8.333
demod_snr,power_mw,35.6923
demod_snr,setup_slack_ns,0.572151
demod_snr,synth_cells,41921
demod_snr,timed_endpoints,31934
demod_snr,wire_length_um,2.42948e+06
demod_spare,bench_cycles_per_symbol,2
demod_spare,bench_stop_restart_cycles,45437
demod_spare,cell_area_um2,798160
demod_spare,core_area_um2,2.96913e+06
demod_spare,die_area_um2,3.07711e+06
demod_spare,excepted_endpoints,256
demod_spare,exceptions,11
demod_spare,hold_slack_ns,0.056259
demod_spare,max_delays_ns,8.333
demod_spare,period_ns,8.333
demod_spare,power_mw,50.7179
demod_spare,setup_slack_ns,0.641602
demod_spare,synth_cells,38381
demod_spare,timed_endpoints,29950
demod_spare,wire_length_um,2.18652e+06
