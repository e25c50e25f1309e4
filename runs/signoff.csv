name,figure,value
cfar_partition,bench_cycles,371956
cfar_partition,bench_frame_cycles,327680
cfar_partition,cell_area_um2,533092
cfar_partition,core_area_um2,1.22163e+06
cfar_partition,die_area_um2,1.24055e+06
cfar_partition,excepted_endpoints,0
cfar_partition,exceptions,5
cfar_partition,hold_slack_ns,0.126813
cfar_partition,period_ns,6.4
cfar_partition,power_mw,14.5903
cfar_partition,setup_slack_ns,0.415822
cfar_partition,synth_cells,24829
cfar_partition,timed_endpoints,60735
cfar_partition,wire_length_um,1.77465e+06
dill_cfar,bench_cycles,371956
dill_cfar,bench_frame_cycles,327680
dill_cfar,cell_area_um2,151551
dill_cfar,core_area_um2,759660
dill_cfar,die_area_um2,6.00973e+06
dill_cfar,excepted_endpoints,592
dill_cfar,exceptions,35
dill_cfar,hold_slack_ns,0.077173
dill_cfar,max_delays_ns,16.4
dill_cfar,period_ns,6.4
dill_cfar,power_mw,64.7195
dill_cfar,setup_slack_ns,0.410171
dill_cfar,synth_cells,4194
dill_cfar,timed_endpoints,18389
dill_cfar,wire_length_um,729143
