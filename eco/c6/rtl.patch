diff -Naur a/rtl/r2c_control.sv b/rtl/r2c_control.sv
--- a/rtl/r2c_control.sv
+++ b/rtl/r2c_control.sv
@@ -1,7 +1,7 @@
 // Register file and job control
 
 module r2c_control #(
-  parameter int COLUMNS = 8
+  parameter int COLUMNS = 6
 ) (
   input  logic                     clk,
   input  logic                     reset,
@@ -38,6 +38,10 @@
 
   localparam logic [23:0] BLOCK_ID_HIGH = 24'h52_3243;
 
+  // The register map keeps the addresses of eight columns. Those at and
+  // above COLUMNS read as 0 and ignore writes, answered with OKAY.
+  localparam int COLUMNS_MAPPED = 8;
+
   // Word addresses
   localparam logic [9:0] ADDRESS_ID           = 10'h000;
   localparam logic [9:0] ADDRESS_CONTROL      = 10'h001;
@@ -82,6 +86,7 @@
   logic [9:0]         word;
   logic               select_control;
   logic               select_fields;
+  logic               select_status_fields;
   logic               select_irq_enable;
   logic               select_irq_status;
   logic               select_offset_lo;
@@ -130,12 +135,13 @@
   assign word = access_address;
 
   always_comb begin
-    select_control    = (word == ADDRESS_CONTROL);
-    select_fields     = (word == ADDRESS_FIELDS);
-    select_irq_enable = (word == ADDRESS_IRQ_ENABLE);
-    select_irq_status = (word == ADDRESS_IRQ_STATUS);
-    select_offset_lo  = (word == ADDRESS_OFFSET_LO);
-    select_offset_hi  = (word == ADDRESS_OFFSET_HI);
+    select_control       = (word == ADDRESS_CONTROL);
+    select_fields        = (word == ADDRESS_FIELDS);
+    select_status_fields = (word[9:1] == ADDRESS_STATUS[9:1]);
+    select_irq_enable    = (word == ADDRESS_IRQ_ENABLE);
+    select_irq_status    = (word == ADDRESS_IRQ_STATUS);
+    select_offset_lo     = (word == ADDRESS_OFFSET_LO);
+    select_offset_hi     = (word == ADDRESS_OFFSET_HI);
     for (int c = 0; c < COLUMNS; c++) begin
       select_column_lo[c] = (word == ADDRESS_COLUMN_BASE + 10'(2 * c));
       select_column_hi[c] = (word == ADDRESS_COLUMN_BASE + 10'(2 * c + 1));
@@ -143,15 +149,16 @@
     select_base = select_offset_lo | select_offset_hi | (|select_column_lo) | (|select_column_hi);
   end
 
-  // Read multiplexer, 0 for an unmapped address
+  // Read multiplexer, 0 for an unmapped address. STATUS and FIELDS, words 2
+  // and 3, share one select, so that the column count in FIELDS bits 11:8
+  // adds no input to the OR of read data bits 9 and 10 and no logic level to
+  // the register read crossing.
   always_comb begin
     mapped       = 1'b1;
     access_rdata = 32'd0;
     case (word)
       ADDRESS_ID:           access_rdata = {BLOCK_ID_HIGH, revision};
       ADDRESS_CONTROL:      access_rdata = 32'd0;
-      ADDRESS_STATUS:       access_rdata = {20'd0, error_code, 5'd0, error_code != 4'd0, done, busy};
-      ADDRESS_FIELDS:       access_rdata = {28'd0, fields_value};
       ADDRESS_IRQ_ENABLE:   access_rdata = {30'd0, irq_error_enable, irq_enable};
       ADDRESS_IRQ_STATUS:   access_rdata = {30'd0, irq_error, irq_status};
       ADDRESS_OFFSET_LO:    access_rdata = {offset_base_value[31:5], 5'd0};
@@ -164,6 +171,11 @@
       ADDRESS_JOB_CYCLES:   access_rdata = {job_cycles_high, job_cycles_low};
       default:              mapped = 1'b0;
     endcase
+    if (select_status_fields) begin
+      mapped       = 1'b1;
+      access_rdata = word[0] ? {20'd0, 4'(COLUMNS), 4'd0, fields_value}
+                             : {20'd0, error_code, 5'd0, error_code != 4'd0, done, busy};
+    end
     for (int c = 0; c < COLUMNS; c++) begin
       if (select_column_lo[c]) begin
         mapped       = 1'b1;
@@ -178,6 +190,12 @@
         access_rdata = column_bytes[c];
       end
     end
+    for (int c = COLUMNS; c < COLUMNS_MAPPED; c++) begin
+      if (word == ADDRESS_COLUMN_BASE + 10'(2 * c) || word == ADDRESS_COLUMN_BASE + 10'(2 * c + 1)
+          || word == ADDRESS_COLUMN_BYTES + 10'(c)) begin
+        mapped = 1'b1;
+      end
+    end
   end
 
   // Refuse unmapped addresses, and configuration or START while busy
@@ -202,7 +220,7 @@
 
   always_ff @(posedge config_clk) begin
     if (reset) begin
-      fields_value      <= 4'd8;
+      fields_value      <= 4'(COLUMNS);
       irq_enable        <= 1'b0;
       irq_error_enable  <= 1'b0;
       offset_base_value <= '0;
diff -Naur a/rtl/r2c_egress.sv b/rtl/r2c_egress.sv
--- a/rtl/r2c_egress.sv
+++ b/rtl/r2c_egress.sv
@@ -1,7 +1,7 @@
 // Egress burst scheduler and write master
 
 module r2c_egress #(
-  parameter int COLUMNS = 8
+  parameter int COLUMNS = 6
 ) (
   input  logic                      clk,
   input  logic                      free_clk,
@@ -20,7 +20,7 @@
   output logic [COLUMNS:0]          read_request_next,
   output logic [COLUMNS:0]          read_request,
   input  logic [COLUMNS-1:0][255:0] column_read_data,
-  input  logic [255:0]              offsets_read_data,
+  input  logic [191:0]              offsets_read_data,
   input  logic [COLUMNS:0]          read_returning,
   input  logic [COLUMNS:0]          flushed,
   output logic [47:0]               m_axi_awaddr,
@@ -45,14 +45,22 @@
   localparam int SOURCES     = COLUMNS + 1;
   localparam int SOURCE_BITS = $clog2(SOURCES);
   localparam int QUEUE_DEPTH = 4;
-  localparam int SLOTS       = 8;
+  localparam int SLOTS       = 10;
   localparam int TAG_BITS    = 5;
   localparam int CHANNELS    = 2;
 
+  // Columns 0, 1, 3 and 4 face the floorplan's channel 1, to the west, and
+  // read into channel register 0. Columns 2 and 5 face channel 2, beside the
+  // offsets, and read into channel register 1.
+  localparam logic [COLUMNS-1:0] EAST_COLUMNS = 6'b10_0100;
+
   // A row holds a credit from its request to the W register, at least five
   // cycles (macro three, read mux register one, bypass one), so the head burst
-  // needs six credits to stream one row per cycle. The arrival register holds a
-  // ninth row when every slot is full.
+  // needs six credits to stream one row per cycle. The arrival register holds an
+  // eleventh row when every slot is full. At six columns each macro is written
+  // about one cycle in seven, and the ten slots leave the next burst five
+  // credits to read around those writes, which the full-load throughput needs
+  // (942 permille with eight slots, 958 with ten).
   localparam int CREDITS        = SLOTS + 1;
   localparam int STREAM_CREDITS = 6;
   localparam int EARLY_LIMIT    = CREDITS - STREAM_CREDITS;
@@ -579,8 +587,7 @@
     request_tag[3] <= request_tag[2];
   end
 
-  // Register the read data of each channel's four macros. Columns 0, 1, 4
-  // and 5 face channel 0 and columns 2, 3, 6 and 7 channel 1.
+  // Register the read data of each channel's macros
   for (genvar p = 0; p < CHANNELS; p++) begin : g_channel
     logic         channel_clk;
     logic [255:0] channel_or;
@@ -589,7 +596,7 @@
       channel_returning[p] = 1'b0;
       channel_or           = 256'd0;
       for (int c = 0; c < COLUMNS; c++) begin
-        if (((c / 2) % CHANNELS) == p) begin
+        if (int'(EAST_COLUMNS[c]) == p) begin
           channel_returning[p] = channel_returning[p] || read_returning[c];
           channel_or           = channel_or | column_read_data[c];
         end
@@ -608,7 +615,8 @@
     end
   end
 
-  // Select the channel or the offsets for the row arriving next
+  // Select the channel or the offsets for the row arriving next. An offsets
+  // row holds six words, and its bytes 24 to 31 go out as zero.
   always_ff @(posedge clk) begin
     if (request_valid[2]) begin
       read_select <= {read_returning[COLUMNS], channel_returning};
@@ -617,7 +625,7 @@
 
   assign read_mux = ({256{read_select[0]}} & channel_data[0])
                   | ({256{read_select[1]}} & channel_data[1])
-                  | ({256{read_select[2]}} & offsets_read_data);
+                  | ({256{read_select[2]}} & {64'd0, offsets_read_data});
 
   // Take the row into the arrival register
   always_ff @(posedge free_clk) begin
diff -Naur a/rtl/r2c_ingress.sv b/rtl/r2c_ingress.sv
--- a/rtl/r2c_ingress.sv
+++ b/rtl/r2c_ingress.sv
@@ -1,7 +1,7 @@
 // Stream ingress and record-start loop
 
 module r2c_ingress #(
-  parameter int COLUMNS = 8
+  parameter int COLUMNS = 6
 ) (
   input  logic                 clk,
   input  logic                 free_clk,
@@ -31,7 +31,7 @@
   output logic                 step_header,
   output logic [5:0]           step_start,
   output logic [15:0]          step_length,
-  output logic [127:0]         step_fields,
+  output logic [95:0]          step_fields,
   output logic                 step_record_end,
   output logic [2:0]           step_error,
   output logic                 step_cut,
@@ -48,7 +48,6 @@
   // Error codes of the loop
   localparam logic [2:0] CODE_NONE   = 3'd0;
   localparam logic [2:0] CODE_SHORT  = 3'd1;
-  localparam logic [2:0] CODE_HEADER = 3'd2;
   localparam logic [2:0] CODE_KEEP   = 3'd4;
   localparam logic [2:0] CODE_LAST   = 3'd5;
 
@@ -205,15 +204,17 @@
     end
   end
 
-  // Size the header here, since FIELDS changes only between jobs
-  logic [4:0] header_length;
+  // Size the header here, since FIELDS changes only between jobs. A header
+  // of at most six fields is at most 14 bytes, and no record is parsed with
+  // FIELDS above 6.
+  logic [3:0] header_length;
   logic [4:0] header_limit;
   logic       fields_bad;
 
   always_ff @(posedge clk) begin
-    header_length <= {fields, 1'b0} + 5'd2;
-    header_limit <= 5'd30 - {fields, 1'b0};
-    fields_bad <= (fields == 4'd0) | (fields > 4'd8) | (32'(fields) > 32'(COLUMNS));
+    header_length <= {fields[2:0], 1'b0} + 4'd2;
+    header_limit <= 5'd30 - {1'b0, fields[2:0], 1'b0};
+    fields_bad <= (fields == 4'd0) | (fields > 4'(COLUMNS));
   end
 
   // Record-start loop. The next header starts at record_start in the beat of the
@@ -288,21 +289,21 @@
   logic length_known;
   logic length_earlier;
 
-  assign header_cut = current_last & (room_keep[7] | ({2'd0, header_length} > room_keep[6:0]));
+  assign header_cut = current_last & (room_keep[7] | ({3'd0, header_length} > room_keep[6:0]));
   assign length_known = ~current_last | (~room_keep[7] & (room_keep[6:0] >= 7'd2));
   assign length_earlier = record_start[5] & (lane != 5'd31);
 
   // Rank the errors of this step. A length read wholly from the previous beat
   // is judged before this beat's TKEEP. A record cut by TLAST is left to the
-  // parser, which ranks the field sum above it.
+  // parser, which ranks the field sum above it. The header of six fields or
+  // fewer is at most 14 bytes, so a record long enough for code 1 always
+  // holds its header, and code 2 (RECORD_HEADER) cannot occur.
   logic [2:0] length_code;
   logic [2:0] step_code;
 
   always_comb begin
     if (record_length < 16'd16) begin
       length_code = CODE_SHORT;
-    end else if (record_length < {11'd0, header_length}) begin
-      length_code = CODE_HEADER;
     end else begin
       length_code = CODE_NONE;
     end
@@ -328,7 +329,7 @@
   // lane come from the previous beat when the header began there.
   logic [255:0] header_window;
   logic [511:0] header_pair;
-  logic [127:0] header_lengths;
+  logic [95:0]  header_lengths;
 
   always_comb begin
     for (int position = 0; position < 32; position++) begin
@@ -341,7 +342,7 @@
   end
 
   assign header_pair = {header_window, header_window};
-  assign header_lengths = header_pair[{1'b0, lane, 3'b000} + 9'd16 +: 128];
+  assign header_lengths = header_pair[{1'b0, lane, 3'b000} + 9'd16 +: 96];
 
   // Step, drop or wait
   logic discarding;
diff -Naur a/rtl/r2c_offsets.sv b/rtl/r2c_offsets.sv
--- a/rtl/r2c_offsets.sv
+++ b/rtl/r2c_offsets.sv
@@ -11,13 +11,13 @@
   input  logic         clear_next,
   input  logic         record_done,
   input  logic         record_valid,
-  input  logic [255:0] record_row,
+  input  logic [191:0] record_row,
   input  logic         slice_flush,
   input  logic         read_request_next,
   input  logic         read_request,
   output logic [8:0]   stored_rows,
   output logic         almost_full,
-  output logic [255:0] read_data,
+  output logic [191:0] read_data,
   output logic         read_returning,
   output logic         flushed,
   output logic         clock_enable
@@ -29,7 +29,7 @@
 
   logic         record_enable;
   logic         record_clk;
-  logic [255:0] o0_row;
+  logic [191:0] o0_row;
   logic         o0_valid;
   logic         o0_flush;
 
@@ -38,8 +38,8 @@
   logic         macro_ce;
   logic         macro_we;
   logic [7:0]   macro_address;
-  logic [255:0] macro_write_data;
-  logic [255:0] macro_read_data;
+  logic [191:0] macro_write_data;
+  logic [191:0] macro_read_data;
 
   logic         read_data_enable;
   logic         read_data_clk;
@@ -104,7 +104,8 @@
     macro_address <= o0_valid ? write_pointer : read_pointer;
   end
 
-  // One row across the pair
+  // One row across the pair, six 32-bit offsets: bits 127:0 in the low
+  // macro and bits 191:128 in the high one
   r2c_sram_256x128 u_offsets_low (
     .clk          (clk),
     .chip_enable  (macro_ce),
@@ -114,13 +115,13 @@
     .read_data    (macro_read_data[127:0])
   );
 
-  r2c_sram_256x128 u_offsets_high (
+  r2c_sram_256x64 u_offsets_high (
     .clk          (clk),
     .chip_enable  (macro_ce),
     .write_enable (macro_we),
     .address      (macro_address),
-    .write_data   (macro_write_data[255:128]),
-    .read_data    (macro_read_data[255:128])
+    .write_data   (macro_write_data[191:128]),
+    .read_data    (macro_read_data[191:128])
   );
 
   // Advance the pointers
diff -Naur a/rtl/r2c_parser.sv b/rtl/r2c_parser.sv
--- a/rtl/r2c_parser.sv
+++ b/rtl/r2c_parser.sv
@@ -1,7 +1,7 @@
 // Header parser and column slices
 
 module r2c_parser #(
-  parameter int COLUMNS = 8
+  parameter int COLUMNS = 6
 ) (
   input  logic                     clk,
   input  logic                     free_clk,
@@ -18,7 +18,7 @@
   input  logic                     step_header,
   input  logic [5:0]               step_start,
   input  logic [15:0]              step_length,
-  input  logic [127:0]             step_fields,
+  input  logic [95:0]              step_fields,
   input  logic                     step_record_end,
   input  logic [2:0]               step_error,
   input  logic                     step_cut,
@@ -41,28 +41,27 @@
   output logic [COLUMNS-1:0]       column_row_done,
   output logic [COLUMNS-1:0][31:0] column_bytes,
   output logic                     record_valid,
-  output logic [255:0]             record_row,
+  output logic [191:0]             record_row,
   output logic                     record_error,
   output logic [3:0]               record_error_code,
   output logic                     clock_enable
 );
 
-  localparam int FIELDS_MAX = 8;
+  // A header holds at most six fields, one for each column
+  localparam int FIELDS_MAX = 6;
   localparam int LATENCY_LIMIT = 10;
 
-  // Size the header here, since FIELDS changes only between jobs
-  logic [4:0]            header_length;
+  // Size the header here, since FIELDS changes only between jobs. A header
+  // of at most six fields is at most 14 bytes. Field f goes to column f, so
+  // one enable serves both.
+  logic [3:0]            header_length;
   logic [FIELDS_MAX-1:0] field_enable;
-  logic [COLUMNS-1:0]    column_enable;
 
   always_ff @(posedge clk) begin
-    header_length <= {fields, 1'b0} + 5'd2;
+    header_length <= {fields[2:0], 1'b0} + 4'd2;
     for (int field = 0; field < FIELDS_MAX; field++) begin
       field_enable[field] <= 4'(field) < fields;
     end
-    for (int column = 0; column < COLUMNS; column++) begin
-      column_enable[column] <= (column < FIELDS_MAX) && (4'(column) < fields);
-    end
   end
 
   // Zero the lengths past FIELDS
@@ -78,22 +77,16 @@
   logic [16:0] pair_01;
   logic [16:0] pair_23;
   logic [16:0] pair_45;
-  logic [16:0] pair_67;
   logic [17:0] span_02;
   logic [17:0] span_03;
-  logic [17:0] span_46;
-  logic [17:0] span_47;
   logic [FIELDS_MAX-1:0][18:0] prefix;
 
   assign pair_01 = {1'b0, field_length[0]} + {1'b0, field_length[1]};
   assign pair_23 = {1'b0, field_length[2]} + {1'b0, field_length[3]};
   assign pair_45 = {1'b0, field_length[4]} + {1'b0, field_length[5]};
-  assign pair_67 = {1'b0, field_length[6]} + {1'b0, field_length[7]};
 
   assign span_02 = {1'b0, pair_01} + {2'd0, field_length[2]};
   assign span_03 = {1'b0, pair_01} + {1'b0, pair_23};
-  assign span_46 = {1'b0, pair_45} + {2'd0, field_length[6]};
-  assign span_47 = {1'b0, pair_45} + {1'b0, pair_67};
 
   assign prefix[0] = {3'd0, field_length[0]};
   assign prefix[1] = {2'd0, pair_01};
@@ -101,16 +94,14 @@
   assign prefix[3] = {1'b0, span_03};
   assign prefix[4] = {1'b0, span_03} + {3'd0, field_length[4]};
   assign prefix[5] = {1'b0, span_03} + {2'd0, pair_45};
-  assign prefix[6] = {1'b0, span_03} + {1'b0, span_46};
-  assign prefix[7] = {1'b0, span_03} + {1'b0, span_47};
 
   // Find the start of the field data in the beat. A header from the previous
   // beat starts below lane 0.
   logic [17:0] field_start;
   logic [15:0] body_length;
 
-  assign field_start = {{12{step_start[5]}}, step_start} + {13'd0, header_length};
-  assign body_length = step_length - {11'd0, header_length};
+  assign field_start = {{12{step_start[5]}}, step_start} + {14'd0, header_length};
+  assign body_length = step_length - {12'd0, header_length};
 
   // Pass steps until the first error, which the ranges stage finds
   logic failed;
@@ -218,10 +209,8 @@
     for (int index = 0; index <= COLUMNS; index++) begin
       if (index == 0) begin
         boundary[index] = stage_base;
-      end else if (index <= FIELDS_MAX) begin
-        boundary[index] = stage_base + {2'd0, stage_prefix[index - 1]};
       end else begin
-        boundary[index] = stage_base + {2'd0, stage_prefix[FIELDS_MAX - 1]};
+        boundary[index] = stage_base + {2'd0, stage_prefix[index - 1]};
       end
       if (boundary[index][17]) begin
         boundary_lane[index] = 6'd0;
@@ -263,14 +252,14 @@
   end
 
   // Build the offsets row from the counts after this slice
-  logic [255:0] row_next;
+  logic [191:0] row_next;
 
   assign record_done = slice_live & stage_record_end;
 
   always_comb begin
-    row_next = 256'd0;
-    for (int column = 0; column < COLUMNS && column < FIELDS_MAX; column++) begin
-      if (column_enable[column]) begin
+    row_next = 192'd0;
+    for (int column = 0; column < COLUMNS; column++) begin
+      if (field_enable[column]) begin
         row_next[32*column +: 32] = bytes_next[column];
       end
     end
diff -Naur a/rtl/r2c_revision.sv b/rtl/r2c_revision.sv
--- a/rtl/r2c_revision.sv
+++ b/rtl/r2c_revision.sv
@@ -4,24 +4,18 @@
   output logic [7:0] revision
 );
 
-  logic bit0_low;
-
   // Drive each bit from a tie cell of its own
   // A later metal-only change sets a new revision by moving a bit's load to
   // a tie cell of the other kind, so these cells are kept through synthesis
-  // and the flow.
-  TIELOx1_ASAP7_75t_R u_bit0 (.L(bit0_low));
-  TIEHIx1_ASAP7_75t_R u_bit1 (.H(revision[1]));
+  // and the flow. The six-column derivative reads revision 0x10, with bit 4
+  // from a TIEHI cell and the other seven bits from TIELO cells.
+  TIELOx1_ASAP7_75t_R u_bit0 (.L(revision[0]));
+  TIELOx1_ASAP7_75t_R u_bit1 (.L(revision[1]));
   TIELOx1_ASAP7_75t_R u_bit2 (.L(revision[2]));
   TIELOx1_ASAP7_75t_R u_bit3 (.L(revision[3]));
-  TIELOx1_ASAP7_75t_R u_bit4 (.L(revision[4]));
+  TIEHIx1_ASAP7_75t_R u_bit4 (.H(revision[4]));
   TIELOx1_ASAP7_75t_R u_bit5 (.L(revision[5]));
   TIELOx1_ASAP7_75t_R u_bit6 (.L(revision[6]));
   TIELOx1_ASAP7_75t_R u_bit7 (.L(revision[7]));
 
-  // Take bit 0 from bit 1's TIEHI
-  // Revision 3 moves bit 0's load in metal alone, so bit 0's own TIELO
-  // stays in place and drives nothing.
-  assign revision[0] = revision[1];
-
 endmodule
diff -Naur a/rtl/r2c_sram_256x64.sv b/rtl/r2c_sram_256x64.sv
--- a/rtl/r2c_sram_256x64.sv
+++ b/rtl/r2c_sram_256x64.sv
@@ -0,0 +1,21 @@
+// Offsets SRAM, 256 x 64
+
+module r2c_sram_256x64 (
+  input  logic        clk,
+  input  logic        chip_enable,
+  input  logic        write_enable,
+  input  logic [7:0]  address,
+  input  logic [63:0] write_data,
+  output logic [63:0] read_data
+);
+
+  fakeram_256x64 u_macro (
+    .clk     (clk),
+    .ce_in   (chip_enable),
+    .we_in   (write_enable),
+    .addr_in (address),
+    .wd_in   (write_data),
+    .rd_out  (read_data)
+  );
+
+endmodule
diff -Naur a/rtl/saponite_r2c.sv b/rtl/saponite_r2c.sv
--- a/rtl/saponite_r2c.sv
+++ b/rtl/saponite_r2c.sv
@@ -1,7 +1,7 @@
 // Saponite-R2C top
 
 module saponite_r2c #(
-  parameter int COLUMNS = 8
+  parameter int COLUMNS = 6
 ) (
   input  logic         core_clk,
   input  logic         lite_clk,
@@ -82,7 +82,7 @@
   logic [COLUMNS-1:0]       column_row_done;
   logic [COLUMNS-1:0][31:0] column_bytes;
   logic                     record_valid;
-  logic [255:0]             record_row;
+  logic [191:0]             record_row;
   logic                     record_error;
   logic [3:0]               record_error_code;
   logic [COLUMNS-1:0]       active;
@@ -95,7 +95,7 @@
   logic [COLUMNS-1:0][255:0] column_read_data;
   logic [8:0]                offsets_stored_rows;
   logic                      offsets_almost_full;
-  logic [255:0]              offsets_read_data;
+  logic [191:0]              offsets_read_data;
   logic [COLUMNS:0]          write_ahead;
   logic [COLUMNS:0]          read_request_next;
   logic [COLUMNS:0]          read_request;
@@ -219,7 +219,7 @@
   logic              step_header;
   logic [5:0]        step_start;
   logic [15:0]       step_length;
-  logic [127:0]      step_fields;
+  logic [95:0]       step_fields;
   logic              step_record_end;
   logic [2:0]        step_error;
   logic              step_cut;
diff -Naur a/sim/fakeram_256x64.v b/sim/fakeram_256x64.v
--- a/sim/fakeram_256x64.v
+++ b/sim/fakeram_256x64.v
@@ -0,0 +1,28 @@
+// Simulation model of fakeram_256x64
+
+module fakeram_256x64 (
+  output reg [63:0] rd_out,
+  input      [7:0]  addr_in,
+  input             we_in,
+  input      [63:0] wd_in,
+  input             clk,
+  input             ce_in
+);
+
+  reg [63:0] mem [0:255];
+
+  // A write replaces the word. Leave the read data unknown after a write,
+  // since the macro's views do not say what it drives then; only a read
+  // gives defined data
+  always @(posedge clk) begin
+    if (ce_in) begin
+      if (we_in) begin
+        mem[addr_in] <= wd_in;
+        rd_out <= 'x;
+      end else begin
+        rd_out <= mem[addr_in];
+      end
+    end
+  end
+
+endmodule
