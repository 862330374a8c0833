name,figure,value
saponite_r2c,bench_throughput_permille,960
saponite_r2c,cell_area_um2,10813
saponite_r2c,core_area_um2,45854
saponite_r2c,die_area_um2,47776
saponite_r2c,excepted_endpoints,16
saponite_r2c,exceptions,6
saponite_r2c,hold_slack_ns,0.006744
saponite_r2c,max_delays_ns,0.444
saponite_r2c,period_ns,0.889
saponite_r2c,power_mw,79.393
saponite_r2c,setup_slack_ns,0.022105
saponite_r2c,synth_cells,55733
saponite_r2c,timed_endpoints,64576
saponite_r2c,wire_length_um,713000
saponite_r2c_1200,bench_throughput_permille,960
saponite_r2c_1200,cell_area_um2,11048.9
saponite_r2c_1200,core_area_um2,45853.5
saponite_r2c_1200,die_area_um2,47775.7
saponite_r2c_1200,excepted_endpoints,16
saponite_r2c_1200,exceptions,6
saponite_r2c_1200,hold_slack_ns,0.015836
saponite_r2c_1200,max_delays_ns,0.416
saponite_r2c_1200,period_ns,0.833
saponite_r2c_1200,power_mw,84.8515
saponite_r2c_1200,setup_slack_ns,0.015537
saponite_r2c_1200,synth_cells,55803
saponite_r2c_1200,timed_endpoints,64584
saponite_r2c_1200,wire_length_um,728970
saponite_r2c_1200b,bench_throughput_permille,960
saponite_r2c_1200b,cell_area_um2,11177.6
saponite_r2c_1200b,core_area_um2,45853.5
saponite_r2c_1200b,die_area_um2,47775.7
saponite_r2c_1200b,excepted_endpoints,16
saponite_r2c_1200b,exceptions,6
saponite_r2c_1200b,hold_slack_ns,0.01509
saponite_r2c_1200b,max_delays_ns,0.416
saponite_r2c_1200b,period_ns,0.833
saponite_r2c_1200b,power_mw,85.2696
saponite_r2c_1200b,setup_slack_ns,0.010296
saponite_r2c_1200b,synth_cells,55927
saponite_r2c_1200b,timed_endpoints,64852
saponite_r2c_1200b,wire_length_um,744119
saponite_r2c_c6,bench_throughput_permille,958
saponite_r2c_c6,cell_area_um2,9539.87
saponite_r2c_c6,core_area_um2,35406.3
saponite_r2c_c6,die_area_um2,37630.9
saponite_r2c_c6,excepted_endpoints,16
saponite_r2c_c6,exceptions,6
saponite_r2c_c6,hold_slack_ns,0.01493
saponite_r2c_c6,max_delays_ns,0.444
saponite_r2c_c6,period_ns,0.889
saponite_r2c_c6,power_mw,66.7622
saponite_r2c_c6,setup_slack_ns,0.014073
saponite_r2c_c6,synth_cells,46448
saponite_r2c_c6,timed_endpoints,56648
saponite_r2c_c6,wire_length_um,561641
saponite_r2c_eco1,bench_throughput_permille,960
saponite_r2c_eco1,cell_area_um2,10822.2
saponite_r2c_eco1,core_area_um2,45853.5
saponite_r2c_eco1,die_area_um2,47775.7
saponite_r2c_eco1,excepted_endpoints,16
saponite_r2c_eco1,exceptions,6
saponite_r2c_eco1,hold_slack_ns,0.006744
saponite_r2c_eco1,max_delays_ns,0.444
saponite_r2c_eco1,period_ns,0.889
saponite_r2c_eco1,power_mw,79.3857
saponite_r2c_eco1,setup_slack_ns,0.01617
saponite_r2c_eco1,synth_cells,55587
saponite_r2c_eco1,timed_endpoints,64584
saponite_r2c_eco1,wire_length_um,714667
saponite_r2c_eco2,bench_throughput_permille,960
saponite_r2c_eco2,cell_area_um2,11177.6
saponite_r2c_eco2,core_area_um2,45853.5
saponite_r2c_eco2,die_area_um2,47775.7
saponite_r2c_eco2,excepted_endpoints,16
saponite_r2c_eco2,exceptions,6
saponite_r2c_eco2,hold_slack_ns,0.01509
saponite_r2c_eco2,max_delays_ns,0.416
saponite_r2c_eco2,period_ns,0.833
saponite_r2c_eco2,power_mw,85.2762
saponite_r2c_eco2,setup_slack_ns,0.011801
saponite_r2c_eco2,synth_cells,56399
saponite_r2c_eco2,timed_endpoints,64856
saponite_r2c_eco2,wire_length_um,747111
