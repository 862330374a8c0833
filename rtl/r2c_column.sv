// Column scatter and staging

module r2c_column #(
  parameter int INDEX              = 0,
  parameter int ALMOST_FULL_MARGIN = 12
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear,
  input  logic         slice_valid,
  input  logic [255:0] slice_data,
  input  logic [4:0]   slice_rotate,
  input  logic [4:0]   slice_fill,
  input  logic [5:0]   slice_count,
  input  logic         slice_row_done,
  input  logic         slice_flush,
  input  logic         read_request,
  output logic [6:0]   stored_rows,
  output logic         almost_full,
  output logic [255:0] read_data,
  output logic         read_valid,
  output logic         flushed,
  output logic         clock_enable
);

  localparam int ROWS = 64;

  logic [255:0] rotate_stage_1;
  logic [255:0] rotate_stage_2;
  logic [255:0] rotate_stage_3;
  logic [255:0] rotate_stage_4;
  logic [255:0] rotated;

  logic [255:0] c0_data;
  logic [4:0]   c0_fill;
  logic [5:0]   c0_count;
  logic         c0_valid;
  logic         c0_flush;
  logic         c0_write;

  logic [5:0]   merge_end;
  logic [31:0]  upper_lane;
  logic [31:0]  slice_lane;
  logic [255:0] open_row;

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
  logic         read_returning;

  // Rotate the beat by whole bytes
  assign rotate_stage_1 = slice_rotate[0] ? {slice_data[7:0], slice_data[255:8]} : slice_data;
  assign rotate_stage_2 = slice_rotate[1] ? {rotate_stage_1[15:0], rotate_stage_1[255:16]} : rotate_stage_1;
  assign rotate_stage_3 = slice_rotate[2] ? {rotate_stage_2[31:0], rotate_stage_2[255:32]} : rotate_stage_2;
  assign rotate_stage_4 = slice_rotate[3] ? {rotate_stage_3[63:0], rotate_stage_3[255:64]} : rotate_stage_3;
  assign rotated        = slice_rotate[4] ? {rotate_stage_4[127:0], rotate_stage_4[255:128]} : rotate_stage_4;

  // C0 data
  always_ff @(posedge clk) begin
    c0_data  <= rotated;
    c0_fill  <= slice_fill;
    c0_count <= slice_count;
  end

  // C0 control
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      c0_valid <= 1'b0;
      c0_flush <= 1'b0;
      c0_write <= 1'b0;
    end else begin
      c0_valid <= slice_valid;
      c0_flush <= slice_flush;
      c0_write <= slice_row_done && (slice_valid || slice_flush);
    end
  end

  // Decode the lanes of the slice
  assign merge_end = {1'b0, c0_fill} + c0_count;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      upper_lane[lane] = 5'(lane) >= c0_fill;
      slice_lane[lane] = (upper_lane[lane] && 6'(lane) < merge_end) || 6'(lane + 32) < merge_end;
    end
  end

  // Merge into the open row
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 32; lane++) begin
      if (c0_valid && slice_lane[lane]) begin
        open_row[8*lane +: 8] <= c0_data[8*lane +: 8];
      end
    end
  end

  // Build the completed row
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 32; lane++) begin
      macro_write_data[8*lane +: 8] <= (c0_valid && upper_lane[lane]) ? c0_data[8*lane +: 8] : open_row[8*lane +: 8];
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

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored_rows   <= '0;
      almost_full   <= 1'b0;
      flushed       <= 1'b0;
    end else begin
      if (c0_write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_request) begin
        read_pointer <= read_pointer + 6'd1;
      end
      stored_rows <= stored_rows_next;
      almost_full <= almost_full_next;
      if (c0_flush) begin
        flushed <= 1'b1;
      end
    end
  end

  // Return read data
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      read_returning <= 1'b0;
      read_valid     <= 1'b0;
    end else begin
      read_returning <= macro_ce && !macro_we;
      read_valid     <= read_returning;
    end
  end

  // Capture every cycle because rd_out changes only after an access
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  // Open the clock gate
  assign clock_enable = reset || clear || slice_valid || slice_flush || read_request
                        || c0_valid || c0_flush || macro_ce || read_returning || read_valid;

  // Check the port rules
  always @(posedge clk) begin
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
    end
  end

  assert property (@(posedge clk) disable iff (reset) macro_ce && !macro_we |-> $past(read_request))
    else $error("column %0d: macro selected without a write or a read request", INDEX);

  assert property (@(posedge clk) disable iff (reset || clear) $past(read_request, 3) |-> read_valid)
    else $error("column %0d: read lost", INDEX);

  assert property (@(posedge clk) disable iff (reset || clear) read_valid |-> $past(read_request, 3))
    else $error("column %0d: read data without a request", INDEX);

endmodule
