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
rapd_100,bench_iteration_cycles,16578
rapd_100,bench_slverr_fall_first_edge,3
rapd_100,bench_slverr_rise_last_edge,2
rapd_100,bench_window_cycles,67666
rapd_100,cell_area_um2,304113
rapd_100,core_area_um2,3.90126e+06
rapd_100,die_area_um2,4.00723e+06
rapd_100,excepted_endpoints,1230
rapd_100,exceptions,5
rapd_100,hold_slack_ns,0.098605
rapd_100,max_delays_ns,10
rapd_100,period_ns,10
rapd_100,power_mw,92.554
rapd_100,setup_slack_ns,0.471816
rapd_100,synth_cells,23115
rapd_100,timed_endpoints,26454
rapd_100,wire_length_um,2.12096e+06
rapd_100_eco3,bench_iteration_cycles,16578
rapd_100_eco3,bench_slverr_fall_first_edge,3
rapd_100_eco3,bench_slverr_rise_last_edge,2
rapd_100_eco3,bench_window_cycles,67666
rapd_100_eco3,cell_area_um2,304113
rapd_100_eco3,core_area_um2,3.90126e+06
rapd_100_eco3,die_area_um2,4.00723e+06
rapd_100_eco3,excepted_endpoints,1230
rapd_100_eco3,exceptions,5
rapd_100_eco3,hold_slack_ns,0.098605
rapd_100_eco3,max_delays_ns,10
rapd_100_eco3,period_ns,10
rapd_100_eco3,power_mw,92.554
rapd_100_eco3,setup_slack_ns,0.471816
rapd_100_eco3,synth_cells,23115
rapd_100_eco3,timed_endpoints,26454
rapd_100_eco3,wire_length_um,2.12096e+06
rapd_100_eco4,bench_iteration_cycles,16578
rapd_100_eco4,bench_slverr_fall_first_edge,3
rapd_100_eco4,bench_slverr_rise_last_edge,2
rapd_100_eco4,bench_window_cycles,67666
rapd_100_eco4,cell_area_um2,309537
rapd_100_eco4,core_area_um2,3.90126e+06
rapd_100_eco4,die_area_um2,4.00723e+06
rapd_100_eco4,excepted_endpoints,1230
rapd_100_eco4,exceptions,5
rapd_100_eco4,hold_slack_ns,0.101613
rapd_100_eco4,max_delays_ns,10
rapd_100_eco4,period_ns,10
rapd_100_eco4,power_mw,93.2388
rapd_100_eco4,setup_slack_ns,0.450912
rapd_100_eco4,synth_cells,23544
rapd_100_eco4,timed_endpoints,26454
rapd_100_eco4,wire_length_um,2.14278e+06
rapd_compact,bench_iteration_cycles,16578
rapd_compact,bench_slverr_fall_first_edge,3
rapd_compact,bench_slverr_rise_last_edge,2
rapd_compact,bench_window_cycles,67666
rapd_compact,cell_area_um2,322996
rapd_compact,core_area_um2,3.08901e+06
rapd_compact,die_area_um2,3.1883e+06
rapd_compact,excepted_endpoints,1224
rapd_compact,exceptions,5
rapd_compact,hold_slack_ns,0.108988
rapd_compact,max_delays_ns,12.5
rapd_compact,period_ns,12.5
rapd_compact,power_mw,80.3763
rapd_compact,setup_slack_ns,1.22192
rapd_compact,synth_cells,21516
rapd_compact,timed_endpoints,26495
rapd_compact,wire_length_um,2.50308e+06
rapd_compact_eco2,bench_iteration_cycles,16578
rapd_compact_eco2,bench_slverr_fall_first_edge,3
rapd_compact_eco2,bench_slverr_rise_last_edge,2
rapd_compact_eco2,bench_window_cycles,67666
rapd_compact_eco2,cell_area_um2,322996
rapd_compact_eco2,core_area_um2,3.08901e+06
rapd_compact_eco2,die_area_um2,3.1883e+06
rapd_compact_eco2,excepted_endpoints,1228
rapd_compact_eco2,exceptions,5
rapd_compact_eco2,hold_slack_ns,0.110151
rapd_compact_eco2,max_delays_ns,12.5
rapd_compact_eco2,period_ns,12.5
rapd_compact_eco2,power_mw,80.4112
rapd_compact_eco2,setup_slack_ns,1.21941
rapd_compact_eco2,synth_cells,21557
rapd_compact_eco2,timed_endpoints,26516
rapd_compact_eco2,wire_length_um,2.51263e+06
rapd_compact_eco3,bench_iteration_cycles,16578
rapd_compact_eco3,bench_slverr_fall_first_edge,3
rapd_compact_eco3,bench_slverr_rise_last_edge,2
rapd_compact_eco3,bench_window_cycles,67666
rapd_compact_eco3,cell_area_um2,322996
rapd_compact_eco3,core_area_um2,3.08901e+06
rapd_compact_eco3,die_area_um2,3.1883e+06
rapd_compact_eco3,excepted_endpoints,1228
rapd_compact_eco3,exceptions,5
rapd_compact_eco3,hold_slack_ns,0.110151
rapd_compact_eco3,max_delays_ns,12.5
rapd_compact_eco3,period_ns,12.5
rapd_compact_eco3,power_mw,80.4112
rapd_compact_eco3,setup_slack_ns,1.21941
rapd_compact_eco3,synth_cells,21557
rapd_compact_eco3,timed_endpoints,26516
rapd_compact_eco3,wire_length_um,2.51263e+06
rapd_compact_eco4,bench_iteration_cycles,16578
rapd_compact_eco4,bench_slverr_fall_first_edge,3
rapd_compact_eco4,bench_slverr_rise_last_edge,2
rapd_compact_eco4,bench_window_cycles,67666
rapd_compact_eco4,cell_area_um2,316172
rapd_compact_eco4,core_area_um2,3.08901e+06
rapd_compact_eco4,die_area_um2,3.1883e+06
rapd_compact_eco4,excepted_endpoints,1228
rapd_compact_eco4,exceptions,5
rapd_compact_eco4,hold_slack_ns,0.096612
rapd_compact_eco4,max_delays_ns,12.5
rapd_compact_eco4,period_ns,12.5
rapd_compact_eco4,power_mw,76.8529
rapd_compact_eco4,setup_slack_ns,1.41508
rapd_compact_eco4,synth_cells,21547
rapd_compact_eco4,timed_endpoints,26516
rapd_compact_eco4,wire_length_um,2.36036e+06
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
rapd_eco3,bench_iteration_cycles,16578
rapd_eco3,bench_slverr_fall_first_edge,3
rapd_eco3,bench_slverr_rise_last_edge,2
rapd_eco3,bench_window_cycles,67666
rapd_eco3,cell_area_um2,306959
rapd_eco3,core_area_um2,3.90126e+06
rapd_eco3,die_area_um2,4.00723e+06
rapd_eco3,excepted_endpoints,1224
rapd_eco3,exceptions,5
rapd_eco3,hold_slack_ns,0.10535
rapd_eco3,max_delays_ns,12.5
rapd_eco3,period_ns,12.5
rapd_eco3,power_mw,74.2477
rapd_eco3,setup_slack_ns,1.86845
rapd_eco3,synth_cells,21516
rapd_eco3,timed_endpoints,26451
rapd_eco3,wire_length_um,2.06722e+06
rapd_lp,bench_iteration_cycles,16578
rapd_lp,bench_slverr_fall_first_edge,3
rapd_lp,bench_slverr_rise_last_edge,2
rapd_lp,bench_window_cycles,67666
rapd_lp,cell_area_um2,302460
rapd_lp,core_area_um2,3.90126e+06
rapd_lp,die_area_um2,4.00723e+06
rapd_lp,excepted_endpoints,1276
rapd_lp,exceptions,5
rapd_lp,hold_slack_ns,0.10535
rapd_lp,max_delays_ns,12.5
rapd_lp,period_ns,12.5
rapd_lp,power_mw,66.0149
rapd_lp,setup_slack_ns,1.07519
rapd_lp,synth_cells,21917
rapd_lp,timed_endpoints,26670
rapd_lp,wire_length_um,2.04169e+06
