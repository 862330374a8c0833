model/r2c_model_pkg.sv
tb/r2c_scoreboard_pkg.sv
tb/r2c_agents_pkg.sv
tb/r2c_bench_if.sv
tb/r2c_tests_pkg.sv
tb/r2c_axis_source.sv
tb/r2c_axi_write_slave.sv
tb/r2c_axil_master.sv
tb/saponite_r2c_tb.sv
tb/r2c_gate_checks.sv
