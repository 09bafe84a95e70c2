name,figure,value
dfs,bench_cycles,57032
dfs,bench_sustained_msps,480.1
dfs,cell_area_um2,14349.2
dfs,core_area_um2,24934.8
dfs,die_area_um2,26336.4
dfs,excepted_endpoints,8
dfs,exceptions,10
dfs,hold_slack_ns,0.011034
dfs,max_delays_ns,2.823
dfs,period_ns,0.941
dfs,power_mw,80.4767
dfs,setup_slack_ns,0.000625
dfs,synth_cells,87511
dfs,timed_endpoints,60872
dfs,wire_length_um,492703
dfs_eco1,bench_cycles,57032
dfs_eco1,bench_sustained_msps,480.1
dfs_eco1,cell_area_um2,12484.9
dfs_eco1,core_area_um2,24934.8
dfs_eco1,die_area_um2,26336.4
dfs_eco1,excepted_endpoints,8
dfs_eco1,exceptions,10
dfs_eco1,hold_slack_ns,0.006828
dfs_eco1,max_delays_ns,2.823
dfs_eco1,period_ns,0.941
dfs_eco1,power_mw,78.4271
dfs_eco1,setup_slack_ns,0.003139
dfs_eco1,synth_cells,78582
dfs_eco1,timed_endpoints,57842
dfs_eco1,wire_length_um,420546
