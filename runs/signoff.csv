name,figure,value
saponite_r2c,bench_throughput_permille,1014
saponite_r2c,cell_area_um2,11230.3
saponite_r2c,core_area_um2,46312.4
saponite_r2c,die_area_um2,48240.7
saponite_r2c,excepted_endpoints,16
saponite_r2c,exceptions,6
saponite_r2c,hold_slack_ns,0.010217
saponite_r2c,max_delays_ns,0.444
saponite_r2c,period_ns,0.889
saponite_r2c,power_mw,96.6029
saponite_r2c,setup_slack_ns,0.02239
saponite_r2c,synth_cells,59917
saponite_r2c,timed_endpoints,69440
saponite_r2c,wire_length_um,838318
