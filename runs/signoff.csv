name,figure,value
rapd,bench_iteration_cycles,16578
rapd,bench_slverr_fall_first_edge,3
rapd,bench_slverr_rise_last_edge,2
rapd,bench_window_cycles,67666
rapd,cell_area_um2,306878
rapd,core_area_um2,3.90126e+06
rapd,die_area_um2,4.00723e+06
rapd,excepted_endpoints,628
rapd,exceptions,4
rapd,hold_slack_ns,0.106374
rapd,max_delays_ns,12.5
rapd,period_ns,12.5
rapd,power_mw,74.2438
rapd,setup_slack_ns,1.86881
rapd,synth_cells,21438
rapd,timed_endpoints,15463
rapd,wire_length_um,2.06567e+06
rapd_eco1,bench_iteration_cycles,16578
rapd_eco1,bench_slverr_fall_first_edge,3
rapd_eco1,bench_slverr_rise_last_edge,2
rapd_eco1,bench_window_cycles,67666
rapd_eco1,cell_area_um2,306959
rapd_eco1,core_area_um2,3.90126e+06
rapd_eco1,die_area_um2,4.00723e+06
rapd_eco1,excepted_endpoints,1224
rapd_eco1,exceptions,5
rapd_eco1,hold_slack_ns,0.10535
rapd_eco1,max_delays_ns,12.5
rapd_eco1,period_ns,12.5
rapd_eco1,power_mw,74.2477
rapd_eco1,setup_slack_ns,1.86845
rapd_eco1,synth_cells,21516
rapd_eco1,timed_endpoints,26451
rapd_eco1,wire_length_um,2.06722e+06
