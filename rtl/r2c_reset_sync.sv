// Reset synchronizer

module r2c_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic [1:0] release_stage;
  logic [1:0] output_stage;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 2'b11;
    end else begin
      release_stage <= {release_stage[0], 1'b0};
    end
  end

  // Align assertion to a clock edge
  always_ff @(posedge clk) begin
    output_stage <= {output_stage[0], release_stage[1]};
  end

  assign reset = output_stage[1];

endmodule
