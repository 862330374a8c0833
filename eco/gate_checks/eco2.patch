diff -Naur a/tb/r2c_gate_checks.sv b/tb/r2c_gate_checks.sv
--- a/tb/r2c_gate_checks.sv
+++ b/tb/r2c_gate_checks.sv
@@ -1,5 +1,10 @@
 // Clock gate checks
 
+// The bench whose cycle count and idle flag the checker reads
+`ifndef R2C_GATE_BENCH
+`define R2C_GATE_BENCH saponite_r2c_tb
+`endif
+
 // One gate against its rule
 // A gate counts as open at an edge of its own clock when the wrapper's
 // enable or scan_en is not 0 there, which is what the ICG latches. A bank
@@ -47,6 +52,42 @@
 
 endmodule
 
+// One gate that must be open
+// A gate counts as closed at an edge of its clock unless the wrapper's
+// enable or scan_en is known to be 1 there. An unknown enable counts as
+// closed.
+module r2c_gate_needed #(
+  parameter string NAME = "",
+  parameter string RULE = ""
+) (
+  input logic            clk,
+  input logic            reset,
+  input logic            enable,
+  input logic            scan_en,
+  input logic            needed,
+  input longint unsigned cycle
+);
+
+  import r2c_scoreboard_pkg::*;
+
+  localparam int PRINTED = 5;
+
+  int unsigned errors = 0;
+
+  always @(posedge clk) begin
+    if (reset === 1'b0 && needed === 1'b1 && (enable | scan_en) !== 1'b1) begin
+      errors++;
+      if (errors <= PRINTED) begin
+        fail($sformatf("gate %s closed at cycle %0d %s (enable %b, scan_en %b)", NAME, cycle, RULE, enable, scan_en));
+        if (errors == PRINTED) $display("[%0d] gate %s: further failures are counted, not printed", cycle, NAME);
+      end else begin
+        failures++;
+      end
+    end
+  end
+
+endmodule
+
 // Every unit and bank gate of the design
 module r2c_gate_checks (
   input logic core_clk,
@@ -75,8 +116,8 @@
   assign clear     = u_control.clear;
   assign running   = u_control.job_running;
   assign fields    = u_control.fields_value;
-  assign cycle     = saponite_r2c_tb.bus.cycle;
-  assign idle      = saponite_r2c_tb.bus.gates_idle;
+  assign cycle     = `R2C_GATE_BENCH.bus.cycle;
+  assign idle      = `R2C_GATE_BENCH.bus.gates_idle;
   assign handshake = s_axis_tvalid && s_axis_tready;
 
   // Judge nothing before the first internal reset, which a two-state start has not had
@@ -183,7 +224,7 @@
     result_open_before <= idle === 1'b1 && result_open;
   end
 
-  initial $display("gate checks: 11 unit gates and 97 bank gates");
+  initial $display("gate checks: 11 unit gates and 97 bank gates, with the counter gates stopped at saturation");
 
   // Unit gates
   r2c_gate_rule #(
@@ -560,33 +601,97 @@
     .allowed (clear || u_control.burst_issued), .idle (idle), .cycle (cycle)
   );
 
+  // Cycle counters, which stop at all ones until the clear
+  logic stall_count;
+  logic job_count;
+  logic job_carry;
+  logic stall_full;
+  logic job_full;
+
+  assign stall_full  = u_control.stall_cycles == 32'hFFFF_FFFF;
+  assign job_full    = {u_control.job_cycles_high, u_control.job_cycles_low} == 32'hFFFF_FFFF;
+  assign stall_count = clear || (u_control.stall_cycle && !stall_full);
+  assign job_count   = clear || (running && !job_full);
+  assign job_carry   = clear || (running && u_control.job_cycles_low == 4'd15 && !job_full);
+
   r2c_gate_rule #(
     .NAME ("u_control.u_gate_stall_cycles"),
-    .RULE ("without the clear or a stall cycle")
+    .RULE ("without the clear or a stall cycle below all ones")
   ) u_stall_cycles (
     .clk (clock), .reset (reset), .parent_open (1'b1),
     .enable (u_control.u_gate_stall_cycles.enable), .scan_en (u_control.u_gate_stall_cycles.scan_en),
-    .allowed (clear || u_control.stall_cycle), .idle (idle), .cycle (cycle)
+    .allowed (stall_count), .idle (idle), .cycle (cycle)
+  );
+
+  r2c_gate_needed #(
+    .NAME ("u_control.u_gate_stall_cycles"),
+    .RULE ("with the clear or a stall cycle below all ones")
+  ) u_stall_cycles_needed (
+    .clk (clock), .reset (reset),
+    .enable (u_control.u_gate_stall_cycles.enable), .scan_en (u_control.u_gate_stall_cycles.scan_en),
+    .needed (stall_count), .cycle (cycle)
   );
 
   r2c_gate_rule #(
     .NAME ("u_control.u_gate_job_cycles_low"),
-    .RULE ("without the clear or a job cycle")
+    .RULE ("without the clear or a job cycle below all ones")
   ) u_job_cycles_low (
     .clk (clock), .reset (reset), .parent_open (1'b1),
     .enable (u_control.u_gate_job_cycles_low.enable), .scan_en (u_control.u_gate_job_cycles_low.scan_en),
-    .allowed (clear || running), .idle (idle), .cycle (cycle)
+    .allowed (job_count), .idle (idle), .cycle (cycle)
+  );
+
+  r2c_gate_needed #(
+    .NAME ("u_control.u_gate_job_cycles_low"),
+    .RULE ("with the clear or a job cycle below all ones")
+  ) u_job_cycles_low_needed (
+    .clk (clock), .reset (reset),
+    .enable (u_control.u_gate_job_cycles_low.enable), .scan_en (u_control.u_gate_job_cycles_low.scan_en),
+    .needed (job_count), .cycle (cycle)
   );
 
   r2c_gate_rule #(
     .NAME ("u_control.u_gate_job_cycles_high"),
-    .RULE ("without the clear or a carry")
+    .RULE ("without the clear or a carry below all ones")
   ) u_job_cycles_high (
     .clk (clock), .reset (reset), .parent_open (1'b1),
     .enable (u_control.u_gate_job_cycles_high.enable), .scan_en (u_control.u_gate_job_cycles_high.scan_en),
-    .allowed (clear || (running && u_control.job_cycles_low == 4'd15)), .idle (idle), .cycle (cycle)
+    .allowed (job_carry), .idle (idle), .cycle (cycle)
+  );
+
+  r2c_gate_needed #(
+    .NAME ("u_control.u_gate_job_cycles_high"),
+    .RULE ("with the clear or a carry below all ones")
+  ) u_job_cycles_high_needed (
+    .clk (clock), .reset (reset),
+    .enable (u_control.u_gate_job_cycles_high.enable), .scan_en (u_control.u_gate_job_cycles_high.scan_en),
+    .needed (job_carry), .cycle (cycle)
   );
 
+  // Count the events that reach a counter at all ones
+  // The 32-bit counters saturate only in the saturation bench, which loads
+  // them near all ones. Its run (+gate_saturation) fails unless events
+  // reached both counters there, so that the rules above were judged at
+  // saturation.
+  int unsigned stall_held = 0;
+  int unsigned job_held = 0;
+
+  always @(posedge clock) begin
+    if (reset === 1'b0 && clear === 1'b0) begin
+      if (u_control.stall_cycle === 1'b1 && stall_full === 1'b1) stall_held++;
+      if (running === 1'b1 && job_full === 1'b1) job_held++;
+    end
+  end
+
+  final begin
+    if ($test$plusargs("gate_saturation")) begin
+      $display("gate checks: counter gates judged at saturation in %0d stall cycles and %0d job cycles",
+               stall_held, job_held);
+      if (stall_held == 0) fail("saturation run: no stall cycle reached STALL_CYCLES at all ones");
+      if (job_held == 0) fail("saturation run: no job cycle reached JOB_CYCLES at all ones");
+    end
+  end
+
   r2c_gate_rule #(
     .NAME ("u_regs.u_gate_result"),
     .RULE ("without a register access")
