// AXI4-Lite master pins

module r2c_axil_master (
  input  logic            core_clk,
  input  logic            lite_clk,
  input  logic            core_rst_n,
  input  logic            lite_rst_n,
  input  longint unsigned cycle,
  output logic [11:0]     awaddr,
  output logic            awvalid,
  input  logic            awready,
  output logic [31:0]     wdata,
  output logic [3:0]      wstrb,
  output logic            wvalid,
  input  logic            wready,
  input  logic [1:0]      bresp,
  input  logic            bvalid,
  output logic            bready,
  output logic [11:0]     araddr,
  output logic            arvalid,
  input  logic            arready,
  input  logic [31:0]     rdata,
  input  logic [1:0]      rresp,
  input  logic            rvalid,
  output logic            rready,
  input  logic            irq
);

  import r2c_agents_pkg::*;

  r2c_lite_master agent;

  initial begin
    awaddr = '0;
    awvalid = 0;
    wdata = '0;
    wstrb = '0;
    wvalid = 0;
    bready = 0;
    araddr = '0;
    arvalid = 0;
    rready = 0;
  end

  // act half a core cycle before each lite rising edge
  always @(negedge core_clk) begin
    if (agent != null) begin
      agent.core_step(core_rst_n, cycle);
      if (lite_clk === 1'b0) begin
        agent.lite_step(lite_rst_n, awready, wready, bresp, bvalid, arready, rdata, rresp, rvalid, irq);
        awaddr = agent.awaddr;
        awvalid = agent.awvalid;
        wdata = agent.wdata;
        wstrb = agent.wstrb;
        wvalid = agent.wvalid;
        bready = agent.bready;
        araddr = agent.araddr;
        arvalid = agent.arvalid;
        rready = agent.rready;
      end
    end
  end

endmodule
