// Saponite-R2C bench clocks, resets and probes

interface r2c_bench_if;
  logic            core_clk = 0;
  logic            lite_clk = 0;
  logic            core_rst_n = 0;
  logic            lite_rst_n = 0;
  longint unsigned cycle = 0;
  logic            tready;
  logic            irq;
  logic            gates_idle = 0;
endinterface
