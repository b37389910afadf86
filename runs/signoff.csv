name,figure,value
angle_cfar,bench_cycles_per_cell,256.2
angle_cfar,cell_area_um2,367151
angle_cfar,core_area_um2,5.50669e+06
angle_cfar,die_area_um2,5.61073e+06
angle_cfar,excepted_endpoints,6182
angle_cfar,exceptions,16
angle_cfar,hold_slack_ns,0.051763
angle_cfar,max_delays_ns,23.142
angle_cfar,period_ns,7.142
angle_cfar,power_mw,119.859
angle_cfar,setup_slack_ns,0.163666
angle_cfar,synth_cells,9404
angle_cfar,timed_endpoints,19576
angle_cfar,wire_length_um,1.81526e+06
angle_cfar_lp,bench_cycles_per_cell,256.2
angle_cfar_lp,cell_area_um2,340733
angle_cfar_lp,core_area_um2,5.50669e+06
angle_cfar_lp,die_area_um2,5.61073e+06
angle_cfar_lp,excepted_endpoints,6230
angle_cfar_lp,exceptions,16
angle_cfar_lp,hold_slack_ns,0.054581
angle_cfar_lp,max_delays_ns,23.142
angle_cfar_lp,period_ns,7.142
angle_cfar_lp,power_mw,93.8203
angle_cfar_lp,setup_slack_ns,0.144098
angle_cfar_lp,synth_cells,9245
angle_cfar_lp,timed_endpoints,19805
angle_cfar_lp,wire_length_um,1.79134e+06
angle_cfar_spare_eco,bench_cycles_per_cell,256.2
angle_cfar_spare_eco,cell_area_um2,364702
angle_cfar_spare_eco,core_area_um2,5.50669e+06
angle_cfar_spare_eco,die_area_um2,5.61073e+06
angle_cfar_spare_eco,excepted_endpoints,6187
angle_cfar_spare_eco,exceptions,17
angle_cfar_spare_eco,hold_slack_ns,0.105453
angle_cfar_spare_eco,max_delays_ns,23.142
angle_cfar_spare_eco,period_ns,7.142
angle_cfar_spare_eco,power_mw,118.344
angle_cfar_spare_eco,setup_slack_ns,0.098993
angle_cfar_spare_eco,synth_cells,9245
angle_cfar_spare_eco,timed_endpoints,19745
angle_cfar_spare_eco,wire_length_um,1.79499e+06
cfar_engine,cell_area_um2,432310
cfar_engine,core_area_um2,969782
cfar_engine,die_area_um2,1.00468e+06
cfar_engine,excepted_endpoints,0
cfar_engine,exceptions,4
cfar_engine,hold_slack_ns,0.05517
cfar_engine,period_ns,7.142
cfar_engine,power_mw,24.4139
cfar_engine,setup_slack_ns,0.147947
cfar_engine,synth_cells,17281
cfar_engine,timed_endpoints,22824
cfar_engine,wire_length_um,988852
cfar_engine_lp,cell_area_um2,412409
cfar_engine_lp,core_area_um2,969782
cfar_engine_lp,die_area_um2,1.00468e+06
cfar_engine_lp,excepted_endpoints,0
cfar_engine_lp,exceptions,4
cfar_engine_lp,hold_slack_ns,0.046058
cfar_engine_lp,period_ns,7.142
cfar_engine_lp,power_mw,19.4811
cfar_engine_lp,setup_slack_ns,0.16931
cfar_engine_lp,synth_cells,17281
cfar_engine_lp,timed_endpoints,22824
cfar_engine_lp,wire_length_um,981670
