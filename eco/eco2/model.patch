--- a/model/r2c_model_pkg.sv
+++ b/model/r2c_model_pkg.sv
@@ -20,7 +20,11 @@
   // ID by release, revision of the register map in bits 7:0
   localparam logic [31:0] ID_RELEASE_1_1 = 32'h5232_4301;
   localparam logic [31:0] ID_RELEASE_1_2 = 32'h5232_4302;
-  localparam logic [31:0] ID_VALUE = ID_RELEASE_1_2;
+  localparam logic [31:0] ID_ECO_2 = 32'h5232_4303;
+  localparam logic [31:0] ID_VALUE = ID_ECO_2;
+
+  // STALL_CYCLES and JOB_CYCLES stop at all ones
+  localparam logic [31:0] COUNTER_FULL = 32'hffff_ffff;
 
   // IRQ_STATUS and IRQ_ENABLE bits
   localparam logic [31:0] IRQ_DONE = 32'h1;
@@ -79,6 +83,12 @@
     return (status & enable & IRQ_BITS) != 0;
   endfunction
 
+  // STALL_CYCLES or JOB_CYCLES after counting a number of cycles from a value
+  function automatic logic [31:0] cycle_count(logic [31:0] value, longint unsigned cycles);
+    longint unsigned room = 64'(COUNTER_FULL - value);
+    return cycles >= room ? COUNTER_FULL : value + 32'(cycles);
+  endfunction
+
   // xorshift64* generator, so that a seed gives the same stimulus in every simulator
   class r2c_random;
     longint unsigned state;
