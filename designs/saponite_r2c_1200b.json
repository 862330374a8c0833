{
  "top": "saponite_r2c",
  "files": [
    "build/base1200b/src/rtl/r2c_reset_sync.sv",
    "build/base1200b/src/rtl/r2c_clock_gate.sv",
    "build/base1200b/src/rtl/r2c_sram_64x256.sv",
    "build/base1200b/src/rtl/r2c_sram_256x128.sv",
    "build/base1200b/src/rtl/r2c_ingress.sv",
    "build/base1200b/src/rtl/r2c_parser.sv",
    "build/base1200b/src/rtl/r2c_column.sv",
    "build/base1200b/src/rtl/r2c_offsets.sv",
    "build/base1200b/src/rtl/r2c_egress.sv",
    "build/base1200b/src/rtl/r2c_regs.sv",
    "build/base1200b/src/rtl/r2c_revision.sv",
    "build/base1200b/src/rtl/r2c_control.sv",
    "build/base1200b/src/rtl/saponite_r2c.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "lite_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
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
      "build/base1200b/src/model/r2c_model_pkg.sv",
      "build/base1200b/src/tb/r2c_scoreboard_pkg.sv",
      "build/base1200b/src/tb/r2c_agents_pkg.sv",
      "build/base1200b/src/tb/r2c_bench_if.sv",
      "build/base1200b/src/tb/r2c_tests_pkg.sv",
      "build/base1200b/src/tb/r2c_axis_source.sv",
      "build/base1200b/src/tb/r2c_axi_write_slave.sv",
      "build/base1200b/src/tb/r2c_axil_master.sv",
      "build/base1200b/src/tb/saponite_r2c_tb.sv"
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
  "model": "build/base1200b/src/model/r2c_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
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
