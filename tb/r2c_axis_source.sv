// AXI4-Stream source pins

module r2c_axis_source (
  input  logic            clk,
  input  logic            rst_n,
  input  longint unsigned cycle,
  output logic [255:0]    tdata,
  output logic [31:0]     tkeep,
  output logic            tlast,
  output logic            tvalid,
  input  logic            tready
);

  import r2c_agents_pkg::*;

  r2c_stream_source agent;

  initial begin
    tdata = '0;
    tkeep = '0;
    tlast = 0;
    tvalid = 0;
  end

  always @(negedge clk) begin
    if (agent != null) begin
      agent.step(rst_n, cycle, tready);
      tdata = agent.tdata;
      tkeep = agent.tkeep;
      tlast = agent.tlast;
      tvalid = agent.tvalid;
    end
  end

endmodule
