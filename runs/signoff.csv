name,figure,value
rapd,bench_iteration_cycles,16578
rapd,bench_slverr_fall_first_edge,3
rapd,bench_slverr_rise_last_edge,2
rapd,bench_window_cycles,67666
rapd,cell_area_um2,359904
rapd,core_area_um2,3.90126e+06
rapd,die_area_um2,4.00723e+06
rapd,excepted_endpoints,628
rapd,exceptions,4
rapd,hold_slack_ns,0.096304
rapd,max_delays_ns,12.5
rapd,period_ns,12.5
rapd,power_mw,77.3736
rapd,setup_slack_ns,1.70992
rapd,synth_cells,22367
rapd,timed_endpoints,15463
rapd,wire_length_um,2.12531e+06
