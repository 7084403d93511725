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
