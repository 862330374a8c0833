--- a/model/r2c_model_pkg.sv
+++ b/model/r2c_model_pkg.sv
@@ -2,15 +2,17 @@
 
 package r2c_model_pkg;
 
-  localparam int COLUMNS = 8;
+  localparam int COLUMNS = 6;
+  localparam int HEADER_MAX_BYTES = 2 + 2 * COLUMNS;
   localparam int ROW_BYTES = 32;
   localparam int BEAT_BYTES = 32;
   localparam int MIN_RECORD_BYTES = 16;
   localparam int MAX_RECORD_BYTES = 65535;
 
   localparam int ERROR_NONE = 0;
+  // Code 2 (RECORD_HEADER) cannot occur, because a record below 16 bytes ends with code 1 and the longest
+  // header is 14 bytes
   localparam int ERROR_RECORD_SHORT = 1;
-  localparam int ERROR_RECORD_HEADER = 2;
   localparam int ERROR_FIELD_SUM = 3;
   localparam int ERROR_KEEP = 4;
   localparam int ERROR_LAST = 5;
@@ -21,7 +23,16 @@
   localparam logic [31:0] ID_RELEASE_1_1 = 32'h5232_4301;
   localparam logic [31:0] ID_RELEASE_1_2 = 32'h5232_4302;
   localparam logic [31:0] ID_ECO_2 = 32'h5232_4303;
-  localparam logic [31:0] ID_VALUE = ID_ECO_2;
+  localparam logic [31:0] ID_SIX_COLUMNS = 32'h5232_4310;
+  localparam logic [31:0] ID_VALUE = ID_SIX_COLUMNS;
+
+  // FIELDS holds the field count in bits 3:0 and reads the column count in bits 11:8
+  localparam logic [31:0] FIELDS_MASK = 32'h0000_000f;
+  localparam logic [31:0] FIELDS_COLUMNS = 32'(COLUMNS) << 8;
+  localparam int FIELDS_RESET = COLUMNS;
+
+  // Column registers of the eight-column map, of which the last two read 0 and ignore writes
+  localparam int COLUMN_SLOTS = 8;
 
   // STALL_CYCLES and JOB_CYCLES stop at all ones
   localparam logic [31:0] COUNTER_FULL = 32'hffff_ffff;
@@ -131,7 +142,7 @@
     longint unsigned offset_base;
     longint unsigned column_base[COLUMNS];
 
-    function new(int unsigned fields = 8);
+    function new(int unsigned fields = FIELDS_RESET);
       this.fields = fields;
       offset_base = 0;
       foreach (column_base[c]) column_base[c] = 0;
@@ -215,11 +226,11 @@
     return length;
   endfunction
 
-  // Full load of eight fields, record lengths uniform over 64 to 512 bytes
+  // Full load of one field per column, record lengths uniform over 64 to 512 bytes
   function automatic void add_full_load(r2c_stream stream, int unsigned records, r2c_random random);
     repeat (records) begin
       int unsigned length = random.between(64, 512);
-      stream.add_record(split_body(length - 18, 8, random), random);
+      stream.add_record(split_body(length - HEADER_MAX_BYTES, COLUMNS, random), random);
     end
   endfunction
 
@@ -239,7 +250,7 @@
     int unsigned  error_code;
     int unsigned  records;
     int unsigned  beats_in;
-    byte unsigned column[COLUMNS][$];
+    byte unsigned column[][$];
     logic [255:0] offsets[$];
     // bytes of the failing record that the block may still have written, per column at most
     int unsigned  failing_bytes;
@@ -248,6 +259,12 @@
     int unsigned  ingress_cycles;
     int unsigned  write_beats;
 
+    // Size the column queues at run time, because a fixed array of six queues is pushed through a copy of
+    // its element in one simulator, which loses the bytes
+    function new();
+      column = new[COLUMNS];
+    endfunction
+
     function int unsigned column_bytes(int c);
       return column[c].size();
     endfunction
@@ -351,11 +368,6 @@
             stopped = 1;
             break;
           end
-          if (length < header) begin
-            result.error_code = ERROR_RECORD_HEADER;
-            stopped = 1;
-            break;
-          end
           if (available - start < header) break;
           for (int f = 0; f < job.fields; f++) sum += u16_at(stream, start + 2 + 2 * f);
           if (sum != length) begin
@@ -365,18 +377,18 @@
           end
           if (available - start < length) break;
 
-          // scatter the fields and write the offsets row
+          // scatter the fields and write the offsets row, six end offsets padded with zeros to 32 bytes
           begin
             int unsigned position = start + header;
-            logic [255:0] row = '0;
+            logic [32 * COLUMNS - 1:0] ends = '0;
             for (int f = 0; f < job.fields; f++) begin
               int unsigned size = u16_at(stream, start + 2 + 2 * f);
               for (int unsigned i = 0; i < size; i++) result.column[f].push_back(byte_at(stream, position + i));
               position += size;
               result.field_bytes[f] += size;
             end
-            for (int c = 0; c < COLUMNS; c++) row[32 * c +: 32] = result.field_bytes[c];
-            result.offsets.push_back(row);
+            for (int c = 0; c < COLUMNS; c++) ends[32 * c +: 32] = result.field_bytes[c];
+            result.offsets.push_back(256'(ends));
           end
           starts.push_back(start);
           start += length;
