name,figure,value
cfar_partition,bench_cycles,371956
cfar_partition,bench_frame_cycles,327680
cfar_partition,cell_area_um2,593630
cfar_partition,core_area_um2,1.22163e+06
cfar_partition,die_area_um2,1.24055e+06
cfar_partition,excepted_endpoints,0
cfar_partition,exceptions,5
cfar_partition,hold_slack_ns,0.112399
cfar_partition,period_ns,6.4
cfar_partition,power_mw,43.3089
cfar_partition,setup_slack_ns,0.384912
cfar_partition,synth_cells,33659
cfar_partition,timed_endpoints,60387
cfar_partition,wire_length_um,2.09071e+06
