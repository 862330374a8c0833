diff -Naur a/rtl/r2c_control.sv b/rtl/r2c_control.sv
--- a/rtl/r2c_control.sv
+++ b/rtl/r2c_control.sv
@@ -36,7 +36,7 @@
   output logic                     irq_level
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5232_4302;
+  localparam logic [23:0] BLOCK_ID_HIGH = 24'h52_3243;
 
   // Word addresses
   localparam logic [9:0] ADDRESS_ID           = 10'h000;
@@ -60,6 +60,7 @@
   localparam logic [3:0] CODE_CONFIG         = 4'd7;
 
   // Registers
+  logic [7:0]               revision;
   logic [3:0]               fields_value;
   logic                     irq_enable;
   logic                     irq_error_enable;
@@ -120,6 +121,11 @@
             strobe[0] ? new_value[7:0]  : old_value[39:32]};
   endfunction
 
+  // Take the revision from its tie cells
+  r2c_revision u_revision (
+    .revision (revision)
+  );
+
   // Decode the address
   assign word = access_address;
 
@@ -142,7 +148,7 @@
     mapped       = 1'b1;
     access_rdata = 32'd0;
     case (word)
-      ADDRESS_ID:           access_rdata = BLOCK_ID;
+      ADDRESS_ID:           access_rdata = {BLOCK_ID_HIGH, revision};
       ADDRESS_CONTROL:      access_rdata = 32'd0;
       ADDRESS_STATUS:       access_rdata = {20'd0, error_code, 5'd0, error_code != 4'd0, done, busy};
       ADDRESS_FIELDS:       access_rdata = {28'd0, fields_value};
diff -Naur a/rtl/r2c_revision.sv b/rtl/r2c_revision.sv
--- a/rtl/r2c_revision.sv
+++ b/rtl/r2c_revision.sv
@@ -0,0 +1,20 @@
+// Revision field of the ID register
+
+module r2c_revision (
+  output logic [7:0] revision
+);
+
+  // Drive each bit from a tie cell of its own
+  // A later metal-only change sets a new revision by moving a bit's load to
+  // a tie cell of the other kind, so these cells are kept through synthesis
+  // and the flow.
+  TIELOx1_ASAP7_75t_R u_bit0 (.L(revision[0]));
+  TIEHIx1_ASAP7_75t_R u_bit1 (.H(revision[1]));
+  TIELOx1_ASAP7_75t_R u_bit2 (.L(revision[2]));
+  TIELOx1_ASAP7_75t_R u_bit3 (.L(revision[3]));
+  TIELOx1_ASAP7_75t_R u_bit4 (.L(revision[4]));
+  TIELOx1_ASAP7_75t_R u_bit5 (.L(revision[5]));
+  TIELOx1_ASAP7_75t_R u_bit6 (.L(revision[6]));
+  TIELOx1_ASAP7_75t_R u_bit7 (.L(revision[7]));
+
+endmodule
