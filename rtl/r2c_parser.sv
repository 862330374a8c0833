// Header parser and column slices

module r2c_parser #(
  parameter int COLUMNS = 8
) (
  input  logic                     clk,
  input  logic                     free_clk,
  input  logic                     reset,
  input  logic                     clear,
  input  logic                     clear_next,
  input  logic                     scan_en,
  input  logic [3:0]               fields,

  input  logic                     beat_accepted,
  input  logic                     ingress_busy,
  input  logic [3:0][255:0]        window_data,
  input  logic                     step_valid,
  input  logic                     step_header,
  input  logic [5:0]               step_start,
  input  logic [15:0]              step_length,
  input  logic [127:0]             step_fields,
  input  logic                     step_record_end,
  input  logic [2:0]               step_error,
  input  logic                     step_cut,
  input  logic [1:0]               step_slot,
  input  logic                     step_beat_start,
  input  logic                     step_beat_end,
  input  logic                     step_flush,
  output logic                     record_failed,
  output logic                     stage_beat_end,
  output logic                     stage_flush,
  output logic [COLUMNS-1:0]       active,
  output logic                     record_done,

  output logic [255:0]             slice_data,
  output logic                     slice_flush,
  output logic [COLUMNS-1:0]       column_valid,
  output logic [COLUMNS-1:0][4:0]  column_rotate,
  output logic [COLUMNS-1:0][4:0]  column_fill,
  output logic [COLUMNS-1:0][5:0]  column_count,
  output logic [COLUMNS-1:0]       column_row_done,
  output logic [COLUMNS-1:0][31:0] column_bytes,
  output logic                     record_valid,
  output logic [255:0]             record_row,
  output logic                     record_error,
  output logic [3:0]               record_error_code,
  output logic                     clock_enable
);

  localparam int FIELDS_MAX = 8;
  localparam int LATENCY_LIMIT = 10;

  // Size the header here, since FIELDS changes only between jobs
  logic [4:0]            header_length;
  logic [FIELDS_MAX-1:0] field_enable;
  logic [COLUMNS-1:0]    column_enable;

  always_ff @(posedge clk) begin
    header_length <= {fields, 1'b0} + 5'd2;
    for (int field = 0; field < FIELDS_MAX; field++) begin
      field_enable[field] <= 4'(field) < fields;
    end
    for (int column = 0; column < COLUMNS; column++) begin
      column_enable[column] <= (column < FIELDS_MAX) && (4'(column) < fields);
    end
  end

  // Zero the lengths past FIELDS
  logic [FIELDS_MAX-1:0][15:0] field_length;

  always_comb begin
    for (int field = 0; field < FIELDS_MAX; field++) begin
      field_length[field] = field_enable[field] ? step_fields[16*field +: 16] : 16'd0;
    end
  end

  // Sum the lengths in a three-level tree
  logic [16:0] pair_01;
  logic [16:0] pair_23;
  logic [16:0] pair_45;
  logic [16:0] pair_67;
  logic [17:0] span_02;
  logic [17:0] span_03;
  logic [17:0] span_46;
  logic [17:0] span_47;
  logic [FIELDS_MAX-1:0][18:0] prefix;

  assign pair_01 = {1'b0, field_length[0]} + {1'b0, field_length[1]};
  assign pair_23 = {1'b0, field_length[2]} + {1'b0, field_length[3]};
  assign pair_45 = {1'b0, field_length[4]} + {1'b0, field_length[5]};
  assign pair_67 = {1'b0, field_length[6]} + {1'b0, field_length[7]};

  assign span_02 = {1'b0, pair_01} + {2'd0, field_length[2]};
  assign span_03 = {1'b0, pair_01} + {1'b0, pair_23};
  assign span_46 = {1'b0, pair_45} + {2'd0, field_length[6]};
  assign span_47 = {1'b0, pair_45} + {1'b0, pair_67};

  assign prefix[0] = {3'd0, field_length[0]};
  assign prefix[1] = {2'd0, pair_01};
  assign prefix[2] = {1'b0, span_02};
  assign prefix[3] = {1'b0, span_03};
  assign prefix[4] = {1'b0, span_03} + {3'd0, field_length[4]};
  assign prefix[5] = {1'b0, span_03} + {2'd0, pair_45};
  assign prefix[6] = {1'b0, span_03} + {1'b0, span_46};
  assign prefix[7] = {1'b0, span_03} + {1'b0, span_47};

  // Find the start of the field data in the beat. A header from the previous
  // beat starts below lane 0.
  logic [17:0] field_start;
  logic [15:0] body_length;

  assign field_start = {{12{step_start[5]}}, step_start} + {13'd0, header_length};
  assign body_length = step_length - {11'd0, header_length};

  // Pass steps until the first error, which the ranges stage finds
  logic failed;
  logic stage_fault;
  logic step_live;

  assign step_live = step_valid & ~failed & ~stage_fault;
  assign record_failed = failed;

  // Register the step for the ranges stage
  logic                        stage_valid;
  logic                        stage_header;
  logic                        stage_record_end;
  logic [2:0]                  stage_code;
  logic                        stage_cut;
  logic [1:0]                  stage_slot;
  logic                        stage_beat_start;
  logic [15:0]                 stage_body_length;
  logic                        stage_overflow;
  logic [17:0]                 stage_base;
  logic [FIELDS_MAX-1:0][15:0] stage_prefix;

  always_ff @(posedge free_clk) begin
    if (reset | clear) begin
      stage_valid <= 1'b0;
      stage_flush <= 1'b0;
      stage_beat_end <= 1'b0;
    end else begin
      stage_valid <= step_live;
      stage_flush <= step_flush;
      stage_beat_end <= step_beat_end;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      failed <= 1'b0;
    end else if (stage_fault) begin
      failed <= 1'b1;
    end
  end

  // Stage bank, loaded by every step, because a step that is not passed ends
  // all slices of the job. The base follows the record over the beats after
  // its header.
  logic stage_enable;
  logic stage_clk;

  assign stage_enable = reset | step_valid;

  r2c_clock_gate u_gate_stage (
    .clk       (clk),
    .enable    (stage_enable),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_header <= step_header;
    stage_record_end <= step_record_end;
    stage_code <= step_error;
    stage_cut <= step_cut;
    stage_slot <= step_slot;
    stage_beat_start <= step_beat_start;
    stage_base <= step_header ? field_start : stage_base - 18'd32;
  end

  // Prefix bank, loaded by header steps only
  logic prefix_enable;
  logic prefix_clk;

  assign prefix_enable = reset | (step_valid & step_header);

  r2c_clock_gate u_gate_prefix (
    .clk       (clk),
    .enable    (prefix_enable),
    .scan_en   (scan_en),
    .gated_clk (prefix_clk)
  );

  always_ff @(posedge prefix_clk) begin
    stage_body_length <= body_length;
    stage_overflow <= prefix[FIELDS_MAX-1][18:16] != 3'd0;
    for (int field = 0; field < FIELDS_MAX; field++) begin
      stage_prefix[field] <= prefix[field][15:0];
    end
  end

  // Check the field sum. The loop's own errors come first and a record cut by
  // TLAST (code 5) last.
  logic       sum_error;
  logic [3:0] fault_code;
  logic       slice_live;

  assign sum_error = stage_header & (stage_overflow | (stage_prefix[FIELDS_MAX-1] != stage_body_length));
  assign stage_fault = stage_valid & ((stage_code != 3'd0) | sum_error | stage_cut);
  assign fault_code = (stage_code != 3'd0) ? {1'b0, stage_code} : (sum_error ? 4'd3 : 4'd5);
  assign slice_live = stage_valid & ~stage_fault;

  // Clamp each field boundary to the beat
  logic [COLUMNS:0][17:0] boundary;
  logic [COLUMNS:0][5:0]  boundary_lane;

  always_comb begin
    for (int index = 0; index <= COLUMNS; index++) begin
      if (index == 0) begin
        boundary[index] = stage_base;
      end else if (index <= FIELDS_MAX) begin
        boundary[index] = stage_base + {2'd0, stage_prefix[index - 1]};
      end else begin
        boundary[index] = stage_base + {2'd0, stage_prefix[FIELDS_MAX - 1]};
      end
      if (boundary[index][17]) begin
        boundary_lane[index] = 6'd0;
      end else if (boundary[index][16:5] != 12'd0) begin
        boundary_lane[index] = 6'd32;
      end else begin
        boundary_lane[index] = {1'b0, boundary[index][4:0]};
      end
    end
  end

  // Rotate each column's bytes behind its open row. The count is late, so the
  // upper bits of the byte count only select a precomputed increment.
  logic [COLUMNS-1:0][5:0]  count;
  logic [COLUMNS-1:0][4:0]  fill;
  logic [COLUMNS-1:0][4:0]  rotate;
  logic [COLUMNS-1:0][5:0]  fill_sum;
  logic [COLUMNS-1:0][26:0] rows_next;
  logic [COLUMNS-1:0]       row_done;
  logic [COLUMNS-1:0][31:0] bytes_next;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      count[column] = boundary_lane[column + 1] - boundary_lane[column];
      active[column] = slice_live & (count[column] != 6'd0);
      fill[column] = column_bytes[column][4:0];
      rotate[column] = boundary_lane[column][4:0] - fill[column];
      fill_sum[column] = {1'b0, fill[column]} + count[column];
      rows_next[column] = column_bytes[column][31:5] + 27'd1;
      if (slice_live) begin
        row_done[column] = fill_sum[column][5];
        bytes_next[column][4:0] = fill_sum[column][4:0];
        bytes_next[column][31:5] = fill_sum[column][5] ? rows_next[column] : column_bytes[column][31:5];
      end else begin
        row_done[column] = stage_flush & (fill[column] != 5'd0);
        bytes_next[column] = column_bytes[column];
      end
    end
  end

  // Build the offsets row from the counts after this slice
  logic [255:0] row_next;

  assign record_done = slice_live & stage_record_end;

  always_comb begin
    row_next = 256'd0;
    for (int column = 0; column < COLUMNS && column < FIELDS_MAX; column++) begin
      if (column_enable[column]) begin
        row_next[32*column +: 32] = bytes_next[column];
      end
    end
  end

  // Register the slice's valid bits for the columns, the offsets and control
  always_ff @(posedge free_clk) begin
    if (reset | clear) begin
      column_valid <= '0;
      column_row_done <= '0;
      record_valid <= 1'b0;
      slice_flush <= 1'b0;
      record_error <= 1'b0;
    end else begin
      column_valid <= active;
      column_row_done <= row_done;
      record_valid <= record_done;
      slice_flush <= stage_flush;
      record_error <= stage_fault;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      record_error_code <= 4'd0;
    end else if (stage_fault) begin
      record_error_code <= fault_code;
    end
  end

  // Slice bank, loaded from the stage's slot in the first live slice of each beat
  logic slice_enable;
  logic slice_clk;

  assign slice_enable = reset | (slice_live & stage_beat_start);

  r2c_clock_gate u_gate_slice (
    .clk       (clk),
    .enable    (slice_enable),
    .scan_en   (scan_en),
    .gated_clk (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice_data <= window_data[stage_slot];
  end

  // Output bank of each column, loaded by the clear and by bytes for the column
  logic [COLUMNS-1:0] output_enable;
  logic [COLUMNS-1:0] output_clk;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_output
    assign output_enable[c] = reset | clear | active[c];

    r2c_clock_gate u_gate_output (
      .clk       (clk),
      .enable    (output_enable[c]),
      .scan_en   (scan_en),
      .gated_clk (output_clk[c])
    );

    logic [31:0] bytes;
    logic [4:0]  rotate_amount;
    logic [4:0]  fill_amount;
    logic [5:0]  byte_count;

    always_ff @(posedge output_clk[c]) begin
      bytes <= (reset | clear) ? 32'd0 : bytes_next[c];
      rotate_amount <= rotate[c];
      fill_amount <= fill[c];
      byte_count <= count[c];
    end

    assign column_bytes[c] = bytes;
    assign column_rotate[c] = rotate_amount;
    assign column_fill[c] = fill_amount;
    assign column_count[c] = byte_count;
  end

  // Record bank, loaded at each record's end
  logic record_enable;
  logic record_clk;

  assign record_enable = reset | record_done;

  r2c_clock_gate u_gate_record (
    .clk       (clk),
    .enable    (record_enable),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_row <= row_next;
  end

  // Open the front clock gate from registers only. The gate stays open for one
  // cycle after the work ends, to keep this enable off the loop.
  always_ff @(posedge free_clk) begin
    clock_enable <= reset | clear_next | ingress_busy | stage_valid | stage_flush | stage_beat_end;
  end

`ifndef SYNTHESIS
  // Check the latency of every beat. A beat handshaken at the edge that ends
  // cycle h has its last slice here in cycle t and is merged in its columns at
  // the edge that ends cycle t+1.
  logic        beat_end;
  logic [15:0] cycle_count;
  logic [15:0] handshake_cycle [8];
  logic [2:0]  shadow_write;
  logic [2:0]  shadow_read;
  logic [3:0]  shadow_count;

  always_ff @(posedge free_clk) begin
    if (reset | clear) begin
      beat_end <= 1'b0;
      cycle_count <= 16'd0;
      shadow_write <= 3'd0;
      shadow_read <= 3'd0;
      shadow_count <= 4'd0;
    end else begin
      beat_end <= stage_beat_end;
      cycle_count <= cycle_count + 16'd1;
      if (beat_accepted) begin
        handshake_cycle[shadow_write] <= cycle_count - 16'd1;
        shadow_write <= shadow_write + 3'd1;
      end
      if (beat_end) begin
        shadow_read <= shadow_read + 3'd1;
      end
      shadow_count <= shadow_count + {3'd0, beat_accepted} - {3'd0, beat_end};
    end
  end

  // Judge only once reset has acted, since the shadow record is unknown before
  always @(posedge free_clk) begin
    if (!reset && !clear) begin
      if (beat_end) begin
        assert (shadow_count != 4'd0)
          else $error("parser: beat end without a handshake");
        assert (16'(cycle_count + 16'd1 - handshake_cycle[shadow_read]) <= 16'(LATENCY_LIMIT))
          else $error("parser: beat merged %0d cycles after its handshake",
                      16'(cycle_count + 16'd1 - handshake_cycle[shadow_read]));
      end
      assert (shadow_count <= 4'd7)
        else $error("parser: more beats in flight than the check holds");
    end
  end

  // Check that the stage's pulses to the free clock stay low while the gate is closed
  always @(posedge free_clk) begin
    if (!reset && !clock_enable) begin
      assert (!(slice_live || stage_fault || record_done || (|active) || (|row_done)))
        else $error("parser: slice while the front clock gate is closed");
    end
  end
`endif

endmodule
