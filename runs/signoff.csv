name,figure,value
mcol_row,bench_accesses_per_cycle,32
mcol_row,bench_idle_end_ns,1087.1
mcol_row,bench_idle_start_ns,521.3
mcol_row,bench_two_tiles_accesses_per_cycle,8
mcol_row,bench_two_tiles_end_ns,1135.3
mcol_row,bench_two_tiles_start_ns,946.7
mcol_row,bench_workload_end_ns,1465.7
mcol_row,bench_workload_start_ns,1103.5
mcol_row,cell_area_um2,4521.94
mcol_row,core_area_um2,75617.2
mcol_row,die_area_um2,76352.5
mcol_row,excepted_endpoints,0
mcol_row,exceptions,3
mcol_row,hold_slack_ns,0.005199
mcol_row,period_ns,0.943
mcol_row,power_mw,38.757
mcol_row,setup_slack_ns,0.034009
mcol_row,synth_cells,17767
mcol_row,timed_endpoints,26252
mcol_row,wire_length_um,282799
mcol_row_eco1,bench_accesses_per_cycle,32
mcol_row_eco1,bench_idle_end_ns,1087.1
mcol_row_eco1,bench_idle_start_ns,521.3
mcol_row_eco1,bench_two_tiles_accesses_per_cycle,8
mcol_row_eco1,bench_two_tiles_end_ns,1135.3
mcol_row_eco1,bench_two_tiles_start_ns,946.7
mcol_row_eco1,bench_workload_end_ns,1465.7
mcol_row_eco1,bench_workload_start_ns,1103.5
mcol_row_eco1,cell_area_um2,4585.89
mcol_row_eco1,core_area_um2,75617.2
mcol_row_eco1,die_area_um2,76352.5
mcol_row_eco1,excepted_endpoints,0
mcol_row_eco1,exceptions,3
mcol_row_eco1,hold_slack_ns,0.005635
mcol_row_eco1,period_ns,0.943
mcol_row_eco1,power_mw,38.7894
mcol_row_eco1,setup_slack_ns,0.033502
mcol_row_eco1,synth_cells,18211
mcol_row_eco1,timed_endpoints,26276
mcol_row_eco1,wire_length_um,293169
mcol_tile,bench_accesses_per_cycle,32
mcol_tile,bench_idle_end_ns,1087.1
mcol_tile,bench_idle_start_ns,521.3
mcol_tile,bench_two_tiles_accesses_per_cycle,8
mcol_tile,bench_two_tiles_end_ns,1135.3
mcol_tile,bench_two_tiles_start_ns,946.7
mcol_tile,bench_workload_end_ns,1465.7
mcol_tile,bench_workload_start_ns,1103.5
mcol_tile,cell_area_um2,4783.25
mcol_tile,core_area_um2,7619.19
mcol_tile,die_area_um2,7820.45
mcol_tile,excepted_endpoints,0
mcol_tile,exceptions,2
mcol_tile,hold_slack_ns,0.006962
mcol_tile,period_ns,0.943
mcol_tile,power_mw,3.12894
mcol_tile,setup_slack_ns,0.021985
mcol_tile,synth_cells,20274
mcol_tile,timed_endpoints,34366
mcol_tile,wire_length_um,133651
