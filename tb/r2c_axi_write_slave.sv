// AXI4 write slave pins

module r2c_axi_write_slave (
  input  logic            clk,
  input  logic            rst_n,
  input  longint unsigned cycle,
  input  logic [47:0]     awaddr,
  input  logic [7:0]      awlen,
  input  logic            awvalid,
  output logic            awready,
  input  logic [255:0]    wdata,
  input  logic [31:0]     wstrb,
  input  logic            wlast,
  input  logic            wvalid,
  output logic            wready,
  output logic [1:0]      bresp,
  output logic            bvalid,
  input  logic            bready
);

  import r2c_agents_pkg::*;

  r2c_write_slave agent;

  initial begin
    awready = 0;
    wready = 0;
    bresp = '0;
    bvalid = 0;
  end

  always @(negedge clk) begin
    if (agent != null) begin
      agent.step(rst_n, cycle, awaddr, awlen, awvalid, wdata, wstrb, wlast, wvalid, bready);
      awready = agent.awready;
      wready = agent.wready;
      bresp = agent.bresp;
      bvalid = agent.bvalid;
    end
  end

endmodule
