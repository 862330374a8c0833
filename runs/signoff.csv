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
saponite_r2c,wire_length_um,7.13e+05
