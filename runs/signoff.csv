name,figure,value
cfar_partition,bench_cycles,371998
cfar_partition,bench_frame_cycles,327680
cfar_partition,cell_area_um2,577513
cfar_partition,core_area_um2,1.12232e+06
cfar_partition,die_area_um2,1.14046e+06
cfar_partition,excepted_endpoints,0
cfar_partition,exceptions,5
cfar_partition,hold_slack_ns,0.127381
cfar_partition,period_ns,5.714
cfar_partition,power_mw,17.6159
cfar_partition,setup_slack_ns,0.250219
cfar_partition,synth_cells,25812
cfar_partition,timed_endpoints,60735
cfar_partition,wire_length_um,1.86059e+06
dill_cfar,bench_cycles,371998
dill_cfar,bench_frame_cycles,327680
dill_cfar,cell_area_um2,157987
dill_cfar,core_area_um2,730565
dill_cfar,die_area_um2,5.57024e+06
dill_cfar,excepted_endpoints,580
dill_cfar,exceptions,35
dill_cfar,hold_slack_ns,0.074286
dill_cfar,max_delays_ns,15.714
dill_cfar,period_ns,5.714
dill_cfar,power_mw,79.0561
dill_cfar,setup_slack_ns,0.046755
dill_cfar,synth_cells,4279
dill_cfar,timed_endpoints,18726
dill_cfar,wire_length_um,732663
