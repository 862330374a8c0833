--- a/tb/r2c_tests_pkg.sv
+++ b/tb/r2c_tests_pkg.sv
@@ -363,15 +363,14 @@
       if (data !== value) fail($sformatf("%s (%03h) reads %08h, expected %08h", what, address, data, value));
     endtask
 
-    // Read the ID, which must not be release 1.1's
+    // Read the ID, naming an earlier release's value
     task check_id(string when);
       logic [31:0] data;
+      string earlier = "";
       reg_read(REG_ID, data);
-      if (data === ID_RELEASE_1_1) begin
-        fail($sformatf("ID reads %08h %s, the value of release 1.1, expected %08h", data, when, ID_VALUE));
-      end else if (data !== ID_VALUE) begin
-        fail($sformatf("ID reads %08h %s, expected %08h", data, when, ID_VALUE));
-      end
+      if (data === ID_RELEASE_1_1) earlier = ", the value of release 1.1";
+      else if (data === ID_RELEASE_1_2) earlier = ", the value of release 1.2";
+      if (data !== ID_VALUE) fail($sformatf("ID reads %08h %s%s, expected %08h", data, when, earlier, ID_VALUE));
     endtask
 
     // Take IRQ_STATUS and IRQ_ENABLE from the block where the bench lost track of them
@@ -466,7 +465,9 @@
           end
           records_before = value;
           reg_read(REG_JOB_CYCLES, value);
-          if (value <= cycles_before) fail($sformatf("JOB_CYCLES read %0d while busy, after %0d", value, cycles_before));
+          if (value <= cycles_before && value != COUNTER_FULL) begin
+            fail($sformatf("JOB_CYCLES read %0d while busy, after %0d", value, cycles_before));
+          end
           cycles_before = value;
         end else begin
           repeat (16) @(negedge vif.core_clk);
@@ -541,10 +542,10 @@
 
       reg_read(REG_STALL_CYCLES, value);
       if (trace.stall_exact) begin
-        if (value != source.stall_total - trace.stall_at_start) begin
+        if (value != cycle_count(0, source.stall_total - trace.stall_at_start)) begin
           fail($sformatf("STALL_CYCLES reads %0d, the stream saw %0d", value, source.stall_total - trace.stall_at_start));
         end
-      end else if (value > source.stall_total) begin
+      end else if (value > cycle_count(0, source.stall_total)) begin
         fail($sformatf("STALL_CYCLES reads %0d, more than the %0d stalled cycles seen", value, source.stall_total));
       end
 
@@ -555,7 +556,7 @@
         low = slave.last_response_cycle - trace.start_response;
       end
       high = trace.done_seen - trace.start_accept + 2;
-      if (value < low || value > high) begin
+      if (value < cycle_count(0, low) || value > cycle_count(0, high)) begin
         fail($sformatf("JOB_CYCLES reads %0d, expected %0d to %0d", value, low, high));
       end
 
@@ -1609,7 +1610,9 @@
       begin
         logic [31:0] later;
         reg_read(REG_JOB_CYCLES, later);
-        if (later <= value) fail($sformatf("JOB_CYCLES does not count while BUSY (%0d then %0d)", value, later));
+        if (later <= value && later != COUNTER_FULL) begin
+          fail($sformatf("JOB_CYCLES does not count while BUSY (%0d then %0d)", value, later));
+        end
       end
       reg_write(REG_IRQ_ENABLE, 32'h0);
       reg_write(REG_IRQ_ENABLE, 32'h1);
--- a/tb/r2c_saturation_tb.sv
+++ b/tb/r2c_saturation_tb.sv
@@ -0,0 +1,741 @@
+// Cycle counter saturation testbench
+
+module r2c_saturation_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import r2c_model_pkg::*;
+  import r2c_scoreboard_pkg::*;
+  import r2c_agents_pkg::*;
+  import r2c_tests_pkg::*;
+
+  // counts short of all ones at a load, reads of each counter after saturation, watchdog
+  localparam logic [31:0] STALL_SHORT = 32'd24;
+  localparam logic [31:0] JOB_SHORT = 32'd40;
+  localparam int HOLD_READS = 8;
+  localparam longint unsigned CYCLE_LIMIT = 150000;
+
+  r2c_bench_if bus ();
+  r2c_tests    tests;
+  job_trace_t  trace;
+  real         period_ns = 0.833;
+  int unsigned seed = 1;
+
+  // counts at the end of a job started on a waiting beat after low counts
+  logic [31:0] waiting_stall;
+  logic [31:0] waiting_cycles;
+
+  // stream
+  logic [255:0]    s_axis_tdata;
+  logic [31:0]     s_axis_tkeep;
+  logic            s_axis_tlast;
+  logic            s_axis_tvalid;
+  logic            s_axis_tready;
+
+  // write master
+  logic [47:0]     m_axi_awaddr;
+  logic [7:0]      m_axi_awlen;
+  logic            m_axi_awvalid;
+  logic            m_axi_awready;
+  logic [255:0]    m_axi_wdata;
+  logic [31:0]     m_axi_wstrb;
+  logic            m_axi_wlast;
+  logic            m_axi_wvalid;
+  logic            m_axi_wready;
+  logic [1:0]      m_axi_bresp;
+  logic            m_axi_bvalid;
+  logic            m_axi_bready;
+
+  // register port
+  logic [11:0]     s_axil_awaddr;
+  logic            s_axil_awvalid;
+  logic            s_axil_awready;
+  logic [31:0]     s_axil_wdata;
+  logic [3:0]      s_axil_wstrb;
+  logic            s_axil_wvalid;
+  logic            s_axil_wready;
+  logic [1:0]      s_axil_bresp;
+  logic            s_axil_bvalid;
+  logic            s_axil_bready;
+  logic [11:0]     s_axil_araddr;
+  logic            s_axil_arvalid;
+  logic            s_axil_arready;
+  logic [31:0]     s_axil_rdata;
+  logic [1:0]      s_axil_rresp;
+  logic            s_axil_rvalid;
+  logic            s_axil_rready;
+  logic            irq;
+
+  assign bus.tready = s_axis_tready;
+  assign bus.irq = irq;
+
+  // scan held off
+  logic            scan_en = 0;
+  logic [15:0]     scan_in = '0;
+  logic [15:0]     scan_out;
+
+  saponite_r2c dut (
+    .core_clk       (bus.core_clk),
+    .lite_clk       (bus.lite_clk),
+    .core_rst_n     (bus.core_rst_n),
+    .lite_rst_n     (bus.lite_rst_n),
+    .s_axis_tdata   (s_axis_tdata),
+    .s_axis_tkeep   (s_axis_tkeep),
+    .s_axis_tlast   (s_axis_tlast),
+    .s_axis_tvalid  (s_axis_tvalid),
+    .s_axis_tready  (s_axis_tready),
+    .m_axi_awaddr   (m_axi_awaddr),
+    .m_axi_awlen    (m_axi_awlen),
+    .m_axi_awvalid  (m_axi_awvalid),
+    .m_axi_awready  (m_axi_awready),
+    .m_axi_wdata    (m_axi_wdata),
+    .m_axi_wstrb    (m_axi_wstrb),
+    .m_axi_wlast    (m_axi_wlast),
+    .m_axi_wvalid   (m_axi_wvalid),
+    .m_axi_wready   (m_axi_wready),
+    .m_axi_bresp    (m_axi_bresp),
+    .m_axi_bvalid   (m_axi_bvalid),
+    .m_axi_bready   (m_axi_bready),
+    .s_axil_awaddr  (s_axil_awaddr),
+    .s_axil_awvalid (s_axil_awvalid),
+    .s_axil_awready (s_axil_awready),
+    .s_axil_wdata   (s_axil_wdata),
+    .s_axil_wstrb   (s_axil_wstrb),
+    .s_axil_wvalid  (s_axil_wvalid),
+    .s_axil_wready  (s_axil_wready),
+    .s_axil_bresp   (s_axil_bresp),
+    .s_axil_bvalid  (s_axil_bvalid),
+    .s_axil_bready  (s_axil_bready),
+    .s_axil_araddr  (s_axil_araddr),
+    .s_axil_arvalid (s_axil_arvalid),
+    .s_axil_arready (s_axil_arready),
+    .s_axil_rdata   (s_axil_rdata),
+    .s_axil_rresp   (s_axil_rresp),
+    .s_axil_rvalid  (s_axil_rvalid),
+    .s_axil_rready  (s_axil_rready),
+    .irq            (irq),
+    .scan_en        (scan_en),
+    .scan_in        (scan_in),
+    .scan_out       (scan_out)
+  );
+
+  r2c_axis_source u_source (
+    .clk    (bus.core_clk),
+    .rst_n  (bus.core_rst_n),
+    .cycle  (bus.cycle),
+    .tdata  (s_axis_tdata),
+    .tkeep  (s_axis_tkeep),
+    .tlast  (s_axis_tlast),
+    .tvalid (s_axis_tvalid),
+    .tready (s_axis_tready)
+  );
+
+  r2c_axi_write_slave u_slave (
+    .clk     (bus.core_clk),
+    .rst_n   (bus.core_rst_n),
+    .cycle   (bus.cycle),
+    .awaddr  (m_axi_awaddr),
+    .awlen   (m_axi_awlen),
+    .awvalid (m_axi_awvalid),
+    .awready (m_axi_awready),
+    .wdata   (m_axi_wdata),
+    .wstrb   (m_axi_wstrb),
+    .wlast   (m_axi_wlast),
+    .wvalid  (m_axi_wvalid),
+    .wready  (m_axi_wready),
+    .bresp   (m_axi_bresp),
+    .bvalid  (m_axi_bvalid),
+    .bready  (m_axi_bready)
+  );
+
+  r2c_axil_master u_lite (
+    .core_clk   (bus.core_clk),
+    .lite_clk   (bus.lite_clk),
+    .core_rst_n (bus.core_rst_n),
+    .lite_rst_n (bus.lite_rst_n),
+    .cycle      (bus.cycle),
+    .awaddr     (s_axil_awaddr),
+    .awvalid    (s_axil_awvalid),
+    .awready    (s_axil_awready),
+    .wdata      (s_axil_wdata),
+    .wstrb      (s_axil_wstrb),
+    .wvalid     (s_axil_wvalid),
+    .wready     (s_axil_wready),
+    .bresp      (s_axil_bresp),
+    .bvalid     (s_axil_bvalid),
+    .bready     (s_axil_bready),
+    .araddr     (s_axil_araddr),
+    .arvalid    (s_axil_arvalid),
+    .arready    (s_axil_arready),
+    .rdata      (s_axil_rdata),
+    .rresp      (s_axil_rresp),
+    .rvalid     (s_axil_rvalid),
+    .rready     (s_axil_rready),
+    .irq        (irq)
+  );
+
+  // lite_clk rises on every other core_clk rising edge
+  initial begin
+    int unsigned period_ps;
+    int unsigned high_ps;
+    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
+    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
+    high_ps = period_ps / 2;
+    forever begin
+      #(real'(period_ps - high_ps) / 1000.0);
+      bus.core_clk = 1;
+      bus.lite_clk = ~bus.lite_clk;
+      #(real'(high_ps) / 1000.0);
+      bus.core_clk = 0;
+    end
+  end
+
+  always @(posedge bus.core_clk) bus.cycle <= bus.cycle + 1;
+
+  // counter state, and the values that a load puts into it
+  logic [31:0] stall_load = '0;
+  logic [3:0]  job_low_load = '0;
+  logic [27:0] job_high_load = '0;
+  wire  [31:0] stall_state;
+  wire  [3:0]  job_low_state;
+  wire  [27:0] job_high_state;
+
+`ifdef R2C_SATURATION_NETLIST
+  // The include takes each flop's state from its QN pin and forces its D pin, so that a load waits for the
+  // edge that the flop's clock gate lets through.
+  `include "r2c_saturation_flops.svh"
+`else
+  assign stall_state = dut.u_control.stall_cycles;
+  assign job_low_state = dut.u_control.job_cycles_low;
+  assign job_high_state = dut.u_control.job_cycles_high;
+
+  task automatic force_stall();
+    force dut.u_control.stall_cycles = stall_load;
+  endtask
+
+  task automatic release_stall();
+    release dut.u_control.stall_cycles;
+  endtask
+
+  task automatic force_job_low();
+    force dut.u_control.job_cycles_low = job_low_load;
+  endtask
+
+  task automatic release_job_low();
+    release dut.u_control.job_cycles_low;
+  endtask
+
+  task automatic force_job_high();
+    force dut.u_control.job_cycles_high = job_high_load;
+  endtask
+
+  task automatic release_job_high();
+    release dut.u_control.job_cycles_high;
+  endtask
+`endif
+
+  // Load both counters at the third rising edge after the call, while the job runs and the stream stalls.
+  // The high part of JOB_CYCLES is clocked only by a carry, so the netlist first sets the low part to 15 and
+  // takes the high part at the carry edge that follows.
+  task automatic load_counters(logic [31:0] stall_value, logic [31:0] job_value);
+`ifdef R2C_SATURATION_NETLIST
+    job_high_load = job_value[31:4];
+    job_low_load = 4'hf;
+    force_job_high();
+    force_job_low();
+    @(negedge bus.core_clk);
+    release_job_low();
+    @(negedge bus.core_clk);
+    release_job_high();
+    job_low_load = job_value[3:0];
+    stall_load = stall_value;
+    force_job_low();
+    force_stall();
+    @(negedge bus.core_clk);
+    release_job_low();
+    release_stall();
+`else
+    repeat (2) @(negedge bus.core_clk);
+    {job_high_load, job_low_load} = job_value;
+    stall_load = stall_value;
+    force_job_high();
+    force_job_low();
+    force_stall();
+    @(negedge bus.core_clk);
+    release_job_high();
+    release_job_low();
+    release_stall();
+`endif
+    if (stall_state !== stall_value || {job_high_state, job_low_state} !== job_value) begin
+      fail($sformatf("load of STALL_CYCLES %08h and JOB_CYCLES %08h left %08h and %08h", stall_value, job_value,
+                     stall_state, {job_high_state, job_low_state}));
+    end
+  endtask
+
+  // counters held at all ones in every cycle of a window
+  bit hold_watch = 0;
+  bit hold_broken = 0;
+
+  always @(negedge bus.core_clk) begin
+    if (hold_watch && !hold_broken &&
+        (stall_state !== COUNTER_FULL || {job_high_state, job_low_state} !== COUNTER_FULL)) begin
+      hold_broken = 1;
+      fail($sformatf("counters left all ones at cycle %0d: STALL_CYCLES %08h, JOB_CYCLES %08h", bus.cycle,
+                     stall_state, {job_high_state, job_low_state}));
+    end
+  end
+
+  // watchdog
+  always @(negedge bus.core_clk) begin
+    if (bus.cycle > CYCLE_LIMIT) begin
+      fail($sformatf("watchdog: still running after %0d core cycles", bus.cycle));
+      $fatal(1, "watchdog");
+    end
+  end
+
+  function automatic string counter_name(logic [11:0] address);
+    return address == REG_STALL_CYCLES ? "STALL_CYCLES" : "JOB_CYCLES";
+  endfunction
+
+  // Name the part of JOB_CYCLES that moved on from all ones
+  function automatic string wrap_note(logic [11:0] address, logic [31:0] value);
+    if (address != REG_JOB_CYCLES || value === COUNTER_FULL) return "";
+    if (value[31:4] == '1) return ", the low part moved on";
+    if (value[3:0] == 4'hf) return ", the high part wrapped";
+    return "";
+  endfunction
+
+  // Check that the stream stalled in every cycle since a mark, as the counting windows assume
+  task automatic check_stalling(longint unsigned stall_mark, longint unsigned cycle_mark, string when);
+    if (tests.source.stall_total - stall_mark + 1 < bus.cycle - cycle_mark) begin
+      fail($sformatf("the stream stalled in %0d of %0d cycles %s", tests.source.stall_total - stall_mark,
+                     bus.cycle - cycle_mark, when));
+    end
+  endtask
+
+  // Read a counter that counts one a cycle from a load, and hold it to the model's window for the read
+  task automatic read_counting(logic [11:0] address, logic [31:0] loaded, longint unsigned load_cycle,
+                               string when, output logic [31:0] value);
+    longint unsigned posted = bus.cycle;
+    logic [31:0] low;
+    logic [31:0] high;
+    int id;
+
+    id = tests.lite.post_read(address);
+    tests.wait_for(id);
+    value = tests.lite.data_of[id];
+    low = cycle_count(loaded, posted - load_cycle);
+    high = cycle_count(loaded, tests.lite.response_cycle_of[id] - load_cycle);
+    if (tests.lite.response_of[id] != OKAY) begin
+      fail($sformatf("read of %s %s answered %0d", counter_name(address), when, tests.lite.response_of[id]));
+    end else if (value < low || value > high) begin
+      fail($sformatf("%s reads %08h %s, expected %08h to %08h%s", counter_name(address), value, when, low, high,
+                     wrap_note(address, value)));
+    end
+  endtask
+
+  // Read a counter that must stay at one value
+  task automatic read_exact(logic [11:0] address, logic [31:0] wanted, string when);
+    logic [31:0] value;
+    tests.reg_read(address, value);
+    if (value !== wanted) begin
+      fail($sformatf("%s reads %08h %s, expected %08h%s", counter_name(address), value, when, wanted,
+                     wrap_note(address, value)));
+    end
+  endtask
+
+  // Read both counters a number of times, with gaps that move the reads over the low part's 16 phases
+  task automatic hold_reads(int unsigned count, logic [31:0] stall_loaded, logic [31:0] job_loaded,
+                            longint unsigned load_cycle, string when);
+    longint unsigned first = bus.cycle;
+    logic [31:0] value;
+    repeat (count) begin
+      read_counting(REG_STALL_CYCLES, stall_loaded, load_cycle, when, value);
+      read_counting(REG_JOB_CYCLES, job_loaded, load_cycle, when, value);
+      repeat (tests.random.below(8)) @(negedge bus.core_clk);
+    end
+    $display("[%0d]   %0d reads of each counter %s over %0d cycles", bus.cycle, count, when, bus.cycle - first);
+  endtask
+
+  // Check the clear by the START in the trace. JOB_CYCLES counts from 1, and STALL_CYCLES can hold no more
+  // than the stalls seen since the START was offered.
+  task automatic check_cleared(longint unsigned stalls_before, string when);
+    logic [31:0] value;
+    int id;
+
+    tests.reg_read(REG_STALL_CYCLES, value);
+    if (value > cycle_count(0, tests.source.stall_total - stalls_before)) begin
+      fail($sformatf("STALL_CYCLES reads %08h after the START %s, with %0d stalls since", value, when,
+                     tests.source.stall_total - stalls_before));
+    end
+    id = tests.lite.post_read(REG_JOB_CYCLES);
+    tests.wait_for(id);
+    value = tests.lite.data_of[id];
+    if (value < 1 || value > cycle_count(0, tests.lite.response_cycle_of[id] - trace.start_accept + 2)) begin
+      fail($sformatf("JOB_CYCLES reads %08h after the START %s, %0d cycles after it", value, when,
+                     tests.lite.response_cycle_of[id] - trace.start_accept));
+    end
+  endtask
+
+  // Start a held job on the waiting beat, or on a new one, and return once its first burst waits at the slave
+  task automatic start_held(string when);
+    bit waiting = tests.source.sending;
+    longint unsigned stalls = tests.source.stall_total;
+    longint unsigned deadline;
+
+    tests.set_traffic(GAP_NONE, 0, 100, 0);
+    tests.slave.stall_until = '1;
+    tests.program_job(tests.held_job);
+    tests.board.begin_job(tests.held_job, tests.held_result[0], CHECK_EXACT);
+    tests.slave.begin_job();
+    tests.source.begin_job();
+    trace.stall_exact = 0;
+    trace.config_ended_early = 0;
+    tests.job_code = tests.held_result[0].error_code;
+    tests.start_job(trace);
+    check_cleared(stalls, when);
+    if (!waiting) tests.source.load(tests.held_stream[0]);
+    deadline = bus.cycle + 2000;
+    while (!tests.source.last_taken && bus.cycle < deadline) @(negedge bus.core_clk);
+    if (!tests.source.last_taken) fail("the held job did not take its beat");
+    repeat (60) @(negedge bus.core_clk);
+    if (!tests.slave.held_aw) fail("no burst waiting at the held slave");
+  endtask
+
+  // Offer the next job's beat, which the held job cannot take, so that the stream stalls in every cycle
+  task automatic present_next();
+    int unsigned run = 0;
+    longint unsigned deadline = bus.cycle + 500;
+    tests.source.load(tests.held_stream[0]);
+    while (run < 8) begin
+      @(negedge bus.core_clk);
+      run = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0 ? run + 1 : 0;
+      if (bus.cycle > deadline) begin
+        fail("the stream does not stall behind the held job");
+        return;
+      end
+    end
+  endtask
+
+  // Release the held slave a number of cycles after the next lite edge, load the counters from that edge
+  // when asked, and return HELD_WRITE_DELAY cycles after it
+  task automatic release_held(int unsigned delay, bit load, logic [31:0] stall_value, logic [31:0] job_value);
+    longint unsigned base;
+    tests.lite_edge();
+    base = bus.cycle;
+    tests.slave.stall_until = base + delay;
+    if (load) load_counters(stall_value, job_value);
+    while (bus.cycle < base + HELD_WRITE_DELAY) @(negedge bus.core_clk);
+  endtask
+
+  // Wait for DONE, then read both counters twice, apart, to show that they no longer count
+  task automatic finish_held(output logic [31:0] stall_end, output logic [31:0] job_end, input string when);
+    tests.finish_held_job(0, trace);
+    tests.reg_read(REG_STALL_CYCLES, stall_end);
+    tests.reg_read(REG_JOB_CYCLES, job_end);
+    repeat (24) @(negedge bus.core_clk);
+    read_exact(REG_STALL_CYCLES, stall_end, {"again ", when});
+    read_exact(REG_JOB_CYCLES, job_end, {"again ", when});
+  endtask
+
+  // Run a job on the waiting beat with the slave free, and read both counters at its end. The job takes the
+  // same cycles every time, so its counts show whether its START cleared the counters.
+  task automatic waiting_job(output logic [31:0] stall_end, output logic [31:0] job_end, input string when);
+    tests.set_traffic(GAP_NONE, 0, 100, 0);
+    tests.program_job(tests.held_job);
+    tests.board.begin_job(tests.held_job, tests.held_result[0], CHECK_EXACT);
+    tests.slave.begin_job();
+    tests.source.begin_job();
+    trace.stall_exact = 0;
+    trace.config_ended_early = 0;
+    tests.job_code = tests.held_result[0].error_code;
+    tests.start_job(trace);
+    tests.wait_done(trace, 4000);
+    tests.check_job(tests.held_job, tests.held_result[0], ERROR_NONE, CHECK_EXACT, trace);
+    tests.reg_read(REG_STALL_CYCLES, stall_end);
+    tests.reg_read(REG_JOB_CYCLES, job_end);
+    $display("[%0d]   STALL_CYCLES %0d and JOB_CYCLES %0d at the end of the job %s", bus.cycle, stall_end, job_end,
+             when);
+  endtask
+
+  // Hold a job's counts to those of the same job after low counts
+  task automatic compare_counts(logic [31:0] stall_end, logic [31:0] job_end, logic [31:0] stall_low,
+                                logic [31:0] job_low, string when);
+    if (stall_end !== stall_low || job_end !== job_low) begin
+      fail($sformatf("the job %s counts STALL_CYCLES %08h and JOB_CYCLES %08h, after low counts %08h and %08h",
+                     when, stall_end, job_end, stall_low, job_low));
+    end
+  endtask
+
+  // Read the ID and the counters out of reset
+  task automatic check_release();
+    logic [31:0] value;
+    $display("[%0d] ID and counters after reset", bus.cycle);
+    tests.reg_read(REG_ID, value);
+    $display("[%0d]   ID reads %08h, expected %08h", bus.cycle, value, ID_VALUE);
+    tests.check_id("at reset");
+    read_exact(REG_STALL_CYCLES, 32'h0, "at reset");
+    read_exact(REG_JOB_CYCLES, 32'h0, "at reset");
+  endtask
+
+  // Measure a job on a waiting beat after a held job with low counts
+  task automatic measure_waiting_job();
+    logic [31:0] stall_end;
+    logic [31:0] job_end;
+    $display("[%0d] job on a waiting beat after low counts", bus.cycle);
+    start_held("of the first held job");
+    present_next();
+    tests.slave.stall_until = bus.cycle;
+    finish_held(stall_end, job_end, "after the first held job");
+    waiting_job(waiting_stall, waiting_cycles, "after low counts");
+  endtask
+
+  // Saturate both counters in a held job, hold them through a lite reset and the job end, then START
+  task automatic saturate_and_hold();
+    logic [31:0] stall_loaded = COUNTER_FULL - STALL_SHORT;
+    logic [31:0] job_loaded = COUNTER_FULL - JOB_SHORT;
+    logic [31:0] stall_value;
+    logic [31:0] job_value;
+    longint unsigned load_cycle;
+    longint unsigned stall_mark;
+
+    $display("[%0d] saturation in a held job, STALL_CYCLES from %08h and JOB_CYCLES from %08h", bus.cycle,
+             stall_loaded, job_loaded);
+    start_held("of the first saturating job");
+    present_next();
+    load_counters(stall_loaded, job_loaded);
+    load_cycle = bus.cycle;
+    stall_mark = tests.source.stall_total;
+    read_counting(REG_STALL_CYCLES, stall_loaded, load_cycle, "on its way to all ones", stall_value);
+    read_counting(REG_JOB_CYCLES, job_loaded, load_cycle, "on its way to all ones", job_value);
+    $display("[%0d]   STALL_CYCLES %08h and JOB_CYCLES %08h on the way", bus.cycle, stall_value, job_value);
+    while (bus.cycle < load_cycle + JOB_SHORT + 2) @(negedge bus.core_clk);
+    hold_watch = 1;
+    hold_reads(HOLD_READS, stall_loaded, job_loaded, load_cycle, "after saturation");
+
+    // lite reset with the job still running and the stream stalled
+    $display("[%0d] lite reset with both counters at all ones", bus.cycle);
+    tests.pulse_lite_reset();
+    repeat (8) @(negedge bus.core_clk);
+    hold_reads(HOLD_READS / 2, stall_loaded, job_loaded, load_cycle, "after a lite reset");
+    check_stalling(stall_mark, load_cycle, "through the lite reset");
+
+    // job end
+    hold_watch = 0;
+    tests.slave.stall_until = bus.cycle;
+    finish_held(stall_value, job_value, "after the job end");
+    if (stall_value !== COUNTER_FULL) fail($sformatf("STALL_CYCLES reads %08h after the job end", stall_value));
+    if (job_value !== COUNTER_FULL) begin
+      fail($sformatf("JOB_CYCLES reads %08h after the job end%s", job_value, wrap_note(REG_JOB_CYCLES, job_value)));
+    end
+    $display("[%0d]   STALL_CYCLES %08h and JOB_CYCLES %08h after the job end", bus.cycle, stall_value, job_value);
+
+    // START with both counters at all ones
+    waiting_job(stall_value, job_value, "after saturation");
+    compare_counts(stall_value, job_value, waiting_stall, waiting_cycles, "after saturation");
+  endtask
+
+  // Saturate both counters again, then reset the core alone
+  task automatic saturate_and_reset_core();
+    logic [31:0] stall_loaded = COUNTER_FULL - STALL_SHORT;
+    logic [31:0] job_loaded = COUNTER_FULL - JOB_SHORT;
+    longint unsigned load_cycle;
+    r2c_job job;
+    r2c_stream stream;
+
+    $display("[%0d] saturation after a START's clear", bus.cycle);
+    start_held("of the second saturating job");
+    present_next();
+    load_counters(stall_loaded, job_loaded);
+    load_cycle = bus.cycle;
+    while (bus.cycle < load_cycle + JOB_SHORT + 2) @(negedge bus.core_clk);
+    hold_watch = 1;
+    hold_reads(HOLD_READS / 2, stall_loaded, job_loaded, load_cycle, "after the second saturation");
+    hold_watch = 0;
+
+    // core reset
+    $display("[%0d] core reset with both counters at all ones", bus.cycle);
+    tests.pulse_core_reset();
+    repeat (8) @(negedge bus.core_clk);
+    tests.check_reset_values("after a core reset at saturation");
+    repeat (40) @(negedge bus.core_clk);
+    read_exact(REG_STALL_CYCLES, 32'h0, "40 cycles after the core reset");
+    read_exact(REG_JOB_CYCLES, 32'h0, "40 cycles after the core reset");
+
+    // next job, with the main bench's checks of both counters
+    tests.set_traffic(GAP_NONE, 0, 100, 0);
+    tests.job_irq_enable = 0;
+    job = tests.new_job(3);
+    stream = new;
+    add_uniform(stream, 12, 3, 30, 200, tests.random);
+    stream.pack();
+    tests.run_job(job, stream, "after a core reset at saturation", 0, 1);
+  endtask
+
+  // Run a held job whose counters are loaded at the release base, with a START offered at the point that
+  // lands it in the first cycle after the job end, and read the counts at the end of the new job
+  task automatic meet_start(int turn, logic [31:0] stall_loaded, logic [31:0] job_loaded,
+                            output logic [31:0] stall_end, output logic [31:0] job_end, input string when);
+    longint unsigned stalls;
+    longint unsigned deadline;
+    int id;
+
+    start_held("before a START at the job end");
+    present_next();
+    release_held(turn - 1, 1, stall_loaded, job_loaded);
+    stalls = tests.source.stall_total;
+    tests.source.ready_allowed = 1;
+    id = tests.lite.post_write(REG_CONTROL, 32'h1);
+
+    // hand the scoreboard to the new job once the held job's writes are in
+    deadline = bus.cycle + 4000;
+    while (!(tests.slave.write_beats == tests.held_result[0].write_beats && tests.slave.idle()) &&
+           bus.cycle < deadline) begin
+      @(negedge bus.core_clk);
+    end
+    tests.board.finish();
+    tests.board.begin_job(tests.held_job, tests.held_result[0], CHECK_EXACT);
+    tests.slave.begin_job();
+    tests.source.begin_job();
+    tests.wait_for(id);
+    if (tests.lite.response_of[id] != OKAY) begin
+      fail($sformatf("START at the job end answered %0d", tests.lite.response_of[id]));
+      $fatal(1, "START refused");
+    end
+
+    // follow the new job
+    tests.note_job_end(tests.lite.response_cycle_of[id]);
+    tests.job_open = 1;
+    tests.job_window = 0;
+    trace.start_accept = tests.lite.accept_cycle_of[id];
+    trace.start_response = tests.lite.response_cycle_of[id];
+    trace.stall_at_start = stalls;
+    trace.stall_exact = 0;
+    check_cleared(stalls, "at the job end");
+    tests.wait_done(trace, 4000);
+    tests.check_job(tests.held_job, tests.held_result[0], ERROR_NONE, CHECK_EXACT, trace);
+    tests.reg_read(REG_STALL_CYCLES, stall_end);
+    tests.reg_read(REG_JOB_CYCLES, job_end);
+    $display("[%0d]   STALL_CYCLES %0d and JOB_CYCLES %0d at the end of the job %s", bus.cycle, stall_end, job_end,
+             when);
+  endtask
+
+  // Job ends with the counters at FFFFFFFE, at all ones and one count past it, and a START in the cycle of
+  // saturation. The job end moves one cycle with each cycle of release delay, so the delay at which a FIELDS
+  // write turns from OKAY to SLVERR, less one, lands a write offered at the same point in the first cycle
+  // after the job.
+  task automatic meet_job_end();
+    logic [31:0] stall_start[2] = '{32'h1000_0000, 32'h7fff_fff3};
+    logic [31:0] job_start[2] = '{32'h2000_0005, 32'h8fff_ffe9};
+    longint unsigned stall_counts[2];
+    longint unsigned job_counts[2];
+    logic [31:0] stall_end;
+    logic [31:0] job_end;
+    logic [31:0] stall_low;
+    logic [31:0] job_low;
+    int turn = -1;
+    int response;
+    int id;
+
+    // find the turn of the FIELDS answer
+    $display("[%0d] FIELDS write swept over the end of a held job", bus.cycle);
+    for (int k = 0; k < MEET_SPAN && turn < 0; k++) begin
+      start_held("of the sweep");
+      present_next();
+      release_held(k, 0, '0, '0);
+      id = tests.lite.post_write(REG_FIELDS, tests.held_job.fields);
+      tests.wait_for(id);
+      response = tests.lite.response_of[id];
+      finish_held(stall_end, job_end, "after a sweep job");
+      if (response == SLVERR) turn = k;
+      else if (response != OKAY) fail($sformatf("FIELDS write answered %0d", response));
+    end
+    $display("[%0d]   FIELDS turns to SLVERR at a release delay of %0d cycles", bus.cycle, turn);
+    if (turn < 1) begin
+      fail($sformatf("the job end is not inside the sweep (FIELDS turns at %0d)", turn));
+      return;
+    end
+
+    // measure the counts from the load to the job end, twice to show that they repeat
+    for (int c = 0; c < 2; c++) begin
+      start_held("of a measuring job");
+      present_next();
+      release_held(turn - 1, 1, stall_start[c], job_start[c]);
+      finish_held(stall_end, job_end, "after a measuring job");
+      stall_counts[c] = stall_end - stall_start[c];
+      job_counts[c] = job_end - job_start[c];
+      $display("[%0d]   from the load to the job end STALL_CYCLES counts %0d and JOB_CYCLES %0d", bus.cycle,
+               stall_counts[c], job_counts[c]);
+    end
+    if (stall_counts[0] != stall_counts[1] || job_counts[0] != job_counts[1] || job_counts[0] == 0 ||
+        stall_counts[0] == 0 || job_counts[0] > 1000 || stall_counts[0] > 1000) begin
+      fail("the counts from the load to the job end do not repeat");
+      return;
+    end
+
+    // end jobs at FFFFFFFE, at all ones and one count past it
+    for (int over = 0; over < 3; over++) begin
+      logic [31:0] stall_loaded = 32'hffff_fffe - 32'(stall_counts[0]) + 32'(over);
+      logic [31:0] job_loaded = 32'hffff_fffe - 32'(job_counts[0]) + 32'(over);
+      logic [31:0] stall_wanted = cycle_count(stall_loaded, stall_counts[0]);
+      logic [31:0] job_wanted = cycle_count(job_loaded, job_counts[0]);
+      string when = over == 0 ? "after a job end at FFFFFFFE" :
+                    over == 1 ? "after a job end at all ones" : "after a job end one count past all ones";
+
+      $display("[%0d] job end with STALL_CYCLES from %08h and JOB_CYCLES from %08h", bus.cycle, stall_loaded,
+               job_loaded);
+      start_held(over == 0 ? "after a measuring job" : "after a job end near all ones");
+      present_next();
+      release_held(turn - 1, 1, stall_loaded, job_loaded);
+      finish_held(stall_end, job_end, when);
+      if (stall_end !== stall_wanted) begin
+        fail($sformatf("STALL_CYCLES reads %08h %s, expected %08h", stall_end, when, stall_wanted));
+      end
+      if (job_end !== job_wanted) begin
+        fail($sformatf("JOB_CYCLES reads %08h %s, expected %08h%s", job_end, when, job_wanted,
+                       wrap_note(REG_JOB_CYCLES, job_end)));
+      end
+      $display("[%0d]   STALL_CYCLES %08h and JOB_CYCLES %08h", bus.cycle, stall_end, job_end);
+    end
+
+    // START at the job end, first with low counts, then with both counters reaching all ones at it
+    $display("[%0d] START in the cycle after the job end, with low counts", bus.cycle);
+    meet_start(turn, stall_start[0], job_start[0], stall_low, job_low, "after a START at a job end with low counts");
+    $display("[%0d] START in the cycle after the job end that saturates both counters", bus.cycle);
+    meet_start(turn, COUNTER_FULL - 32'(stall_counts[0]), COUNTER_FULL - 32'(job_counts[0]), stall_end, job_end,
+               "after a START in the cycle of saturation");
+    compare_counts(stall_end, job_end, stall_low, job_low, "after a START in the cycle of saturation");
+  endtask
+
+  initial begin
+    string view;
+`ifdef R2C_SATURATION_NETLIST
+    view = "netlist";
+`else
+    view = "RTL";
+`endif
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("period_ns=%f", period_ns));
+    tests = new(bus, seed);
+    u_lite.agent = tests.lite;
+    u_source.agent = tests.source;
+    u_slave.agent = tests.slave;
+    $display("saturation: %s, seed %0d, core clock %0.3f ns", view, seed, period_ns);
+
+    tests.power_on_reset();
+    tests.build_held_jobs();
+    check_release();
+    measure_waiting_job();
+    saturate_and_hold();
+    saturate_and_reset_core();
+    meet_job_end();
+
+    repeat (20) @(negedge bus.core_clk);
+    $display("saturation: %s finished at cycle %0d", view, bus.cycle);
+    if (failures == 0) $display("saturation: PASS");
+    else $display("saturation: FAIL, %0d checks failed", failures);
+    $finish;
+  end
+
+endmodule
