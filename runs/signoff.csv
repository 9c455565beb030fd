name,figure,value
sfs,bench_latency_cycles,16
sfs,bench_solve_cycles,16
sfs,cell_area_um2,1.15183e+06
sfs,core_area_um2,3.95693e+06
sfs,die_area_um2,4.16619e+06
sfs,excepted_endpoints,1962
sfs,exceptions,10
sfs,hold_slack_ns,0.093641
sfs,max_delays_ns,36
sfs,period_ns,8.333
sfs,power_mw,60.4595
sfs,setup_slack_ns,0.163998
sfs,synth_cells,55856
sfs,timed_endpoints,40548
sfs,wire_length_um,4.85292e+06
sfs_eco,bench_latency_cycles,16
sfs_eco,bench_solve_cycles,16
sfs_eco,cell_area_um2,1.23444e+06
sfs_eco,core_area_um2,4.14467e+06
sfs_eco,die_area_um2,4.35877e+06
sfs_eco,excepted_endpoints,1918
sfs_eco,exceptions,10
sfs_eco,hold_slack_ns,0.092958
sfs_eco,max_delays_ns,36
sfs_eco,period_ns,8.333
sfs_eco,power_mw,89.6569
sfs_eco,setup_slack_ns,0.545907
sfs_eco,synth_cells,69030
sfs_eco,timed_endpoints,40216
sfs_eco,wire_length_um,5.337e+06
