name,figure,value
mcol_row,bench_accesses_per_cycle,32
mcol_row,bench_idle_end_ns,1087.1
mcol_row,bench_idle_start_ns,521.3
mcol_row,bench_two_tiles_accesses_per_cycle,8
mcol_row,bench_two_tiles_end_ns,1135.3
mcol_row,bench_two_tiles_start_ns,946.7
mcol_row,bench_workload_end_ns,1465.7
mcol_row,bench_workload_start_ns,1103.5
mcol_row,cell_area_um2,5095.75
mcol_row,core_area_um2,73286.1
mcol_row,die_area_um2,74016.7
mcol_row,excepted_endpoints,0
mcol_row,exceptions,3
mcol_row,hold_slack_ns,0.002923
mcol_row,period_ns,0.943
mcol_row,power_mw,45.2142
mcol_row,setup_slack_ns,0.005721
mcol_row,synth_cells,17945
mcol_row,timed_endpoints,26276
mcol_row,wire_length_um,335812
mcol_tile,bench_accesses_per_cycle,32
mcol_tile,bench_idle_end_ns,1087.1
mcol_tile,bench_idle_start_ns,521.3
mcol_tile,bench_two_tiles_accesses_per_cycle,8
mcol_tile,bench_two_tiles_end_ns,1135.3
mcol_tile,bench_two_tiles_start_ns,946.7
mcol_tile,bench_workload_end_ns,1465.7
mcol_tile,bench_workload_start_ns,1103.5
mcol_tile,cell_area_um2,4939.19
mcol_tile,core_area_um2,7619.19
mcol_tile,die_area_um2,7820.45
mcol_tile,excepted_endpoints,0
mcol_tile,exceptions,2
mcol_tile,hold_slack_ns,0.006181
mcol_tile,period_ns,0.943
mcol_tile,power_mw,3.4805
mcol_tile,setup_slack_ns,0.021647
mcol_tile,synth_cells,20274
mcol_tile,timed_endpoints,34366
mcol_tile,wire_length_um,132198
