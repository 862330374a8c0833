diff -Naur a/rtl/r2c_control.sv b/rtl/r2c_control.sv
--- a/rtl/r2c_control.sv
+++ b/rtl/r2c_control.sv
@@ -317,6 +317,8 @@
   logic job_cycles_low_clk;
   logic job_cycles_high_clk;
   logic counters_clear;
+  logic stall_cycles_saturated;
+  logic job_cycles_saturated;
 
   assign counters_clear = reset | clear;
 
@@ -364,9 +366,20 @@
     bursts <= counters_clear ? 32'd0 : bursts + 32'd1;
   end
 
+  // Hold STALL_CYCLES at all ones until the next clear. The flag is set on
+  // the step to all ones and stops the gate, which keeps the 32-bit compare
+  // off the enable path.
+  always_ff @(posedge clk) begin
+    if (counters_clear) begin
+      stall_cycles_saturated <= 1'b0;
+    end else if (stall_cycle & (stall_cycles == 32'hFFFF_FFFE)) begin
+      stall_cycles_saturated <= 1'b1;
+    end
+  end
+
   r2c_clock_gate u_gate_stall_cycles (
     .clk       (clk),
-    .enable    (counters_clear | stall_cycle),
+    .enable    (counters_clear | (stall_cycle & ~stall_cycles_saturated)),
     .scan_en   (scan_en),
     .gated_clk (stall_cycles_clk)
   );
@@ -380,9 +393,20 @@
 
   assign job_cycles_carry = job_running & (job_cycles_low == 4'd15);
 
+  // Hold JOB_CYCLES at all ones in the same way. The flag must stop both
+  // gates, or the low part would wrap and the carry would go on clocking the
+  // high part.
+  always_ff @(posedge clk) begin
+    if (counters_clear) begin
+      job_cycles_saturated <= 1'b0;
+    end else if (job_running & (job_cycles_high == 28'hFFF_FFFF) & (job_cycles_low == 4'hE)) begin
+      job_cycles_saturated <= 1'b1;
+    end
+  end
+
   r2c_clock_gate u_gate_job_cycles_low (
     .clk       (clk),
-    .enable    (counters_clear | job_running),
+    .enable    (counters_clear | (job_running & ~job_cycles_saturated)),
     .scan_en   (scan_en),
     .gated_clk (job_cycles_low_clk)
   );
@@ -393,7 +417,7 @@
 
   r2c_clock_gate u_gate_job_cycles_high (
     .clk       (clk),
-    .enable    (counters_clear | job_cycles_carry),
+    .enable    (counters_clear | (job_cycles_carry & ~job_cycles_saturated)),
     .scan_en   (scan_en),
     .gated_clk (job_cycles_high_clk)
   );
diff -Naur a/rtl/r2c_revision.sv b/rtl/r2c_revision.sv
--- a/rtl/r2c_revision.sv
+++ b/rtl/r2c_revision.sv
@@ -4,11 +4,13 @@
   output logic [7:0] revision
 );
 
+  logic bit0_low;
+
   // Drive each bit from a tie cell of its own
   // A later metal-only change sets a new revision by moving a bit's load to
   // a tie cell of the other kind, so these cells are kept through synthesis
   // and the flow.
-  TIELOx1_ASAP7_75t_R u_bit0 (.L(revision[0]));
+  TIELOx1_ASAP7_75t_R u_bit0 (.L(bit0_low));
   TIEHIx1_ASAP7_75t_R u_bit1 (.H(revision[1]));
   TIELOx1_ASAP7_75t_R u_bit2 (.L(revision[2]));
   TIELOx1_ASAP7_75t_R u_bit3 (.L(revision[3]));
@@ -17,4 +19,9 @@
   TIELOx1_ASAP7_75t_R u_bit6 (.L(revision[6]));
   TIELOx1_ASAP7_75t_R u_bit7 (.L(revision[7]));
 
+  // Take bit 0 from bit 1's TIEHI
+  // Revision 3 moves bit 0's load in metal alone, so bit 0's own TIELO
+  // stays in place and drives nothing.
+  assign revision[0] = revision[1];
+
 endmodule
