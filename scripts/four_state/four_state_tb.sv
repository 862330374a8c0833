// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CORE_HIGH = 0.444;
  localparam realtime CORE_LOW = 0.445;
  localparam realtime CORE_PERIOD = CORE_HIGH + CORE_LOW;
  localparam realtime LITE_PERIOD = 2 * CORE_PERIOD;
  localparam int RESET_CYCLES = 8;
  localparam int ACTED_CYCLES = 3;
  localparam int RUN_CYCLES = 48;
  localparam int OUTPUTS = 14;

  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic lite_rst_n = 1'bx;

  // Idle inputs, with data left unknown wherever its valid is low. The
  // READY inputs are unknown during reset, as AXI allows, and low after it,
  // so that no VALID register is cleared by a transfer.
  logic         m_axi_awready = 1'bx;
  logic         m_axi_wready = 1'bx;
  logic         s_axil_bready = 1'bx;
  logic         s_axil_rready = 1'bx;
  logic [255:0] s_axis_tdata = 'x;
  logic [31:0]  s_axis_tkeep = 'x;
  logic         s_axis_tlast = 1'bx;
  logic [1:0]   m_axi_bresp = 'x;
  logic [11:0]  s_axil_awaddr = 'x;
  logic [31:0]  s_axil_wdata = 'x;
  logic [3:0]   s_axil_wstrb = 'x;
  logic [11:0]  s_axil_araddr = 'x;

  wire         s_axis_tready;
  wire [47:0]  m_axi_awaddr;
  wire [7:0]   m_axi_awlen;
  wire         m_axi_awvalid;
  wire [255:0] m_axi_wdata;
  wire [31:0]  m_axi_wstrb;
  wire         m_axi_wlast;
  wire         m_axi_wvalid;
  wire         m_axi_bready;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  wire         irq;
  wire [15:0]  scan_out;

  saponite_r2c dut (
    .core_clk       (core_clk),
    .lite_clk       (lite_clk),
    .core_rst_n     (core_rst_n),
    .lite_rst_n     (lite_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (1'b0),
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
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // Core clock at 889 ps, lite clock rising on every other core edge
  always begin
    #CORE_HIGH;
    core_clk = 1'b1;
    lite_clk = ~lite_clk;
    #CORE_LOW;
    core_clk = 1'b0;
  end

  // Rising edges since the reset pins fell
  int core_edges = 0;
  int lite_edges = 0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge lite_clk) begin
    lite_edges <= lite_edges + 1;
  end

  // Control outputs, each with its clock
  string name [OUTPUTS] = '{
    "s_axis_tready", "m_axi_awvalid", "m_axi_awlen", "m_axi_wlast", "m_axi_wvalid",
    "m_axi_bready", "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
    "s_axil_arready", "s_axil_rvalid", "s_axil_rresp", "irq"
  };
  bit on_lite [OUTPUTS] = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1};

  function automatic logic [7:0] output_value(int index);
    case (index)
      0:  return 8'(s_axis_tready);
      1:  return 8'(m_axi_awvalid);
      2:  return m_axi_awlen;
      3:  return 8'(m_axi_wlast);
      4:  return 8'(m_axi_wvalid);
      5:  return 8'(m_axi_bready);
      6:  return 8'(s_axil_awready);
      7:  return 8'(s_axil_wready);
      8:  return 8'(s_axil_bvalid);
      9:  return 8'(s_axil_bresp);
      10: return 8'(s_axil_arready);
      11: return 8'(s_axil_rvalid);
      12: return 8'(s_axil_rresp);
      default: return 8'(irq);
    endcase
  endfunction

  // Judge each output from the third rising edge of its own clock after the
  // pins fall, because a reset takes effect within three cycles of its clock
  int judged [OUTPUTS];
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int known_from [OUTPUTS];
  logic [7:0] last_value [OUTPUTS];

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      first_unknown[i] = -1;
      known_from[i] = -1;
    end
  end

  always @(negedge core_clk) begin
    int edges;
    logic [7:0] value;
    for (int i = 0; i < OUTPUTS; i++) begin
      edges = on_lite[i] ? lite_edges : core_edges;
      value = output_value(i);
      last_value[i] = value;
      if (edges >= ACTED_CYCLES) begin
        judged[i]++;
      end
      if ($isunknown(value)) begin
        known_from[i] = -1;
        if (edges >= ACTED_CYCLES) begin
          if (unknown[i] == 0) begin
            first_unknown[i] = edges;
          end
          unknown[i]++;
        end
      end else if (known_from[i] < 0) begin
        known_from[i] = edges;
      end
    end
  end

  // Reset both domains for their minimum length, then run
  initial begin
    int failed;

    #0.1;
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    $display("four_state: both resets asserted from an unknown start");

    // Release each pin at the first core falling edge after its minimum length
    fork
      begin
        #(RESET_CYCLES * CORE_PERIOD);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        m_axi_awready = 1'b0;
        m_axi_wready = 1'b0;
        $display("four_state: core reset released at %0.3f ns, after %0d core_clk edges", $realtime, core_edges);
      end
      begin
        #(RESET_CYCLES * LITE_PERIOD);
        @(negedge core_clk);
        lite_rst_n = 1'b1;
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
        $display("four_state: lite reset released at %0.3f ns, after %0d lite_clk edges", $realtime, lite_edges);
      end
    join

    $display("four_state: running %0d lite_clk cycles out of reset", RUN_CYCLES);
    repeat (RUN_CYCLES) @(posedge lite_clk);
    @(negedge core_clk);

    // Report each output
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0) begin
        $display("four_state: %s on %s known from edge %0d, now %0h",
                 name[i], on_lite[i] ? "lite_clk" : "core_clk", known_from[i], last_value[i]);
      end else begin
        failed++;
        $display("four_state: %s on %s UNKNOWN in %0d of %0d samples, the first after edge %0d, now %b",
                 name[i], on_lite[i] ? "lite_clk" : "core_clk", unknown[i], judged[i],
                 first_unknown[i], last_value[i]);
      end
    end
    $display("four_state: each output sampled at every core_clk falling edge and judged from edge %0d of its own clock, %0d core_clk and %0d lite_clk edges in all",
             ACTED_CYCLES, core_edges, lite_edges);
    $display("%0d passed, %0d failed", OUTPUTS - failed, failed);
    if (failed != 0) begin
      $error("four_state: %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    end else begin
      $display("four_state: PASS");
    end
    $finish;
  end

endmodule
