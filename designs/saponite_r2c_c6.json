{
  "top": "saponite_r2c",
  "files": [
    "build/c6/src/rtl/r2c_reset_sync.sv",
    "build/c6/src/rtl/r2c_clock_gate.sv",
    "build/c6/src/rtl/r2c_sram_64x256.sv",
    "build/c6/src/rtl/r2c_sram_256x128.sv",
    "build/c6/src/rtl/r2c_sram_256x64.sv",
    "build/c6/src/rtl/r2c_ingress.sv",
    "build/c6/src/rtl/r2c_parser.sv",
    "build/c6/src/rtl/r2c_column.sv",
    "build/c6/src/rtl/r2c_offsets.sv",
    "build/c6/src/rtl/r2c_egress.sv",
    "build/c6/src/rtl/r2c_regs.sv",
    "build/c6/src/rtl/r2c_revision.sv",
    "build/c6/src/rtl/r2c_control.sv",
    "build/c6/src/rtl/saponite_r2c.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "lite_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "saponite_r2c_tb",
    "files": [
      "build/c6/src/model/r2c_model_pkg.sv",
      "build/c6/src/tb/r2c_scoreboard_pkg.sv",
      "build/c6/src/tb/r2c_agents_pkg.sv",
      "build/c6/src/tb/r2c_bench_if.sv",
      "build/c6/src/tb/r2c_tests_pkg.sv",
      "build/c6/src/tb/r2c_axis_source.sv",
      "build/c6/src/tb/r2c_axi_write_slave.sv",
      "build/c6/src/tb/r2c_axil_master.sv",
      "build/c6/src/tb/saponite_r2c_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=backpressure",
      "+test=multirecord",
      "+test=offsets",
      "+test=maxlen",
      "+test=longfield",
      "+test=errors",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_lite"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/c6/src/model/r2c_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/saponite_r2c_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
