name,figure,value
viseu_dmap,bench_cycles_per_point_16qam,6
viseu_dmap,bench_cycles_per_point_256qam,22
viseu_dmap,bench_cycles_per_point_64qam,22
viseu_dmap,bench_cycles_per_point_qpsk,2
viseu_dmap,bench_idle_end_ns,3.23233e+06
viseu_dmap,bench_idle_start_ns,3.20733e+06
viseu_dmap,bench_lanes,3
viseu_dmap,bench_load_end_ns,3.20592e+06
viseu_dmap,bench_load_start_ns,1047.87
viseu_dmap,bench_turnaround_cycles,35
viseu_dmap,cell_area_um2,597023
viseu_dmap,core_area_um2,3.14694e+06
viseu_dmap,die_area_um2,3.31275e+06
viseu_dmap,excepted_endpoints,340
viseu_dmap,exceptions,44
viseu_dmap,excess_cycles_16qam,0
viseu_dmap,excess_cycles_256qam,0
viseu_dmap,excess_cycles_64qam,0
viseu_dmap,hold_slack_ns,0.07011
viseu_dmap,max_delays_ns,7
viseu_dmap,period_ns,8.695
viseu_dmap,power_mw,26.8748
viseu_dmap,setup_slack_ns,2.1457
viseu_dmap,synth_cells,25486
viseu_dmap,timed_endpoints,24422
viseu_dmap,wire_length_um,2.1383e+06
viseu_dmap_140,bench_cycles_per_point_16qam,6
viseu_dmap_140,bench_cycles_per_point_256qam,22
viseu_dmap_140,bench_cycles_per_point_64qam,22
viseu_dmap_140,bench_cycles_per_point_qpsk,2
viseu_dmap_140,bench_idle_end_ns,2.65935e+06
viseu_dmap_140,bench_idle_start_ns,2.63435e+06
viseu_dmap_140,bench_lanes,3
viseu_dmap_140,bench_load_end_ns,2.63307e+06
viseu_dmap_140,bench_load_start_ns,910.605
viseu_dmap_140,bench_turnaround_cycles,35
viseu_dmap_140,cell_area_um2,597023
viseu_dmap_140,core_area_um2,3.14694e+06
viseu_dmap_140,die_area_um2,3.31275e+06
viseu_dmap_140,excepted_endpoints,340
viseu_dmap_140,exceptions,44
viseu_dmap_140,excess_cycles_16qam,0
viseu_dmap_140,excess_cycles_256qam,0
viseu_dmap_140,excess_cycles_64qam,0
viseu_dmap_140,hold_slack_ns,0.07011
viseu_dmap_140,max_delays_ns,7
viseu_dmap_140,period_ns,7.142
viseu_dmap_140,power_mw,32.5957
viseu_dmap_140,setup_slack_ns,0.592697
viseu_dmap_140,synth_cells,25486
viseu_dmap_140,timed_endpoints,24422
viseu_dmap_140,wire_length_um,2.1383e+06
