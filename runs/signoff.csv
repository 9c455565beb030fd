name,figure,value
sfs,bench_latency_cycles,16
sfs,bench_solve_cycles,15.984
sfs,cell_area_um2,1.1908e+06
sfs,core_area_um2,3.95693e+06
sfs,die_area_um2,4.16619e+06
sfs,excepted_endpoints,2108
sfs,exceptions,10
sfs,hold_slack_ns,0.091544
sfs,max_delays_ns,36
sfs,period_ns,8.333
sfs,power_mw,62.8662
sfs,setup_slack_ns,0.028406
sfs,synth_cells,56129
sfs,timed_endpoints,40566
sfs,wire_length_um,4.9797e+06
sfs_133,bench_latency_cycles,16
sfs_133,bench_solve_cycles,15.984
sfs_133,cell_area_um2,1.1908e+06
sfs_133,core_area_um2,3.95693e+06
sfs_133,die_area_um2,4.16619e+06
sfs_133,excepted_endpoints,2108
sfs_133,exceptions,10
sfs_133,hold_slack_ns,0.091544
sfs_133,max_delays_ns,35.75
sfs_133,period_ns,7.5
sfs_133,power_mw,69.8362
sfs_133,setup_slack_ns,0.028406
sfs_133,synth_cells,56129
sfs_133,timed_endpoints,40566
sfs_133,wire_length_um,4.9797e+06
sfs_eco,bench_latency_cycles,16
sfs_eco,bench_solve_cycles,15.984
sfs_eco,cell_area_um2,1.16395e+06
sfs_eco,core_area_um2,3.95693e+06
sfs_eco,die_area_um2,4.16619e+06
sfs_eco,excepted_endpoints,1962
sfs_eco,exceptions,10
sfs_eco,hold_slack_ns,0.095209
sfs_eco,max_delays_ns,36
sfs_eco,period_ns,8.333
sfs_eco,power_mw,61.1463
sfs_eco,setup_slack_ns,0.066441
sfs_eco,synth_cells,55796
sfs_eco,timed_endpoints,40548
sfs_eco,wire_length_um,4.8215e+06
