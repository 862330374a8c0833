--- a/tb/r2c_agents_pkg.sv
+++ b/tb/r2c_agents_pkg.sv
@@ -21,6 +21,7 @@
     // TREADY may be high only from START to the TLAST transfer
     bit              ready_allowed = 0;
     bit              sending = 0;
+    bit              last_taken = 0;
     int unsigned     next_beat = 0;
     int unsigned     accepted = 0;
     longint unsigned stall_total = 0;
@@ -42,6 +43,7 @@
 
     function void begin_job();
       accepted = 0;
+      last_taken = 0;
       first_cycle = 0;
       last_cycle = 0;
       pause_left = 0;
@@ -52,6 +54,7 @@
       stream = beats;
       next_beat = 0;
       sending = 1;
+      last_taken = 0;
     endfunction
 
     function bit finished();
@@ -79,6 +82,7 @@
         if (tlast) begin
           ready_allowed = 0;
           sending = 0;
+          last_taken = 1;
         end
       end
 
@@ -143,10 +147,15 @@
     longint unsigned stall_until = 0;
     int              error_burst = -1;
 
+    // SLVERR also on the burst that ends at this count of the job's write beats, none while 0
+    int unsigned     error_beat_count = 0;
+
     // counts since begin_job
     int unsigned     bursts = 0;
     int unsigned     write_beats = 0;
     int unsigned     responses = 0;
+    int unsigned     paired_beats = 0;
+    int              failed_burst = -1;
     longint unsigned last_response_cycle = 0;
     longint unsigned last_write_cycle = 0;
 
@@ -183,6 +192,8 @@
       bursts = 0;
       write_beats = 0;
       responses = 0;
+      paired_beats = 0;
+      failed_burst = -1;
       last_response_cycle = 0;
     endfunction
 
@@ -230,10 +241,13 @@
         end
         board.write(burst.address + longint'(beat_index) * 32, beat.data, beat.strobe, beat_index == 0);
         beat_index++;
+        paired_beats++;
         if (final_beat) begin
           response_t response;
+          bit failing = int'(burst.serial) == error_burst || (error_beat_count > 0 && paired_beats == error_beat_count);
           response.due = cycle + (response_delay_max > 0 ? random.below(response_delay_max + 1) : 0);
-          response.response = int'(burst.serial) == error_burst ? 2'b10 : 2'b00;
+          response.response = failing ? 2'b10 : 2'b00;
+          if (failing) failed_burst = burst.serial;
           due_responses.push_back(response);
           void'(open_bursts.pop_front());
           beat_index = 0;
--- a/tb/r2c_tests_pkg.sv
+++ b/tb/r2c_tests_pkg.sv
@@ -24,7 +24,6 @@
   localparam logic [11:0] REG_JOB_CYCLES = 12'h094;
   localparam logic [11:0] REG_COLUMN_BYTES = 12'h0c0;
 
-  localparam logic [31:0] ID_VALUE = 32'h5232_4301;
   localparam logic [31:0] STATUS_BUSY = 32'h1;
   localparam logic [31:0] STATUS_DONE = 32'h2;
 
@@ -32,6 +31,13 @@
   localparam int SLVERR = 2;
   localparam int CANCELLED = RESPONSE_CANCELLED;
 
+  // irq follows a change of IRQ_STATUS or IRQ_ENABLE within two lite_clk cycles
+  localparam int IRQ_SETTLE_CYCLES = 4;
+
+  // held jobs: core cycles from the release edge to the aimed write, and the release delays swept
+  localparam int HELD_WRITE_DELAY = 16;
+  localparam int MEET_SPAN = 40;
+
   // what the bench saw of one job
   typedef struct {
     longint unsigned start_accept;
@@ -58,7 +64,41 @@
     longint unsigned     origin = 64'h1234_0000_0000;
     longint unsigned     cycle_limit = 100000;
     bit                  irq_must_be_low = 0;
-    longint unsigned     irq_rise_cycle = 0;
+
+    // interrupt registers as the bench last set them
+    logic [31:0]         irq_status = '0;
+    logic [31:0]         irq_enable = '0;
+    bit                  irq_known = 1;
+    bit                  irq_watch_on = 0;
+
+    // windows in which irq may move, grouped until irq has settled
+    int unsigned         irq_windows = 0;
+    bit                  irq_group = 0;
+    longint unsigned     irq_settle_cycle = 0;
+    longint unsigned     irq_earliest = 0;
+    int unsigned         irq_moves_allowed = 0;
+    int unsigned         irq_moves = 0;
+    longint unsigned     irq_first_move = 0;
+
+    // core reset pin fall, for the cycle by which irq must be low
+    bit                  core_fall_pending = 0;
+    longint unsigned     core_fall_cycle = 0;
+
+    // job end as the interrupt sees it
+    bit                  job_open = 0;
+    bit                  job_window = 0;
+    int unsigned         job_code = 0;
+
+    // IRQ_ENABLE of the next run_job (a rotation over 0 to 3 when negative), bits that the handler leaves set
+    int                  job_irq_enable = -1;
+    int unsigned         jobs_run = 0;
+    logic [31:0]         irq_keep_bits = '0;
+    int unsigned         irq_cases[4][2];
+
+    // held jobs
+    r2c_job              held_job;
+    r2c_stream           held_stream[2];
+    r2c_result           held_result[2];
 
     // register values that the bench wrote since the last core reset
     logic [31:0]         written[int];
@@ -74,19 +114,13 @@
         source = new(source_random);
         slave = new(board, slave_random);
       end
+      foreach (irq_cases[e, c]) irq_cases[e][c] = 0;
     endfunction
 
     task wait_for(int id);
       while (!lite.done_of[id]) @(negedge vif.core_clk);
     endtask
 
-    task lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
-                    output int response);
-      int id = lite.post_write(address, data, strobe);
-      wait_for(id);
-      response = lite.response_of[id];
-    endtask
-
     task lite_read(input logic [11:0] address, output logic [31:0] data, output int response);
       int id = lite.post_read(address);
       wait_for(id);
@@ -94,6 +128,130 @@
       response = lite.response_of[id];
     endtask
 
+    // interrupt
+
+    function void irq_open();
+      if (!irq_group) begin
+        irq_group = 1;
+        irq_moves = 0;
+        irq_moves_allowed = 0;
+        irq_earliest = '1;
+      end
+      irq_windows++;
+    endfunction
+
+    // End a window: irq may move at most the given number of times, not before the earliest cycle, and must
+    // show the modelled level from the settle cycle on
+    function void irq_close(longint unsigned earliest, longint unsigned settle, int unsigned moves);
+      if (irq_windows > 0) irq_windows--;
+      irq_moves_allowed += moves;
+      if (earliest < irq_earliest) irq_earliest = earliest;
+      if (settle > irq_settle_cycle) irq_settle_cycle = settle;
+    endfunction
+
+    // Take the job end into the model once STATUS has shown it
+    function void note_job_end(longint unsigned seen);
+      longint unsigned earliest = slave.last_response_cycle > source.last_cycle ? slave.last_response_cycle
+                                                                                 : source.last_cycle;
+      if (!job_window) irq_open();
+      irq_close(earliest, seen + IRQ_SETTLE_CYCLES, 1);
+      irq_status = irq_status_at_end(irq_status, job_code);
+      job_open = 0;
+      job_window = 0;
+    endfunction
+
+    // Drop the job from the interrupt's view when a core reset aborts it
+    function void forget_job();
+      if (job_window) irq_close(0, vif.cycle, 1);
+      job_open = 0;
+      job_window = 0;
+    endfunction
+
+    // Check irq against IRQ_STATUS and IRQ_ENABLE in every core cycle, outside the windows in which it may move
+    task watch_irq();
+      logic last = vif.irq;
+      bit wrong = 0;
+      int unsigned lite_low = 0;
+      bit lite_released = 0;
+      int unsigned lite_edges = 0;
+      while (irq_watch_on) begin
+        @(negedge vif.core_clk);
+        if (vif.irq !== last) begin
+          if (irq_group) begin
+            irq_moves++;
+            if (irq_moves == 1) irq_first_move = vif.cycle;
+          end
+          last = vif.irq;
+        end
+
+        // a job can end once its TLAST beat is in and no write is open, or at START with code 7
+        if (job_open && !job_window && (job_code == ERROR_CONFIG || (source.last_taken && slave.idle()))) begin
+          job_window = 1;
+          irq_open();
+        end
+
+        if (irq_group && irq_windows == 0 && vif.cycle >= irq_settle_cycle) begin
+          irq_group = 0;
+          if (irq_moves > irq_moves_allowed) begin
+            fail($sformatf("irq moved %0d times where %0d changes were due (last window settled at cycle %0d)",
+                           irq_moves, irq_moves_allowed, irq_settle_cycle));
+          end
+          if (irq_moves > 0 && irq_first_move < irq_earliest) begin
+            fail($sformatf("irq moved at cycle %0d, before its cause at cycle %0d", irq_first_move, irq_earliest));
+          end
+        end
+
+        // The core reset clears the interrupt level at the third core edge after the pin falls, and the lite
+        // register passes that on at the next lite edge
+        if (core_fall_pending && vif.cycle >= core_fall_cycle + 4 && vif.lite_clk === 1'b1) begin
+          core_fall_pending = 0;
+          if (vif.irq !== 1'b0) begin
+            fail($sformatf("irq high at cycle %0d, a lite edge after the core reset of cycle %0d took effect",
+                           vif.cycle, core_fall_cycle));
+          end
+        end
+
+        // The lite reset holds irq low up to the fourth lite edge after the pin rises, and the fifth loads it
+        if (!vif.lite_rst_n) begin
+          lite_low++;
+          lite_released = 0;
+        end else begin
+          if (lite_low >= 12) begin
+            lite_released = 1;
+            lite_edges = 0;
+          end
+          lite_low = 0;
+        end
+        if (lite_released && vif.lite_clk === 1'b1) begin
+          lite_edges++;
+          if (lite_edges == 5) begin
+            lite_released = 0;
+            if (irq_known && !job_open && irq_windows == 0 && vif.irq !== irq_level(irq_status, irq_enable)) begin
+              fail($sformatf("irq is %b at cycle %0d, the fifth lite edge after the lite reset, expected %b", vif.irq,
+                             vif.cycle, irq_level(irq_status, irq_enable)));
+            end
+          end
+        end
+        if ((lite_low > 6 || (lite_released && lite_edges <= 4)) && vif.irq !== 1'b0) begin
+          if (!wrong) fail($sformatf("irq high at cycle %0d in the lite reset", vif.cycle));
+          wrong = 1;
+        end else if (!irq_group && irq_known && vif.lite_rst_n && vif.cycle >= irq_settle_cycle) begin
+          logic wanted = irq_level(irq_status, irq_enable);
+          if (vif.irq !== wanted) begin
+            if (!wrong) begin
+              fail($sformatf("irq is %b at cycle %0d, expected %b from IRQ_STATUS %0h and IRQ_ENABLE %0h", vif.irq,
+                             vif.cycle, wanted, irq_status, irq_enable));
+            end
+            wrong = 1;
+          end else begin
+            wrong = 0;
+          end
+        end else begin
+          wrong = 0;
+        end
+      end
+    endtask
+
     // resets
 
     task lite_edge();
@@ -116,29 +274,55 @@
       vif.core_rst_n = 0;
       board.abort();
       written.delete();
+      core_reset_irq();
       repeat (cycles) @(negedge vif.core_clk);
       vif.core_rst_n = 1;
     endtask
 
+    // The core reset takes effect within three cycles and clears IRQ_STATUS and IRQ_ENABLE
+    function void core_reset_irq();
+      forget_job();
+      core_fall_pending = 1;
+      core_fall_cycle = vif.cycle;
+      irq_open();
+      irq_status = '0;
+      irq_enable = '0;
+      irq_close(0, vif.cycle + 3 + IRQ_SETTLE_CYCLES, 1);
+    endfunction
+
+    // irq drops in a lite reset and comes back within two lite cycles of the release
+    function void lite_reset_irq_begin();
+      irq_open();
+    endfunction
+
+    function void lite_reset_irq_end();
+      irq_close(0, vif.cycle + 8 + IRQ_SETTLE_CYCLES, 2);
+    endfunction
+
     // Assert lite_rst_n for its minimum of 8 lite cycles; returns at the release
     task pulse_lite_reset(int unsigned lite_cycles = 8);
       lite_edge();
+      lite_reset_irq_begin();
       vif.lite_rst_n = 0;
       repeat (2 * lite_cycles) @(negedge vif.core_clk);
       vif.lite_rst_n = 1;
+      lite_reset_irq_end();
     endtask
 
     // Both resets from one edge, each at its own minimum length
     task pulse_both_resets();
       lite_edge();
+      lite_reset_irq_begin();
       vif.core_rst_n = 0;
       vif.lite_rst_n = 0;
       board.abort();
       written.delete();
+      core_reset_irq();
       repeat (8) @(negedge vif.core_clk);
       vif.core_rst_n = 1;
       repeat (8) @(negedge vif.core_clk);
       vif.lite_rst_n = 1;
+      lite_reset_irq_end();
     endtask
 
     // register access
@@ -146,11 +330,25 @@
     task reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf,
                    int wanted = OKAY);
       int response;
+      int id;
+      bit to_status = address[11:2] == REG_IRQ_STATUS[11:2];
+      bit to_enable = address[11:2] == REG_IRQ_ENABLE[11:2];
       written.delete(address);
-      lite_write(address, data, strobe, response);
+      if (to_status || to_enable) irq_open();
+      id = lite.post_write(address, data, strobe);
+      wait_for(id);
+      response = lite.response_of[id];
       if (response != wanted) begin
         fail($sformatf("write of %08h to %03h answered %0d, expected %0d", data, address, response, wanted));
       end
+
+      // update the interrupt model
+      if (to_status || to_enable) begin
+        if (response == OKAY && to_status) irq_status = irq_status_write(irq_status, data, strobe);
+        if (response == OKAY && to_enable) irq_enable = irq_enable_write(irq_enable, data, strobe);
+        if (response == CANCELLED) irq_known = 0;
+        irq_close(lite.accept_cycle_of[id], lite.response_cycle_of[id] + IRQ_SETTLE_CYCLES, 1);
+      end
     endtask
 
     task reg_read(logic [11:0] address, output logic [31:0] data, input int wanted = OKAY);
@@ -165,6 +363,29 @@
       if (data !== value) fail($sformatf("%s (%03h) reads %08h, expected %08h", what, address, data, value));
     endtask
 
+    // Read the ID, which must not be release 1.1's
+    task check_id(string when);
+      logic [31:0] data;
+      reg_read(REG_ID, data);
+      if (data === ID_RELEASE_1_1) begin
+        fail($sformatf("ID reads %08h %s, the value of release 1.1, expected %08h", data, when, ID_VALUE));
+      end else if (data !== ID_VALUE) begin
+        fail($sformatf("ID reads %08h %s, expected %08h", data, when, ID_VALUE));
+      end
+    endtask
+
+    // Take IRQ_STATUS and IRQ_ENABLE from the block where the bench lost track of them
+    task irq_sync();
+      logic [31:0] value;
+      reg_read(REG_IRQ_STATUS, value);
+      if ((value & ~IRQ_BITS) != 0) fail($sformatf("IRQ_STATUS reads %08h, with bits above 1", value));
+      irq_status = value;
+      reg_read(REG_IRQ_ENABLE, value);
+      if ((value & ~IRQ_BITS) != 0) fail($sformatf("IRQ_ENABLE reads %08h, with bits above 1", value));
+      irq_enable = value;
+      irq_known = 1;
+    endtask
+
     task set_reg(logic [11:0] address, logic [31:0] value);
       if (!written.exists(address) || written[address] !== value) reg_write(address, value);
       written[address] = value;
@@ -196,6 +417,8 @@
     task start_job(ref job_trace_t trace);
       int id;
       source.ready_allowed = 1;
+      job_open = 1;
+      job_window = 0;
       id = lite.post_write(REG_CONTROL, 32'h1);
       wait_for(id);
       if (lite.response_of[id] != OKAY) fail($sformatf("START answered %0d", lite.response_of[id]));
@@ -221,6 +444,7 @@
         if (!status[0]) begin
           if (status[1] !== 1'b1) fail($sformatf("STATUS %08h after BUSY fell has no DONE", status));
           trace.done_seen = lite.response_cycle_of[id];
+          note_job_end(trace.done_seen);
           break;
         end
         if (status[1] !== 1'b0) fail($sformatf("STATUS %08h is BUSY and DONE together", status));
@@ -268,14 +492,37 @@
       end
     endtask
 
+    // Act as the interrupt handler: read IRQ_STATUS, then STATUS for the code, then write back the value read
+    task irq_handler(int unsigned code);
+      logic [31:0] pending;
+      reg_read(REG_IRQ_STATUS, pending);
+      if (irq_known && pending !== irq_status) begin
+        fail($sformatf("IRQ_STATUS reads %08h after a job with code %0d, expected %08h", pending, code, irq_status));
+      end
+      if (irq_known && vif.irq !== irq_level(irq_status, irq_enable)) begin
+        fail($sformatf("irq is %b after a job with code %0d, IRQ_STATUS %0h and IRQ_ENABLE %0h", vif.irq, code,
+                       irq_status, irq_enable));
+      end
+      if (irq_enable < 4) irq_cases[irq_enable][code != 0]++;
+      reg_expect(REG_STATUS, status_value(code), "STATUS");
+      reg_write(REG_IRQ_STATUS, pending & ~irq_keep_bits);
+      if (irq_keep_bits == 0) reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after the handler's write");
+    endtask
+
+    // Wait out the settling time, then hold irq to a level
+    task expect_irq(logic wanted, string when);
+      repeat (IRQ_SETTLE_CYCLES) @(negedge vif.core_clk);
+      if (vif.irq !== wanted) fail($sformatf("irq is %b %s, expected %b", vif.irq, when, wanted));
+    endtask
+
     // Check STATUS, counters and rows once a job has ended
     task check_job(r2c_job job, r2c_result result, int unsigned code, check_mode_e mode,
-                   job_trace_t trace, input bit irq_enabled = 0);
+                   job_trace_t trace, input bit check_irq = 0);
       logic [31:0] value;
       longint unsigned low;
       longint unsigned high;
 
-      reg_expect(REG_STATUS, status_value(code), "STATUS");
+      irq_handler(code);
       if (mode == CHECK_LOOSE) begin
         reg_read(REG_RECORDS, value);
         if (value > result.records) fail($sformatf("RECORDS reads %0d of %0d records", value, result.records));
@@ -334,30 +581,21 @@
         check_column_total(c, value, result, mode);
       end
 
-      // IRQ_STATUS is set by every job end, then cleared for the next one
-      reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS");
-      if (irq_enabled) begin
-        if (vif.irq !== 1'b1) fail("irq low after the job ended with IRQ_ENABLE set");
-        if (irq_rise_cycle < slave.last_response_cycle || irq_rise_cycle < source.last_cycle) begin
-          fail($sformatf("irq rose at cycle %0d, before the job's last beat (%0d) or write response (%0d)",
-                         irq_rise_cycle, source.last_cycle, slave.last_response_cycle));
-        end
-      end
-      reg_write(REG_IRQ_STATUS, 32'h1);
-      if (irq_enabled) begin
-        repeat (8) @(negedge vif.core_clk);
-        if (vif.irq !== 1'b0) fail("irq high after IRQ_STATUS was cleared");
+      if (check_irq && irq_known && irq_level(irq_status, irq_enable) !== vif.irq) begin
+        fail($sformatf("irq is %b after the handler, with IRQ_STATUS %0h and IRQ_ENABLE %0h", vif.irq, irq_status,
+                       irq_enable));
       end
 
       if (!slave.idle()) fail("write bursts or responses still open after DONE");
       if (!source.finished() && !trace.config_ended_early) fail("beats left over after DONE");
       board.finish();
       source.ready_allowed = 0;
+      job_code = 0;
     endtask
 
     // Run one job from settings and stream to the final checks
     task run_job(r2c_job job, r2c_stream stream, input string name, input bit early = 0,
-                 input bit watch = 0, input int error_burst = -1);
+                 input bit watch = 0, input int error_burst = -1, input bit error_last = 0);
       r2c_result result = r2c_model::run(job, stream);
       int unsigned code = result.error_code;
       check_mode_e mode;
@@ -367,6 +605,10 @@
       if (error_burst >= 0) begin
         code = ERROR_WRITE_RESPONSE;
         mode = CHECK_LOOSE;
+      end else if (error_last) begin
+        // Check the rows exactly, because every row is out before the last response returns
+        code = ERROR_WRITE_RESPONSE;
+        mode = CHECK_EXACT;
       end else begin
         case (code)
           ERROR_NONE: mode = CHECK_EXACT;
@@ -380,8 +622,11 @@
       trace.stall_exact = !early;
       trace.config_ended_early = 0;
       slave.error_burst = error_burst;
+      slave.error_beat_count = error_last ? result.write_beats : 0;
       program_job(job);
-      set_reg(REG_IRQ_ENABLE, 32'h1);
+      set_reg(REG_IRQ_ENABLE, job_irq_enable >= 0 ? job_irq_enable : (jobs_run + jobs_run / 4) % 4);
+      jobs_run++;
+      job_code = code;
       board.begin_job(job, result, mode);
       slave.begin_job();
       source.begin_job();
@@ -398,6 +643,7 @@
         if (!lite.data_of[id][0]) begin
           trace.config_ended_early = 1;
           trace.done_seen = lite.response_cycle_of[id];
+          note_job_end(trace.done_seen);
           $display("[%0d]   the configuration error ended the job at START", vif.cycle);
           if (early) fail("the job ended without taking the beats that were waiting");
         end
@@ -409,6 +655,7 @@
       end
       check_job(job, result, code, mode, trace, 1);
       slave.error_burst = -1;
+      slave.error_beat_count = 0;
       $display("[%0d]   job %s checked (%0d bursts, stream stalled %0d cycles)", vif.cycle, name, slave.bursts,
                source.stall_total - trace.stall_at_start);
     endtask
@@ -914,8 +1161,43 @@
       stream = new;
       add_uniform(stream, 30, 4, 60, 300, random);
       stream.pack();
+      irq_keep_bits = IRQ_ERROR;
       run_job(job, stream, "SLVERR on a write response", 0, 0, 6);
-      clean_job("after code 6");
+      irq_keep_bits = '0;
+
+      // IRQ_STATUS bit 1 left set through a job without error, holding irq up with IRQ_ENABLE bit 1 alone
+      job_irq_enable = 2;
+      clean_job("after code 6, IRQ_STATUS bit 1 still set");
+      job_irq_enable = -1;
+
+      // code 6 from SLVERR on the last burst, answered at once, with IRQ_ENABLE 2
+      set_traffic(GAP_NONE, 0, 100, 0);
+      job_irq_enable = 2;
+      irq_keep_bits = IRQ_BITS;
+      for (int k = 0; k < 2; k++) begin
+        string name = k == 0 ? "SLVERR on the last burst" : "SLVERR on the only burst";
+        job = new_job(k == 0 ? 5 : 7);
+        stream = new;
+        if (k == 0) begin
+          add_uniform(stream, 20, 5, 40, 200, random);
+        end else begin
+          // one header-only record writes a single offsets row, so its burst is the first and the last
+          stream.add_record(repeated(0, 7), random);
+        end
+        stream.pack();
+        run_job(job, stream, name, .error_last(1));
+        $display("[%0d]   SLVERR given on burst %0d of %0d", vif.cycle, slave.failed_burst, slave.bursts);
+        if (slave.failed_burst < 0 || slave.failed_burst != int'(slave.bursts) - 1) begin
+          fail($sformatf("%s: SLVERR went to burst %0d of %0d", name, slave.failed_burst, slave.bursts));
+        end
+        reg_expect(REG_IRQ_STATUS, IRQ_BITS, {"IRQ_STATUS after ", name});
+        if (vif.irq !== 1'b1) fail($sformatf("irq low after %s with IRQ_ENABLE 2", name));
+        reg_write(REG_IRQ_STATUS, IRQ_BITS);
+        expect_irq(1'b0, {"after ", name, " once IRQ_STATUS was cleared"});
+      end
+      irq_keep_bits = '0;
+      job_irq_enable = -1;
+      set_traffic(GAP_RANDOM, 10, 90, 2);
 
       // code 7 from START with FIELDS 0 and 9
       job = new_job(0);
@@ -930,6 +1212,245 @@
       stream.pack();
       run_job(job, stream, "FIELDS 9");
       clean_job("after code 7 with FIELDS 9");
+
+      // every IRQ_ENABLE value met jobs with and without an error
+      for (int e = 0; e < 4; e++) begin
+        $display("[%0d] IRQ_ENABLE %0d: %0d jobs without error, %0d with", vif.cycle, e, irq_cases[e][0],
+                 irq_cases[e][1]);
+        if (irq_cases[e][0] == 0 || irq_cases[e][1] == 0) fail($sformatf("IRQ_ENABLE %0d missed a kind of job", e));
+      end
+    endtask
+
+    // held jobs
+
+    // One record in one beat, clean or ended with code 5 by a TLAST inside the next header
+    function void build_held_jobs();
+      held_job = new_job(1);
+      for (int e = 0; e < 2; e++) begin
+        held_stream[e] = new;
+        held_stream[e].add_record(lengths(16), random);
+        if (e == 1) begin
+          held_stream[e].add_u16(40);
+          held_stream[e].bytes.push_back(8'd1);
+        end
+        held_stream[e].pack();
+        held_result[e] = r2c_model::run(held_job, held_stream[e]);
+      end
+      if (held_result[0].error_code != ERROR_NONE || held_result[1].error_code != ERROR_LAST) begin
+        fail($sformatf("held jobs give codes %0d and %0d, expected 0 and 5", held_result[0].error_code,
+                       held_result[1].error_code));
+      end
+    endfunction
+
+    // Start a held job and return once its first burst waits at the slave, which holds every ready and
+    // BVALID low until released
+    task start_held_job(bit with_error, ref job_trace_t trace);
+      longint unsigned deadline;
+      set_traffic(GAP_NONE, 0, 100, 0);
+      slave.stall_until = '1;
+      program_job(held_job);
+      board.begin_job(held_job, held_result[with_error], with_error ? CHECK_PREFIX : CHECK_EXACT);
+      slave.begin_job();
+      source.begin_job();
+      trace.stall_exact = 1;
+      trace.config_ended_early = 0;
+      job_code = held_result[with_error].error_code;
+      start_job(trace);
+      source.load(held_stream[with_error]);
+      deadline = vif.cycle + 2000;
+      while (!source.last_taken && vif.cycle < deadline) @(negedge vif.core_clk);
+
+      // let the rows reach egress, so that every held job waits in the same state
+      repeat (60) @(negedge vif.core_clk);
+      if (!slave.held_aw) fail("no burst waiting at the held slave");
+    endtask
+
+    // Release the held slave a number of core cycles after the next lite edge, and return at that edge
+    task release_held_job(int unsigned delay, output longint unsigned base);
+      lite_edge();
+      base = vif.cycle;
+      slave.stall_until = base + delay;
+    endtask
+
+    task finish_held_job(bit with_error, ref job_trace_t trace);
+      if (job_open) wait_done(trace, 4000);
+      irq_handler(held_result[with_error].error_code);
+      if (!slave.idle()) fail("write bursts or responses still open after a held job");
+      board.finish();
+      source.ready_allowed = 0;
+      job_code = 0;
+      set_traffic(GAP_NONE, 0, 100, 0);
+    endtask
+
+    // Held job whose slave is released `delay` cycles after a lite edge, with one write offered a fixed
+    // time after that edge. The job end moves by one core cycle per step of the delay.
+    task held_write(bit with_error, int unsigned delay, logic [11:0] address, logic [31:0] data,
+                    output int response, ref job_trace_t trace);
+      longint unsigned base;
+      int id;
+      start_held_job(with_error, trace);
+      release_held_job(delay, base);
+      repeat (HELD_WRITE_DELAY) @(negedge vif.core_clk);
+      irq_open();
+      id = lite.post_write(address, data);
+      wait_for(id);
+      response = lite.response_of[id];
+      irq_close(lite.accept_cycle_of[id], lite.response_cycle_of[id] + IRQ_SETTLE_CYCLES, 1);
+      if (job_open) wait_done(trace, 4000);
+    endtask
+
+    // Leave IRQ_STATUS at a value, with an error job for bit 1
+    task preset_irq_status(logic [31:0] value);
+      job_trace_t trace;
+      longint unsigned base;
+      if ((value & ~irq_status & IRQ_ERROR) != 0) begin
+        start_held_job(1, trace);
+        release_held_job(0, base);
+        irq_keep_bits = IRQ_BITS;
+        finish_held_job(1, trace);
+        irq_keep_bits = '0;
+      end
+      if ((irq_status & ~value) != 0) reg_write(REG_IRQ_STATUS, irq_status & ~value);
+      if (irq_status !== value) fail($sformatf("IRQ_STATUS could not be preset to %0h", value));
+    endtask
+
+    // A write to FIELDS is answered SLVERR in every BUSY cycle, the job end's included, and OKAY after it. The
+    // release delay at which its answer turns therefore makes any write offered at the same point land in the
+    // job end cycle, one step less one cycle after it, and one step more one cycle before it.
+    task run_meeting();
+      job_trace_t trace;
+      int response;
+      int turn = -1;
+      bit busy[MEET_SPAN];
+      string cases[5] = '{"bit 0 on a clean job", "bit 1 on an error job", "bit 1, already set, on a clean job",
+                          "both bits on an error job", "IRQ_ENABLE on an error job"};
+
+      $display("[%0d] FIELDS write swept over the end of a held job", vif.cycle);
+      reg_write(REG_IRQ_ENABLE, IRQ_BITS);
+      for (int k = 0; k < MEET_SPAN; k++) begin
+        held_write(0, k, REG_FIELDS, held_job.fields, response, trace);
+        if (response != OKAY && response != SLVERR) fail($sformatf("FIELDS write answered %0d", response));
+        busy[k] = response == SLVERR;
+        if (busy[k] && turn < 0) turn = k;
+        finish_held_job(0, trace);
+      end
+      foreach (busy[k]) begin
+        if (busy[k] != (turn >= 0 && k >= turn)) begin
+          fail($sformatf("FIELDS answers over the sweep do not turn once (release delay %0d)", k));
+          return;
+        end
+      end
+      if (turn < 2 || turn > MEET_SPAN - 2) begin
+        fail($sformatf("the job end is not inside the sweep (FIELDS turns at %0d)", turn));
+        return;
+      end
+      $display("[%0d]   FIELDS turns to SLVERR at a release delay of %0d cycles", vif.cycle, turn);
+
+      // each case with its write one cycle after, in, and one cycle before the job end cycle
+      foreach (cases[c]) begin
+        for (int after = 1; after >= -1; after--) begin
+          bit with_error = c != 0 && c != 2;
+          logic [11:0] address = c == 4 ? REG_IRQ_ENABLE : REG_IRQ_STATUS;
+          logic [31:0] data = c == 0 ? IRQ_DONE : c == 1 || c == 2 ? IRQ_ERROR : IRQ_BITS;
+          int unsigned code = with_error ? ERROR_LAST : ERROR_NONE;
+          logic [31:0] earlier;
+          logic [31:0] wanted;
+          logic [31:0] wanted_enable;
+          logic [31:0] value;
+
+          preset_irq_status(c == 2 ? IRQ_ERROR : '0);
+          set_reg(REG_IRQ_ENABLE, c == 4 ? 32'h0 : IRQ_BITS);
+          earlier = irq_status;
+          wanted_enable = irq_enable;
+          if (c == 4) begin
+            wanted = irq_status_at_end(earlier, code);
+            wanted_enable = data;
+          end else if (after > 0) begin
+            wanted = irq_status_write(irq_status_at_end(earlier, code), data, 4'hf);
+          end else if (after == 0) begin
+            wanted = irq_status_at_end(earlier, code, data);
+          end else begin
+            wanted = irq_status_at_end(irq_status_write(earlier, data, 4'hf), code);
+          end
+
+          irq_known = 0;
+          held_write(with_error, turn - after, address, data, response, trace);
+          written.delete(REG_IRQ_ENABLE);
+          if (response != OKAY) fail($sformatf("write of %0h to %03h answered %0d", data, address, response));
+          reg_read(REG_IRQ_STATUS, value);
+          $display("[%0d]   %s, write %0d cycle(s) after the job end: IRQ_STATUS %0h", vif.cycle, cases[c],
+                   after, value);
+          if (value !== wanted) begin
+            fail($sformatf("%s: IRQ_STATUS reads %0h with the write %0d cycle(s) after the job end, expected %0h",
+                           cases[c], value, after, wanted));
+          end
+          reg_expect(REG_IRQ_ENABLE, wanted_enable, "IRQ_ENABLE after a write at the job end");
+          irq_status = wanted;
+          irq_enable = wanted_enable;
+          irq_known = 1;
+          if (vif.irq !== irq_level(irq_status, irq_enable)) begin
+            fail($sformatf("irq is %b after a write at the job end (%s)", vif.irq, cases[c]));
+          end
+          finish_held_job(with_error, trace);
+        end
+      end
+
+      // the FIELDS answer turns at the same delay at the end
+      set_reg(REG_IRQ_ENABLE, IRQ_BITS);
+      for (int k = turn - 1; k <= turn; k++) begin
+        held_write(0, k, REG_FIELDS, held_job.fields, response, trace);
+        if (response != (k < turn ? OKAY : SLVERR)) begin
+          fail($sformatf("FIELDS write at a release delay of %0d answered %0d on the second sweep", k, response));
+        end
+        finish_held_job(0, trace);
+      end
+    endtask
+
+    // IRQ_STATUS bits cleared one at a time, under every IRQ_ENABLE
+    task run_irq_bits();
+      job_trace_t trace;
+      longint unsigned base;
+
+      $display("[%0d] IRQ_STATUS bits and IRQ_ENABLE", vif.cycle);
+      for (int first = 0; first < 2; first++) begin
+        logic [31:0] cleared = first == 0 ? IRQ_DONE : IRQ_ERROR;
+        logic [31:0] left = IRQ_BITS & ~cleared;
+
+        // both bits set, the handler's write of 0 clearing nothing
+        reg_write(REG_IRQ_ENABLE, 32'h0);
+        start_held_job(1, trace);
+        release_held_job(0, base);
+        irq_keep_bits = IRQ_BITS;
+        finish_held_job(1, trace);
+        irq_keep_bits = '0;
+        reg_expect(REG_IRQ_STATUS, IRQ_BITS, "IRQ_STATUS after a write of 0");
+
+        // writes that clear nothing
+        reg_write(REG_IRQ_STATUS, IRQ_BITS, 4'he);
+        reg_write(REG_IRQ_STATUS, 32'hffff_fffc);
+        reg_expect(REG_IRQ_STATUS, IRQ_BITS, "IRQ_STATUS after writes that must not clear it");
+
+        for (int e = 0; e < 4; e++) begin
+          reg_write(REG_IRQ_ENABLE, e);
+          expect_irq(e != 0, $sformatf("with IRQ_STATUS 3 and IRQ_ENABLE %0d", e));
+        end
+
+        // one bit cleared alone
+        reg_write(REG_IRQ_STATUS, cleared);
+        expect_irq(1'b1, $sformatf("with IRQ_STATUS bit %0d cleared alone", first));
+        reg_expect(REG_IRQ_STATUS, left, "IRQ_STATUS after one bit was cleared");
+        for (int e = 0; e < 4; e++) begin
+          reg_write(REG_IRQ_ENABLE, e);
+          expect_irq((e & left) != 0, $sformatf("with IRQ_STATUS %0d and IRQ_ENABLE %0d", left, e));
+        end
+        reg_write(REG_IRQ_STATUS, 32'h0);
+        reg_write(REG_IRQ_STATUS, left, 4'he);
+        reg_expect(REG_IRQ_STATUS, left, "IRQ_STATUS after writes that must not clear it");
+        reg_write(REG_IRQ_STATUS, left);
+        expect_irq(1'b0, "with IRQ_STATUS cleared");
+        reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after both bits were cleared");
+      end
+      reg_write(REG_IRQ_ENABLE, 32'h0);
     endtask
 
     // registers
@@ -948,7 +1469,7 @@
 
       // register table
       rw.push_back('{REG_FIELDS, 32'h0000_000f, "FIELDS"});
-      rw.push_back('{REG_IRQ_ENABLE, 32'h0000_0001, "IRQ_ENABLE"});
+      rw.push_back('{REG_IRQ_ENABLE, IRQ_BITS, "IRQ_ENABLE"});
       rw.push_back('{REG_OFFSET_BASE_LO, 32'hffff_ffe0, "OFFSET_BASE_LO"});
       rw.push_back('{REG_OFFSET_BASE_HI, 32'h0000_ffff, "OFFSET_BASE_HI"});
       for (int c = 0; c < COLUMNS; c++) begin
@@ -961,7 +1482,7 @@
 
       // reset values, address bits 1:0 ignored
       $display("[%0d] reset values", vif.cycle);
-      reg_expect(REG_ID, ID_VALUE, "ID");
+      check_id("at reset");
       reg_expect(REG_ID | 12'h3, ID_VALUE, "ID at a misaligned address");
       reg_expect(REG_CONTROL, 32'h0, "CONTROL");
       reg_expect(REG_STATUS, 32'h0, "STATUS");
@@ -988,7 +1509,7 @@
       // read-only registers take writes with OKAY and keep their value
       $display("[%0d] read-only and unmapped addresses", vif.cycle);
       foreach (read_only[i]) reg_write(read_only[i], 32'hffff_ffff);
-      reg_expect(REG_ID, ID_VALUE, "ID after a write");
+      check_id("after a write");
       foreach (read_only[i]) if (read_only[i] != REG_ID) reg_expect(read_only[i], 32'h0, "counter after a write");
 
       // unmapped addresses answer SLVERR, reading 0 and changing nothing
@@ -1163,13 +1684,17 @@
       source.load(stream);
       wait_done(trace, 40000);
       check_job(job, result, 0, CHECK_EXACT, trace);
+
+      build_held_jobs();
+      run_irq_bits();
+      run_meeting();
     endtask
 
     // resets
 
     // Read every core register and compare it with its reset value
     task check_reset_values(string when, bit skip_irq_enable = 0);
-      reg_expect(REG_ID, ID_VALUE, {"ID ", when});
+      check_id(when);
       reg_expect(REG_STATUS, 32'h0, {"STATUS ", when});
       reg_expect(REG_FIELDS, 32'h8, {"FIELDS ", when});
       if (!skip_irq_enable) reg_expect(REG_IRQ_ENABLE, 32'h0, {"IRQ_ENABLE ", when});
@@ -1208,8 +1733,11 @@
       longint unsigned begin_cycle;
       lite_edge();
       begin_cycle = vif.cycle;
+      irq_open();
       id = lite.post_write(REG_IRQ_ENABLE, 32'h0);
       wait_for(id);
+      if (lite.response_of[id] == OKAY) irq_enable = '0;
+      irq_close(lite.accept_cycle_of[id], lite.response_cycle_of[id] + IRQ_SETTLE_CYCLES, 1);
       cycles = int'(lite.response_cycle_of[id] - begin_cycle);
       $display("[%0d] one register write takes %0d core cycles", vif.cycle, cycles);
     endtask
@@ -1260,6 +1788,62 @@
       hammer_running = 0;
     endtask
 
+    // Core reset swept over the end of a held job with an error and both interrupt bits enabled
+    task core_reset_at_job_end();
+      job_trace_t trace;
+      longint unsigned base;
+      int unsigned ended = 0;
+      int unsigned aborted = 0;
+      string when;
+
+      $display("[%0d] core reset swept over the end of a job", vif.cycle);
+      build_held_jobs();
+      for (int unsigned delay = 0; delay < 14; delay++) begin
+        set_reg(REG_IRQ_ENABLE, IRQ_BITS);
+        start_held_job(1, trace);
+        release_held_job(0, base);
+        repeat (delay) @(negedge vif.core_clk);
+        if (vif.irq === 1'b1) ended++;
+        if (slave.responses < slave.bursts || slave.held_aw) aborted++;
+        pulse_core_reset();
+        source.ready_allowed = 0;
+        job_code = 0;
+        repeat (4) @(negedge vif.core_clk);
+        when = $sformatf("after a core reset %0d cycles into the job end", delay);
+        reg_expect(REG_IRQ_STATUS, 32'h0, {"IRQ_STATUS ", when});
+        reg_expect(REG_IRQ_ENABLE, 32'h0, {"IRQ_ENABLE ", when});
+        reg_expect(REG_STATUS, 32'h0, {"STATUS ", when});
+        if (vif.irq !== 1'b0) fail({"irq high ", when});
+      end
+      $display("[%0d]   %0d resets after irq rose, %0d before the last write response", vif.cycle, ended, aborted);
+      if (ended == 0 || aborted == 0) fail("the core reset sweep did not reach both sides of the job end");
+      check_reset_values("after a core reset at the end of a job");
+    endtask
+
+    // Lite reset swept over the end of a held job with an error and both interrupt bits enabled
+    task lite_reset_at_job_end();
+      job_trace_t trace;
+      longint unsigned base;
+      longint unsigned fall;
+      int unsigned overlaps = 0;
+
+      $display("[%0d] lite reset swept over the end of a job", vif.cycle);
+      build_held_jobs();
+      for (int unsigned delay = 0; delay < 24; delay += 2) begin
+        set_reg(REG_IRQ_ENABLE, IRQ_BITS);
+        start_held_job(1, trace);
+        release_held_job(8, base);
+        repeat (delay) @(negedge vif.core_clk);
+        fall = vif.cycle;
+        pulse_lite_reset();
+        if (slave.last_response_cycle >= fall) overlaps++;
+        finish_held_job(1, trace);
+      end
+      $display("[%0d]   %0d of 12 lite resets began before the last write response", vif.cycle, overlaps);
+      if (overlaps == 0 || overlaps == 12) fail("the lite reset sweep did not reach both sides of the job end");
+      reg_write(REG_IRQ_ENABLE, 32'h0);
+    endtask
+
     task run_reset_core();
       r2c_job job;
       r2c_stream stream;
@@ -1290,6 +1874,7 @@
       hammer_on = 1;
       hammer_rise = 0;
       hammer_enable_after_rise = 0;
+      irq_known = 0;
       fork
         hammer();
       join_none
@@ -1304,6 +1889,7 @@
       check_reset_values("after a core reset in mid-burst", 1);
       reg_expect(REG_IRQ_ENABLE, hammer_enable_after_rise ? 32'h1 : 32'h0, "IRQ_ENABLE after the core reset");
       reg_write(REG_IRQ_ENABLE, 32'h0);
+      irq_sync();
       if (vif.tready !== 1'b0) fail("TREADY high after the core reset");
       set_traffic(GAP_NONE, 0, 100, 0);
       job = new_job(8);
@@ -1327,6 +1913,7 @@
         reg_expect(REG_STATUS, 32'h0, "STATUS after a START caught by a core reset");
         if (vif.tready !== 1'b0) fail("TREADY high after a START caught by a core reset");
       end
+      core_reset_at_job_end();
 
       // sweep the reset's start over the cycles of one access
       measure_access(access_cycles);
@@ -1530,6 +2117,8 @@
         end
       end
 
+      lite_reset_at_job_end();
+
       // both resets together, swept over a write
       $display("[%0d] both resets swept over a register write", vif.cycle);
       for (int unsigned k = 0; k <= access_cycles + 4; k += 2) begin
@@ -1572,6 +2161,10 @@
         default: cycle_limit = 100000;
       endcase
       power_on_reset();
+      irq_watch_on = 1;
+      fork
+        watch_irq();
+      join_none
       case (test)
         "workload": run_workload();
         "idle": run_idle();
@@ -1588,6 +2181,7 @@
         default: fail($sformatf("unknown test %s", test));
       endcase
       repeat (20) @(negedge vif.core_clk);
+      irq_watch_on = 0;
     endtask
   endclass
 
--- a/tb/saponite_r2c_tb.sv
+++ b/tb/saponite_r2c_tb.sv
@@ -179,9 +179,7 @@
 
   always @(posedge bus.core_clk) bus.cycle <= bus.cycle + 1;
 
-  logic irq_before = 0;
-
-  // watchdog, irq held low where a run expects no interrupt, and the time irq last rose
+  // watchdog, and irq held low where a run expects no interrupt
   always @(negedge bus.core_clk) begin
     if (tests != null) begin
       if (bus.cycle > tests.cycle_limit) begin
@@ -189,8 +187,6 @@
         $fatal(1, "watchdog");
       end
       if (tests.irq_must_be_low && bus.lite_rst_n && irq !== 1'b0) fail("irq high while no interrupt is pending");
-      if (irq === 1'b1 && !irq_before) tests.irq_rise_cycle = bus.cycle;
-      irq_before = irq === 1'b1;
     end
   end
 
