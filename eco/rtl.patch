--- a/rtl/r2c_control.sv
+++ b/rtl/r2c_control.sv
@@ -36,7 +36,7 @@
   output logic                     irq_level
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5232_4301;
+  localparam logic [31:0] BLOCK_ID = 32'h5232_4302;
 
   // Word addresses
   localparam logic [9:0] ADDRESS_ID           = 10'h000;
@@ -62,7 +62,9 @@
   // Registers
   logic [3:0]               fields_value;
   logic                     irq_enable;
+  logic                     irq_error_enable;
   logic                     irq_status;
+  logic                     irq_error;
   logic [47:5]              offset_base_value;
   logic [COLUMNS-1:0][47:5] column_base_value;
   logic                     done;
@@ -94,6 +96,7 @@
   logic               fields_invalid;
   logic               job_end;
   logic               irq_clear;
+  logic               irq_error_clear;
 
   // Write the low word of a base address by byte strobes
   function automatic logic [31:5] base_low(
@@ -143,8 +146,8 @@
       ADDRESS_CONTROL:      access_rdata = 32'd0;
       ADDRESS_STATUS:       access_rdata = {20'd0, error_code, 5'd0, error_code != 4'd0, done, busy};
       ADDRESS_FIELDS:       access_rdata = {28'd0, fields_value};
-      ADDRESS_IRQ_ENABLE:   access_rdata = {31'd0, irq_enable};
-      ADDRESS_IRQ_STATUS:   access_rdata = {31'd0, irq_status};
+      ADDRESS_IRQ_ENABLE:   access_rdata = {30'd0, irq_error_enable, irq_enable};
+      ADDRESS_IRQ_STATUS:   access_rdata = {30'd0, irq_error, irq_status};
       ADDRESS_OFFSET_LO:    access_rdata = {offset_base_value[31:5], 5'd0};
       ADDRESS_OFFSET_HI:    access_rdata = {16'd0, offset_base_value[47:32]};
       ADDRESS_RECORDS:      access_rdata = records;
@@ -195,6 +198,7 @@
     if (reset) begin
       fields_value      <= 4'd8;
       irq_enable        <= 1'b0;
+      irq_error_enable  <= 1'b0;
       offset_base_value <= '0;
       column_base_value <= '0;
     end else begin
@@ -202,7 +206,8 @@
         fields_value <= access_wdata[3:0];
       end
       if (select_irq_enable && access_wstrb[0]) begin
-        irq_enable <= access_wdata[0];
+        irq_enable       <= access_wdata[0];
+        irq_error_enable <= access_wdata[1];
       end
       if (select_offset_lo) begin
         offset_base_value[31:5] <= base_low(offset_base_value[31:5], access_wdata[31:5], access_wstrb);
@@ -270,12 +275,14 @@
     end
   end
 
-  // Set the interrupt at the job end, which wins over a clear
-  assign irq_clear = write_enable & select_irq_status & access_wstrb[0] & access_wdata[0];
+  // Set the interrupt bits at the job end, which wins over a clear
+  assign irq_clear       = write_enable & select_irq_status & access_wstrb[0] & access_wdata[0];
+  assign irq_error_clear = write_enable & select_irq_status & access_wstrb[0] & access_wdata[1];
 
   always_ff @(posedge clk) begin
     if (reset) begin
       irq_status <= 1'b0;
+      irq_error  <= 1'b0;
       irq_level  <= 1'b0;
     end else begin
       if (job_end) begin
@@ -283,7 +290,12 @@
       end else if (irq_clear) begin
         irq_status <= 1'b0;
       end
-      irq_level <= irq_status & irq_enable;
+      if (job_end && error_code != 4'd0) begin
+        irq_error <= 1'b1;
+      end else if (irq_error_clear) begin
+        irq_error <= 1'b0;
+      end
+      irq_level <= (irq_status & irq_enable) | (irq_error & irq_error_enable);
     end
   end
 
