name,figure,value
cfar_engine,bench_cycles_per_cell,256.2
cfar_engine,cell_area_um2,424760
cfar_engine,core_area_um2,969782
cfar_engine,die_area_um2,1.00468e+06
cfar_engine,excepted_endpoints,0
cfar_engine,exceptions,4
cfar_engine,hold_slack_ns,0.032054
cfar_engine,period_ns,7.142
cfar_engine,power_mw,23.5309
cfar_engine,setup_slack_ns,0.126758
cfar_engine,synth_cells,17281
cfar_engine,timed_endpoints,22824
cfar_engine,wire_length_um,983679
