// Saponite-R2C top-level testbench

module saponite_r2c_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import r2c_scoreboard_pkg::*;
  import r2c_tests_pkg::*;

  r2c_bench_if bus ();
  r2c_tests    tests;
  real         period_ns = 0.889;

  // stream
  logic [255:0]    s_axis_tdata;
  logic [31:0]     s_axis_tkeep;
  logic            s_axis_tlast;
  logic            s_axis_tvalid;
  logic            s_axis_tready;

  // write master
  logic [47:0]     m_axi_awaddr;
  logic [7:0]      m_axi_awlen;
  logic            m_axi_awvalid;
  logic            m_axi_awready;
  logic [255:0]    m_axi_wdata;
  logic [31:0]     m_axi_wstrb;
  logic            m_axi_wlast;
  logic            m_axi_wvalid;
  logic            m_axi_wready;
  logic [1:0]      m_axi_bresp;
  logic            m_axi_bvalid;
  logic            m_axi_bready;

  // register port
  logic [11:0]     s_axil_awaddr;
  logic            s_axil_awvalid;
  logic            s_axil_awready;
  logic [31:0]     s_axil_wdata;
  logic [3:0]      s_axil_wstrb;
  logic            s_axil_wvalid;
  logic            s_axil_wready;
  logic [1:0]      s_axil_bresp;
  logic            s_axil_bvalid;
  logic            s_axil_bready;
  logic [11:0]     s_axil_araddr;
  logic            s_axil_arvalid;
  logic            s_axil_arready;
  logic [31:0]     s_axil_rdata;
  logic [1:0]      s_axil_rresp;
  logic            s_axil_rvalid;
  logic            s_axil_rready;
  logic            irq;

  assign bus.tready = s_axis_tready;
  assign bus.irq = irq;

  // scan held off
  logic            scan_en = 0;
  logic [15:0]     scan_in = '0;
  logic [15:0]     scan_out;

  saponite_r2c dut (
    .core_clk       (bus.core_clk),
    .lite_clk       (bus.lite_clk),
    .core_rst_n     (bus.core_rst_n),
    .lite_rst_n     (bus.lite_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  r2c_axis_source u_source (
    .clk    (bus.core_clk),
    .rst_n  (bus.core_rst_n),
    .cycle  (bus.cycle),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tlast  (s_axis_tlast),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready)
  );

  r2c_axi_write_slave u_slave (
    .clk     (bus.core_clk),
    .rst_n   (bus.core_rst_n),
    .cycle   (bus.cycle),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready)
  );

  r2c_axil_master u_lite (
    .core_clk   (bus.core_clk),
    .lite_clk   (bus.lite_clk),
    .core_rst_n (bus.core_rst_n),
    .lite_rst_n (bus.lite_rst_n),
    .cycle      (bus.cycle),
    .awaddr     (s_axil_awaddr),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bresp      (s_axil_bresp),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .araddr     (s_axil_araddr),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready),
    .irq        (irq)
  );

  // lite_clk rises on every other core_clk rising edge
  initial begin
    int unsigned period_ps;
    int unsigned high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      bus.core_clk = 1;
      bus.lite_clk = ~bus.lite_clk;
      #(real'(high_ps) / 1000.0);
      bus.core_clk = 0;
    end
  end

  always @(posedge bus.core_clk) bus.cycle <= bus.cycle + 1;

  logic irq_before = 0;

  // watchdog, irq held low where a run expects no interrupt, and the time irq last rose
  always @(negedge bus.core_clk) begin
    if (tests != null) begin
      if (bus.cycle > tests.cycle_limit) begin
        fail($sformatf("watchdog: run still going after %0d core cycles", bus.cycle));
        $fatal(1, "watchdog");
      end
      if (tests.irq_must_be_low && bus.lite_rst_n && irq !== 1'b0) fail("irq high while no interrupt is pending");
      if (irq === 1'b1 && !irq_before) tests.irq_rise_cycle = bus.cycle;
      irq_before = irq === 1'b1;
    end
  end

  string       test = "workload";
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    tests = new(bus, seed);
    u_lite.agent = tests.lite;
    u_source.agent = tests.source;
    u_slave.agent = tests.slave;
    $display("run %s, seed %0d, core clock %0.3f ns", test, seed, period_ns);
    tests.run(test);
    $display("run %s finished at cycle %0d", test, bus.cycle);
    if (failures == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d checks failed", failures);
      $fatal(1, "bench failed");
    end
    $finish;
  end

endmodule
