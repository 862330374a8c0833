// Offsets row staging

module r2c_offsets #(
  parameter int OFFSETS_ALMOST_FULL_MARGIN = 25
) (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         clear,
  input  logic         clear_next,
  input  logic         record_done,
  input  logic         record_valid,
  input  logic [255:0] record_row,
  input  logic         slice_flush,
  input  logic         read_request_next,
  input  logic         read_request,
  output logic [8:0]   stored_rows,
  output logic         almost_full,
  output logic [255:0] read_data,
  output logic         read_returning,
  output logic         flushed,
  output logic         clock_enable
);

  localparam int ROWS = 256;

  logic         enable_next;

  logic         record_enable;
  logic         record_clk;
  logic [255:0] o0_row;
  logic         o0_valid;
  logic         o0_flush;

  logic         write_data_enable;
  logic         write_data_clk;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_address;
  logic [255:0] macro_write_data;
  logic [255:0] macro_read_data;

  logic         read_data_enable;
  logic         read_data_clk;

  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [8:0]   stored_rows_up;
  logic [8:0]   stored_rows_down;
  logic [8:0]   stored_rows_next;
  logic         almost_full_next;

  // Take the record's row
  assign record_enable = reset || record_valid;

  r2c_clock_gate u_gate_record (
    .clk       (clk),
    .enable    (record_enable),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    o0_row <= record_row;
  end

  // O0 control
  always_ff @(posedge free_clk) begin
    if (reset || clear) begin
      o0_valid <= 1'b0;
      o0_flush <= 1'b0;
    end else begin
      o0_valid <= record_valid;
      o0_flush <= slice_flush;
    end
  end

  // Load the macro inputs
  assign write_data_enable = reset || o0_valid;

  r2c_clock_gate u_gate_write_data (
    .clk       (clk),
    .enable    (write_data_enable),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    macro_write_data <= o0_row;
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else begin
      macro_ce <= o0_valid || read_request;
      macro_we <= o0_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= o0_valid ? write_pointer : read_pointer;
  end

  // One row across the pair
  r2c_sram_256x128 u_offsets_low (
    .clk          (clk),
    .chip_enable  (macro_ce),
    .write_enable (macro_we),
    .address      (macro_address),
    .write_data   (macro_write_data[127:0]),
    .read_data    (macro_read_data[127:0])
  );

  r2c_sram_256x128 u_offsets_high (
    .clk          (clk),
    .chip_enable  (macro_ce),
    .write_enable (macro_we),
    .address      (macro_address),
    .write_data   (macro_write_data[255:128]),
    .read_data    (macro_read_data[255:128])
  );

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      flushed       <= 1'b0;
    end else begin
      if (o0_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_request) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (o0_flush) begin
        flushed <= 1'b1;
      end
    end
  end

  // Count stored rows
  // Both neighbours of the count are built ahead, so the late read request only selects one.
  assign stored_rows_up   = stored_rows + 9'd1;
  assign stored_rows_down = stored_rows - 9'd1;

  always_comb begin
    case ({o0_valid, read_request})
      2'b10: begin
        stored_rows_next = stored_rows_up;
        almost_full_next = stored_rows >= 9'(ROWS - OFFSETS_ALMOST_FULL_MARGIN - 1);
      end
      2'b01: begin
        stored_rows_next = stored_rows_down;
        almost_full_next = stored_rows >= 9'(ROWS - OFFSETS_ALMOST_FULL_MARGIN + 1);
      end
      default: begin
        stored_rows_next = stored_rows;
        almost_full_next = stored_rows >= 9'(ROWS - OFFSETS_ALMOST_FULL_MARGIN);
      end
    endcase
  end

  always_ff @(posedge free_clk) begin
    if (reset || clear) begin
      stored_rows <= '0;
      almost_full <= 1'b0;
    end else begin
      stored_rows <= stored_rows_next;
      almost_full <= almost_full_next;
    end
  end

  // Register the read data as it leaves the macros
  always_ff @(posedge free_clk) begin
    if (reset || clear) begin
      read_returning <= 1'b0;
    end else begin
      read_returning <= macro_ce && !macro_we;
    end
  end

  assign read_data_enable = reset || read_returning;

  r2c_clock_gate u_gate_read_data (
    .clk       (clk),
    .enable    (read_data_enable),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= macro_read_data;
  end

  // Open the gate in every cycle that clocks the macros or a register below them
  assign enable_next = !clear && (record_done || read_request_next || record_valid || slice_flush
                                  || o0_valid || read_request || (macro_ce && !macro_we));

  always_ff @(posedge free_clk) begin
    clock_enable <= reset || clear_next || enable_next;
  end

`ifndef SYNTHESIS
  // Check the port rules
  always @(posedge free_clk) begin
    if (!reset) begin
      assert (!(read_request && o0_valid))
        else $error("offsets: read requested in the cycle that loads a write");
      assert (!(read_request && stored_rows == 9'd0))
        else $error("offsets: read requested with no stored row");
      assert (!(o0_valid && stored_rows == 9'(ROWS)))
        else $error("offsets: staging overflow");
    end
  end

  assert property (@(posedge free_clk) disable iff (reset) macro_ce && !macro_we |-> $past(read_request))
    else $error("offsets: macros selected without a write or a read request");

  assert property (@(posedge free_clk) disable iff (reset || clear) $past(read_request, 2) |-> read_returning)
    else $error("offsets: read lost");

  assert property (@(posedge free_clk) disable iff (reset || clear) read_returning |-> $past(read_request, 2))
    else $error("offsets: read data without a request");

  // Check the gate: open in the clear, else exactly while work is below it
  assert property (@(posedge free_clk) disable iff (reset) clear |-> clock_enable)
    else $error("offsets: gate closed in the clear");

  assert property (@(posedge free_clk) !reset && !$past(reset) && !clear
                   |-> clock_enable == (record_valid || read_request || o0_valid || o0_flush || macro_ce || read_returning))
    else $error("offsets: gate %0s", $sampled(clock_enable) ? "open without work" : "closed with work");

  assert property (@(posedge free_clk) disable iff (reset) !clock_enable |-> !(macro_ce && !macro_we))
    else $error("offsets: read marked while the gate is closed");
`endif

endmodule
