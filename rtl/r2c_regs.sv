// Register port

module r2c_regs (
  input  logic        lite_clk,
  input  logic        lite_reset,
  input  logic [11:2] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:2] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic [31:0] access_rdata,
  input  logic        access_error,
  input  logic        irq_level
);

  // Lite side state
  logic        core_in_reset;
  logic        write_ready;
  logic        read_ready;
  logic        request;
  logic        write_response;
  logic        read_response;
  logic        response_error;
  logic [31:0] read_data;
  logic        interrupt;

  // Core side state
  logic        acknowledge;
  logic [31:0] core_read_data;
  logic        core_error;

  logic idle;
  logic write_accept;
  logic read_accept;

  // Gate handshake outputs with both resets
  assign s_axil_awready = write_ready & ~lite_reset & ~core_in_reset;
  assign s_axil_wready  = write_ready & ~lite_reset & ~core_in_reset;
  assign s_axil_arready = read_ready & ~lite_reset & ~core_in_reset;
  assign s_axil_bvalid  = write_response & ~lite_reset;
  assign s_axil_rvalid  = read_response & ~lite_reset;
  assign s_axil_bresp   = {response_error, 1'b0};
  assign s_axil_rresp   = {response_error, 1'b0};
  assign s_axil_rdata   = read_data;
  assign irq            = interrupt;

  // Detect transfers on the port
  assign write_accept = s_axil_awready & s_axil_awvalid & s_axil_wvalid;
  assign read_accept  = s_axil_arready & s_axil_arvalid;

  // One access at a time, after the core has dropped its acknowledge
  assign idle = ~write_ready & ~read_ready & ~request & ~write_response & ~read_response & ~acknowledge;

  // Follow the core reset in the lite domain
  always_ff @(posedge lite_clk) begin
    core_in_reset <= core_reset;
  end

  // Offer READY for one cycle once VALID is seen. A write waits for both AW
  // and W, and any write VALID holds back a read, so that a write and a read
  // that wait together are carried out in that order.
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      write_ready <= idle & ~core_reset & ~core_in_reset & s_axil_awvalid & s_axil_wvalid;
      read_ready  <= idle & ~core_reset & ~core_in_reset & s_axil_arvalid & ~s_axil_awvalid & ~s_axil_wvalid;
    end
  end

  // Capture the access
  always_ff @(posedge lite_clk) begin
    if (write_accept) begin
      access_write   <= 1'b1;
      access_address <= s_axil_awaddr[11:2];
      access_wdata   <= s_axil_wdata;
      access_wstrb   <= s_axil_wstrb;
    end else if (read_accept) begin
      access_write   <= 1'b0;
      access_address <= s_axil_araddr[11:2];
    end
  end

  // Raise the request, drop it on acknowledge or core reset
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      request <= 1'b0;
    end else if (write_accept | read_accept) begin
      request <= 1'b1;
    end else if (acknowledge | core_reset) begin
      request <= 1'b0;
    end
  end

  // Answer the access. A core reset cancels a request in flight, and the
  // access is answered with SLVERR even if its acknowledge arrives in the
  // same cycle, because the reset clears whatever the access did.
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      write_response <= 1'b0;
      read_response  <= 1'b0;
      response_error <= 1'b0;
      read_data      <= 32'd0;
    end else if (request & core_reset) begin
      write_response <= access_write;
      read_response  <= ~access_write;
      response_error <= 1'b1;
      read_data      <= 32'd0;
    end else if (request & acknowledge) begin
      write_response <= access_write;
      read_response  <= ~access_write;
      response_error <= core_error;
      read_data      <= core_read_data;
    end else begin
      if (s_axil_bready) begin
        write_response <= 1'b0;
      end
      if (s_axil_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  // Register the interrupt level
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      interrupt <= 1'b0;
    end else begin
      interrupt <= irq_level;
    end
  end

  // The request with its held payload and the acknowledge cross between the
  // related clocks as ordinary single-cycle paths, without synchronizers.

  // Execute a new request once, one core cycle after it is seen
  always_ff @(posedge core_clk) begin
    if (core_reset | lite_reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= request & ~acknowledge & ~access_valid;
    end
  end

  // Hold the acknowledge until the request falls
  always_ff @(posedge core_clk) begin
    if (core_reset | lite_reset) begin
      acknowledge <= 1'b0;
    end else if (access_valid) begin
      acknowledge <= 1'b1;
    end else if (~request) begin
      acknowledge <= 1'b0;
    end
  end

  // Keep the result for the lite side, clocked only by an access
  logic result_enable;
  logic result_clk;

  assign result_enable = core_reset | access_valid;

  r2c_clock_gate u_gate_result (
    .clk       (core_clk),
    .enable    (result_enable),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    core_read_data <= access_rdata;
    core_error     <= access_error;
  end

endmodule
