name,figure,value
viseu_dmap,bench_cycles_per_point_16qam,6
viseu_dmap,bench_cycles_per_point_256qam,22
viseu_dmap,bench_cycles_per_point_64qam,22
viseu_dmap,bench_cycles_per_point_qpsk,2
viseu_dmap,bench_idle_end_ns,3.23221e+06
viseu_dmap,bench_idle_start_ns,3.20721e+06
viseu_dmap,bench_lanes,3
viseu_dmap,bench_load_end_ns,3.20592e+06
viseu_dmap,bench_load_start_ns,1039.17
viseu_dmap,bench_turnaround_cycles,34
viseu_dmap,cell_area_um2,606984
viseu_dmap,core_area_um2,3.14694e+06
viseu_dmap,die_area_um2,3.31275e+06
viseu_dmap,excepted_endpoints,204
viseu_dmap,exceptions,30
viseu_dmap,excess_cycles_16qam,0
viseu_dmap,excess_cycles_256qam,0
viseu_dmap,excess_cycles_64qam,0
viseu_dmap,hold_slack_ns,0.084424
viseu_dmap,max_delays_ns,8
viseu_dmap,period_ns,8.695
viseu_dmap,power_mw,37.0346
viseu_dmap,setup_slack_ns,1.51087
viseu_dmap,synth_cells,28520
viseu_dmap,timed_endpoints,23112
viseu_dmap,wire_length_um,2.11433e+06
viseu_dmap_eco,bench_cycles_per_point_16qam,6
viseu_dmap_eco,bench_cycles_per_point_256qam,22
viseu_dmap_eco,bench_cycles_per_point_64qam,22
viseu_dmap_eco,bench_cycles_per_point_qpsk,2
viseu_dmap_eco,bench_idle_end_ns,3.23221e+06
viseu_dmap_eco,bench_idle_start_ns,3.20721e+06
viseu_dmap_eco,bench_lanes,3
viseu_dmap_eco,bench_load_end_ns,3.20592e+06
viseu_dmap_eco,bench_load_start_ns,1039.17
viseu_dmap_eco,bench_turnaround_cycles,34
viseu_dmap_eco,cell_area_um2,623083
viseu_dmap_eco,core_area_um2,3.14694e+06
viseu_dmap_eco,die_area_um2,3.31275e+06
viseu_dmap_eco,excepted_endpoints,212
viseu_dmap_eco,exceptions,30
viseu_dmap_eco,excess_cycles_16qam,0
viseu_dmap_eco,excess_cycles_256qam,0
viseu_dmap_eco,excess_cycles_64qam,0
viseu_dmap_eco,hold_slack_ns,0.084424
viseu_dmap_eco,max_delays_ns,8
viseu_dmap_eco,period_ns,8.695
viseu_dmap_eco,power_mw,37.6114
viseu_dmap_eco,setup_slack_ns,0.318722
viseu_dmap_eco,synth_cells,29063
viseu_dmap_eco,timed_endpoints,23284
viseu_dmap_eco,wire_length_um,2.34612e+06
