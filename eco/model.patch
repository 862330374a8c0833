--- a/model/r2c_model_pkg.sv
+++ b/model/r2c_model_pkg.sv
@@ -17,6 +17,16 @@
   localparam int ERROR_WRITE_RESPONSE = 6;
   localparam int ERROR_CONFIG = 7;
 
+  // ID by release, revision of the register map in bits 7:0
+  localparam logic [31:0] ID_RELEASE_1_1 = 32'h5232_4301;
+  localparam logic [31:0] ID_RELEASE_1_2 = 32'h5232_4302;
+  localparam logic [31:0] ID_VALUE = ID_RELEASE_1_2;
+
+  // IRQ_STATUS and IRQ_ENABLE bits
+  localparam logic [31:0] IRQ_DONE = 32'h1;
+  localparam logic [31:0] IRQ_ERROR = 32'h2;
+  localparam logic [31:0] IRQ_BITS = IRQ_DONE | IRQ_ERROR;
+
   typedef struct {
     logic [255:0] data;
     logic [31:0]  keep;
@@ -43,6 +53,32 @@
     return bytes >= 32 ? 32'hffff_ffff : 32'(({33'd1} << bytes) - 1);
   endfunction
 
+  // Bits that a job end sets in IRQ_STATUS
+  function automatic logic [31:0] irq_set_at_end(int unsigned error_code);
+    return error_code != ERROR_NONE ? IRQ_DONE | IRQ_ERROR : IRQ_DONE;
+  endfunction
+
+  // IRQ_STATUS after a job end, with the bits of a clearing write carried out in the same cycle. The job
+  // end wins over the clear for every bit that it sets.
+  function automatic logic [31:0] irq_status_at_end(logic [31:0] status, int unsigned error_code,
+                                                    logic [31:0] cleared = '0);
+    return ((status & ~cleared) | irq_set_at_end(error_code)) & IRQ_BITS;
+  endfunction
+
+  // IRQ_STATUS after a write, which clears only with WSTRB[0] set
+  function automatic logic [31:0] irq_status_write(logic [31:0] status, logic [31:0] data, logic [3:0] strobe);
+    return strobe[0] ? status & ~data & IRQ_BITS : status & IRQ_BITS;
+  endfunction
+
+  // IRQ_ENABLE after a write
+  function automatic logic [31:0] irq_enable_write(logic [31:0] enable, logic [31:0] data, logic [3:0] strobe);
+    return strobe[0] ? data & IRQ_BITS : enable & IRQ_BITS;
+  endfunction
+
+  function automatic logic irq_level(logic [31:0] status, logic [31:0] enable);
+    return (status & enable & IRQ_BITS) != 0;
+  endfunction
+
   // xorshift64* generator, so that a seed gives the same stimulus in every simulator
   class r2c_random;
     longint unsigned state;
