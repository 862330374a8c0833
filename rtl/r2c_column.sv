// Column scatter and staging

module r2c_column #(
  parameter int INDEX              = 0,
  parameter int ALMOST_FULL_MARGIN = 12
) (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         clear,
  input  logic         clear_next,
  input  logic [3:0]   fields,
  input  logic         slice_active,
  input  logic         slice_valid,
  input  logic [255:0] slice_data,
  input  logic [4:0]   slice_rotate,
  input  logic [4:0]   slice_fill,
  input  logic [5:0]   slice_count,
  input  logic         slice_row_done,
  input  logic         slice_flush,
  input  logic         read_request_next,
  input  logic         read_request,
  output logic [6:0]   stored_rows,
  output logic         almost_full,
  output logic [255:0] read_data,
  output logic         read_returning,
  output logic         flushed,
  output logic         clock_enable
);

  localparam int ROWS = 64;

  logic         column_used;
  logic         flush_used;
  logic         enable_next;

  logic         capture_enable;
  logic         capture_clk;
  logic [255:0] c0_data;
  logic [4:0]   c0_rotate;
  logic [4:0]   c0_fill;
  logic [5:0]   c0_count;
  logic         c0_valid;
  logic         c0_flush;
  logic         c0_write;

  logic [255:0] rotate_stage_1;
  logic [255:0] rotate_stage_2;
  logic [255:0] rotate_stage_3;
  logic [255:0] rotate_stage_4;
  logic [255:0] rotated;

  logic [5:0]   merge_end;
  logic [31:0]  upper_lane;
  logic [31:0]  slice_lane;
  logic         open_row_enable;
  logic         open_row_clk;
  logic [255:0] open_row;

  logic         write_data_enable;
  logic         write_data_clk;
  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_address;
  logic [255:0] macro_write_data;
  logic [255:0] macro_read_data;

  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [6:0]   stored_rows_up;
  logic [6:0]   stored_rows_down;
  logic [6:0]   stored_rows_next;
  logic         almost_full_next;

  // Mask the flush of a column that the job does not use
  assign column_used = 4'(INDEX) < fields;
  assign flush_used  = slice_flush && column_used;

  // Capture the beat
  assign capture_enable = reset || slice_valid;

  r2c_clock_gate u_gate_capture (
    .clk       (clk),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    c0_data   <= slice_data;
    c0_rotate <= slice_rotate;
    c0_fill   <= slice_fill;
    c0_count  <= slice_count;
  end

  // C0 control
  always_ff @(posedge free_clk) begin
    if (reset || clear) begin
      c0_valid <= 1'b0;
      c0_flush <= 1'b0;
      c0_write <= 1'b0;
    end else begin
      c0_valid <= slice_valid;
      c0_flush <= flush_used;
      c0_write <= slice_row_done && (slice_valid || flush_used);
    end
  end

  // Rotate the captured beat by whole bytes
  assign rotate_stage_1 = c0_rotate[0] ? {c0_data[7:0], c0_data[255:8]} : c0_data;
  assign rotate_stage_2 = c0_rotate[1] ? {rotate_stage_1[15:0], rotate_stage_1[255:16]} : rotate_stage_1;
  assign rotate_stage_3 = c0_rotate[2] ? {rotate_stage_2[31:0], rotate_stage_2[255:32]} : rotate_stage_2;
  assign rotate_stage_4 = c0_rotate[3] ? {rotate_stage_3[63:0], rotate_stage_3[255:64]} : rotate_stage_3;
  assign rotated        = c0_rotate[4] ? {rotate_stage_4[127:0], rotate_stage_4[255:128]} : rotate_stage_4;

  // Decode the lanes of the slice
  assign merge_end = {1'b0, c0_fill} + c0_count;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      upper_lane[lane] = 5'(lane) >= c0_fill;
      slice_lane[lane] = (upper_lane[lane] && 6'(lane) < merge_end) || 6'(lane + 32) < merge_end;
    end
  end

  // Merge into the open row
  assign open_row_enable = reset || c0_valid;

  r2c_clock_gate u_gate_open_row (
    .clk       (clk),
    .enable    (open_row_enable),
    .scan_en   (scan_en),
    .gated_clk (open_row_clk)
  );

  always_ff @(posedge open_row_clk) begin
    for (int lane = 0; lane < 32; lane++) begin
      if (slice_lane[lane]) begin
        open_row[8*lane +: 8] <= rotated[8*lane +: 8];
      end
    end
  end

  // Build the completed row
  assign write_data_enable = reset || c0_write;

  r2c_clock_gate u_gate_write_data (
    .clk       (clk),
    .enable    (write_data_enable),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    for (int lane = 0; lane < 32; lane++) begin
      macro_write_data[8*lane +: 8] <= (c0_valid && upper_lane[lane]) ? rotated[8*lane +: 8] : open_row[8*lane +: 8];
    end
  end

  // Load the macro inputs
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else begin
      macro_ce <= c0_write || read_request;
      macro_we <= c0_write;
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= c0_write ? write_pointer : read_pointer;
  end

  r2c_sram_64x256 u_staging (
    .clk          (clk),
    .chip_enable  (macro_ce),
    .write_enable (macro_we),
    .address      (macro_address),
    .write_data   (macro_write_data),
    .read_data    (macro_read_data)
  );

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      flushed       <= 1'b0;
    end else begin
      if (c0_write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_request) begin
        read_pointer <= read_pointer + 6'd1;
      end
      if (c0_flush) begin
        flushed <= 1'b1;
      end
    end
  end

  // Count stored rows
  // Both neighbours of the count are built ahead, so the late read request only selects one.
  assign stored_rows_up   = stored_rows + 7'd1;
  assign stored_rows_down = stored_rows - 7'd1;

  always_comb begin
    case ({c0_write, read_request})
      2'b10: begin
        stored_rows_next = stored_rows_up;
        almost_full_next = stored_rows >= 7'(ROWS - ALMOST_FULL_MARGIN - 1);
      end
      2'b01: begin
        stored_rows_next = stored_rows_down;
        almost_full_next = stored_rows >= 7'(ROWS - ALMOST_FULL_MARGIN + 1);
      end
      default: begin
        stored_rows_next = stored_rows;
        almost_full_next = stored_rows >= 7'(ROWS - ALMOST_FULL_MARGIN);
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

  // Mark the read data at the macro output
  always_ff @(posedge free_clk) begin
    if (reset || clear) begin
      read_returning <= 1'b0;
    end else begin
      read_returning <= macro_ce && !macro_we;
    end
  end

  assign read_data = {256{read_returning}} & macro_read_data;

  // Open the gate in every cycle that clocks the macro or a register below it
  assign enable_next = !clear && (slice_active || read_request_next || slice_valid || flush_used
                                  || c0_write || read_request);

  always_ff @(posedge free_clk) begin
    clock_enable <= reset || clear_next || enable_next;
  end

`ifndef SYNTHESIS
  // Check the port rules
  always @(posedge free_clk) begin
    if (!reset) begin
      assert (!(read_request && c0_write))
        else $error("column %0d: read requested in the cycle that loads a write", INDEX);
      assert (!(read_request && stored_rows == 7'd0))
        else $error("column %0d: read requested with no stored row", INDEX);
      assert (!(c0_write && stored_rows == 7'(ROWS)))
        else $error("column %0d: staging overflow", INDEX);
      assert (!(slice_valid && slice_flush))
        else $error("column %0d: slice in the flush cycle", INDEX);
      assert (!(slice_valid && (slice_count == 6'd0 || slice_count > 6'd32)))
        else $error("column %0d: slice count %0d out of range", INDEX, slice_count);
      assert (!(c0_valid && c0_write != (merge_end >= 6'd32)))
        else $error("column %0d: row done disagrees with fill and count", INDEX);
      assert (column_used || clear || !(slice_valid || read_request || c0_write))
        else $error("column %0d: used at or above FIELDS", INDEX);
    end
  end

  assert property (@(posedge free_clk) disable iff (reset) macro_ce && !macro_we |-> $past(read_request))
    else $error("column %0d: macro selected without a write or a read request", INDEX);

  assert property (@(posedge free_clk) disable iff (reset || clear) $past(read_request, 2) |-> read_returning)
    else $error("column %0d: read lost", INDEX);

  assert property (@(posedge free_clk) disable iff (reset || clear) read_returning |-> $past(read_request, 2))
    else $error("column %0d: read data without a request", INDEX);

  // Check the gate: open in the clear, else exactly while work is below it
  assert property (@(posedge free_clk) disable iff (reset) clear |-> clock_enable)
    else $error("column %0d: gate closed in the clear", INDEX);

  assert property (@(posedge free_clk) !reset && !$past(reset) && !clear
                   |-> clock_enable == (slice_valid || read_request || c0_valid || c0_flush || c0_write || macro_ce))
    else $error("column %0d: gate %0s", INDEX, $sampled(clock_enable) ? "open without work" : "closed with work");

  assert property (@(posedge free_clk) disable iff (reset) !clock_enable |-> !(macro_ce && !macro_we))
    else $error("column %0d: read marked while the gate is closed", INDEX);
`endif

endmodule
