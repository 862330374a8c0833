// Saponite-R2C bench runs

package r2c_tests_pkg;

  import r2c_model_pkg::*;
  import r2c_scoreboard_pkg::*;
  import r2c_agents_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_FIELDS = 12'h00c;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
  localparam logic [11:0] REG_OFFSET_BASE_LO = 12'h020;
  localparam logic [11:0] REG_OFFSET_BASE_HI = 12'h024;
  localparam logic [11:0] REG_COLUMN_BASE = 12'h040;
  localparam logic [11:0] REG_RECORDS = 12'h080;
  localparam logic [11:0] REG_BEATS_IN = 12'h084;
  localparam logic [11:0] REG_WRITE_BEATS = 12'h088;
  localparam logic [11:0] REG_BURSTS = 12'h08c;
  localparam logic [11:0] REG_STALL_CYCLES = 12'h090;
  localparam logic [11:0] REG_JOB_CYCLES = 12'h094;
  localparam logic [11:0] REG_COLUMN_BYTES = 12'h0c0;

  localparam logic [31:0] ID_VALUE = 32'h5232_4301;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int CANCELLED = RESPONSE_CANCELLED;

  // what the bench saw of one job
  typedef struct {
    longint unsigned start_accept;
    longint unsigned start_response;
    longint unsigned done_seen;
    longint unsigned stall_at_start;
    bit              stall_exact;
    bit              config_ended_early;
  } job_trace_t;

  typedef struct {
    logic [11:0] address;
    logic [31:0] mask;
    string       name;
  } rw_register_t;

  class r2c_tests;
    virtual r2c_bench_if vif;
    r2c_lite_master      lite;
    r2c_stream_source    source;
    r2c_write_slave      slave;
    r2c_scoreboard       board;
    r2c_random           random;
    longint unsigned     origin = 64'h1234_0000_0000;
    longint unsigned     cycle_limit = 100000;
    bit                  irq_must_be_low = 0;
    longint unsigned     irq_rise_cycle = 0;

    // register values that the bench wrote since the last core reset
    logic [31:0]         written[int];

    function new(virtual r2c_bench_if vif, int unsigned seed);
      this.vif = vif;
      random = new(seed);
      board = new;
      lite = new;
      begin
        r2c_random source_random = new(longint'(seed) * 13 + 2);
        r2c_random slave_random = new(longint'(seed) * 7 + 1);
        source = new(source_random);
        slave = new(board, slave_random);
      end
    endfunction

    task wait_for(int id);
      while (!lite.done_of[id]) @(negedge vif.core_clk);
    endtask

    task lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                    output int response);
      int id = lite.post_write(address, data, strobe);
      wait_for(id);
      response = lite.response_of[id];
    endtask

    task lite_read(input logic [11:0] address, output logic [31:0] data, output int response);
      int id = lite.post_read(address);
      wait_for(id);
      data = lite.data_of[id];
      response = lite.response_of[id];
    endtask

    // resets

    task lite_edge();
      do @(negedge vif.core_clk); while (vif.lite_clk !== 1'b0);
    endtask

    task power_on_reset();
      vif.core_rst_n = 0;
      vif.lite_rst_n = 0;
      repeat (24) @(negedge vif.core_clk);
      lite_edge();
      vif.core_rst_n = 1;
      vif.lite_rst_n = 1;
      written.delete();
      repeat (12) @(negedge vif.core_clk);
    endtask

    // Assert core_rst_n for its minimum of 8 core cycles; returns at the release
    task pulse_core_reset(int unsigned cycles = 8);
      vif.core_rst_n = 0;
      board.abort();
      written.delete();
      repeat (cycles) @(negedge vif.core_clk);
      vif.core_rst_n = 1;
    endtask

    // Assert lite_rst_n for its minimum of 8 lite cycles; returns at the release
    task pulse_lite_reset(int unsigned lite_cycles = 8);
      lite_edge();
      vif.lite_rst_n = 0;
      repeat (2 * lite_cycles) @(negedge vif.core_clk);
      vif.lite_rst_n = 1;
    endtask

    // Both resets from one edge, each at its own minimum length
    task pulse_both_resets();
      lite_edge();
      vif.core_rst_n = 0;
      vif.lite_rst_n = 0;
      board.abort();
      written.delete();
      repeat (8) @(negedge vif.core_clk);
      vif.core_rst_n = 1;
      repeat (8) @(negedge vif.core_clk);
      vif.lite_rst_n = 1;
    endtask

    // register access

    task reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf,
                   int wanted = OKAY);
      int response;
      written.delete(address);
      lite_write(address, data, strobe, response);
      if (response != wanted) begin
        fail($sformatf("write of %08h to %03h answered %0d, expected %0d", data, address, response, wanted));
      end
    endtask

    task reg_read(logic [11:0] address, output logic [31:0] data, input int wanted = OKAY);
      int response;
      lite_read(address, data, response);
      if (response != wanted) fail($sformatf("read of %03h answered %0d, expected %0d", address, response, wanted));
    endtask

    task reg_expect(logic [11:0] address, logic [31:0] value, string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== value) fail($sformatf("%s (%03h) reads %08h, expected %08h", what, address, data, value));
    endtask

    task set_reg(logic [11:0] address, logic [31:0] value);
      if (!written.exists(address) || written[address] !== value) reg_write(address, value);
      written[address] = value;
    endtask

    task program_job(r2c_job job);
      set_reg(REG_FIELDS, job.fields);
      set_reg(REG_OFFSET_BASE_LO, job.offset_base[31:0]);
      set_reg(REG_OFFSET_BASE_HI, {16'h0, job.offset_base[47:32]});
      for (int c = 0; c < COLUMNS; c++) begin
        set_reg(REG_COLUMN_BASE + 12'(8 * c), job.column_base[c][31:0]);
        set_reg(REG_COLUMN_BASE + 12'(8 * c + 4), {16'h0, job.column_base[c][47:32]});
      end
    endtask

    function logic [31:0] status_value(int unsigned code);
      return STATUS_DONE | (code != 0 ? 32'h4 : 32'h0) | (32'(code) << 8);
    endfunction

    // jobs

    function r2c_job new_job(int unsigned fields);
      r2c_job job = new(fields);
      origin += 64'h2_0000_0000;
      job.spread(origin, random);
      return job;
    endfunction

    task start_job(ref job_trace_t trace);
      int id;
      source.ready_allowed = 1;
      id = lite.post_write(REG_CONTROL, 32'h1);
      wait_for(id);
      if (lite.response_of[id] != OKAY) fail($sformatf("START answered %0d", lite.response_of[id]));
      trace.start_accept = lite.accept_cycle_of[id];
      trace.start_response = lite.response_cycle_of[id];
      trace.stall_at_start = source.stall_total;
    endtask

    // Poll STATUS until the job ends, reading counters on the way when asked to
    task wait_done(ref job_trace_t trace, input longint unsigned budget, input bit watch = 0,
                   input r2c_result result = null);
      logic [31:0] status;
      logic [31:0] value;
      logic [31:0] beats_before = 0;
      logic [31:0] records_before = 0;
      logic [31:0] cycles_before = 0;
      longint unsigned deadline = vif.cycle + budget;
      forever begin
        int id = lite.post_read(REG_STATUS);
        wait_for(id);
        if (lite.response_of[id] != OKAY) fail("STATUS read not answered OKAY");
        status = lite.data_of[id];
        if (!status[0]) begin
          if (status[1] !== 1'b1) fail($sformatf("STATUS %08h after BUSY fell has no DONE", status));
          trace.done_seen = lite.response_cycle_of[id];
          break;
        end
        if (status[1] !== 1'b0) fail($sformatf("STATUS %08h is BUSY and DONE together", status));
        if (vif.cycle > deadline) begin
          fail($sformatf("job still BUSY after %0d cycles (beats taken %0d, write beats %0d, responses %0d)",
                         budget, source.accepted, slave.write_beats, slave.responses));
          $fatal(1, "hung job");
        end
        if (watch) begin
          reg_read(REG_BEATS_IN, value);
          if (value > source.accepted || value < beats_before) begin
            fail($sformatf("BEATS_IN read %0d while busy, after %0d, with %0d beats taken", value, beats_before,
                           source.accepted));
          end
          beats_before = value;
          reg_read(REG_RECORDS, value);
          if (value < records_before || (result != null && value > result.records)) begin
            fail($sformatf("RECORDS read %0d while busy, after %0d", value, records_before));
          end
          records_before = value;
          reg_read(REG_JOB_CYCLES, value);
          if (value <= cycles_before) fail($sformatf("JOB_CYCLES read %0d while busy, after %0d", value, cycles_before));
          cycles_before = value;
        end else begin
          repeat (16) @(negedge vif.core_clk);
        end
      end
    endtask

    // Hold a column's bytes to the sum of its field lengths over the good records. Bytes of a failing
    // record may follow them, and after a write response error any row may be missing.
    task check_column_total(int c, logic [31:0] column_bytes, r2c_result result, check_mode_e mode);
      int unsigned sum = result.field_bytes[c];
      int unsigned written = board.written_bytes[c];
      bit wrong;
      case (mode)
        CHECK_EXACT: wrong = column_bytes != sum || written != sum;
        CHECK_PREFIX: wrong = written < sum || written > sum + result.failing_bytes;
        CHECK_LOOSE: wrong = written > sum;
        default: wrong = column_bytes != 0 || written != 0;
      endcase
      if (wrong) begin
        fail($sformatf("column %0d total: COLUMN_BYTES %0d and %0d bytes written, against field lengths of %0d", c,
                       column_bytes, written, sum));
      end
    endtask

    // Check STATUS, counters and rows once a job has ended
    task check_job(r2c_job job, r2c_result result, int unsigned code, check_mode_e mode,
                   job_trace_t trace, input bit irq_enabled = 0);
      logic [31:0] value;
      longint unsigned low;
      longint unsigned high;

      reg_expect(REG_STATUS, status_value(code), "STATUS");
      if (mode == CHECK_LOOSE) begin
        reg_read(REG_RECORDS, value);
        if (value > result.records) fail($sformatf("RECORDS reads %0d of %0d records", value, result.records));
      end else begin
        reg_expect(REG_RECORDS, result.records, "RECORDS");
      end
      reg_expect(REG_BEATS_IN, source.accepted, "BEATS_IN");
      if (!trace.config_ended_early && source.accepted != result.beats_in) begin
        fail($sformatf("the job took %0d of %0d beats", source.accepted, result.beats_in));
      end
      reg_expect(REG_WRITE_BEATS, slave.write_beats, "WRITE_BEATS");
      reg_expect(REG_BURSTS, slave.bursts, "BURSTS");
      if (mode == CHECK_EXACT && slave.write_beats != result.write_beats) begin
        fail($sformatf("%0d write beats, expected %0d", slave.write_beats, result.write_beats));
      end

      reg_read(REG_STALL_CYCLES, value);
      if (trace.stall_exact) begin
        if (value != source.stall_total - trace.stall_at_start) begin
          fail($sformatf("STALL_CYCLES reads %0d, the stream saw %0d", value, source.stall_total - trace.stall_at_start));
        end
      end else if (value > source.stall_total) begin
        fail($sformatf("STALL_CYCLES reads %0d, more than the %0d stalled cycles seen", value, source.stall_total));
      end

      // JOB_CYCLES lies between the last activity seen and DONE as seen
      reg_read(REG_JOB_CYCLES, value);
      low = 0;
      if (slave.responses > 0 && slave.last_response_cycle > trace.start_response) begin
        low = slave.last_response_cycle - trace.start_response;
      end
      high = trace.done_seen - trace.start_accept + 2;
      if (value < low || value > high) begin
        fail($sformatf("JOB_CYCLES reads %0d, expected %0d to %0d", value, low, high));
      end

      for (int c = 0; c < COLUMNS; c++) begin
        reg_read(REG_COLUMN_BYTES + 12'(4 * c), value);
        case (mode)
          CHECK_EXACT: begin
            if (value != result.column_bytes(c)) begin
              fail($sformatf("COLUMN_BYTES[%0d] reads %0d, expected %0d", c, value, result.column_bytes(c)));
            end
          end
          CHECK_PREFIX: begin
            if (value != board.written_bytes[c] || value < result.column_bytes(c)) begin
              fail($sformatf("COLUMN_BYTES[%0d] reads %0d, with %0d bytes written and %0d before the error", c,
                             value, board.written_bytes[c], result.column_bytes(c)));
            end
          end
          CHECK_NONE: begin
            if (value != 0) fail($sformatf("COLUMN_BYTES[%0d] reads %0d after a configuration error", c, value));
          end
          default: ;
        endcase
        check_column_total(c, value, result, mode);
      end

      // IRQ_STATUS is set by every job end, then cleared for the next one
      reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS");
      if (irq_enabled) begin
        if (vif.irq !== 1'b1) fail("irq low after the job ended with IRQ_ENABLE set");
        if (irq_rise_cycle < slave.last_response_cycle || irq_rise_cycle < source.last_cycle) begin
          fail($sformatf("irq rose at cycle %0d, before the job's last beat (%0d) or write response (%0d)",
                         irq_rise_cycle, source.last_cycle, slave.last_response_cycle));
        end
      end
      reg_write(REG_IRQ_STATUS, 32'h1);
      if (irq_enabled) begin
        repeat (8) @(negedge vif.core_clk);
        if (vif.irq !== 1'b0) fail("irq high after IRQ_STATUS was cleared");
      end

      if (!slave.idle()) fail("write bursts or responses still open after DONE");
      if (!source.finished() && !trace.config_ended_early) fail("beats left over after DONE");
      board.finish();
      source.ready_allowed = 0;
    endtask

    // Run one job from settings and stream to the final checks
    task run_job(r2c_job job, r2c_stream stream, input string name, input bit early = 0,
                 input bit watch = 0, input int error_burst = -1);
      r2c_result result = r2c_model::run(job, stream);
      int unsigned code = result.error_code;
      check_mode_e mode;
      job_trace_t trace;
      longint unsigned budget;

      if (error_burst >= 0) begin
        code = ERROR_WRITE_RESPONSE;
        mode = CHECK_LOOSE;
      end else begin
        case (code)
          ERROR_NONE: mode = CHECK_EXACT;
          ERROR_CONFIG: mode = CHECK_NONE;
          default: mode = CHECK_PREFIX;
        endcase
      end
      $display("[%0d] job %s: FIELDS %0d, %0d beats, %0d records, %0d write beats, code %0d", vif.cycle, name,
               job.fields, stream.beats.size(), result.records, result.write_beats, code);

      trace.stall_exact = !early;
      trace.config_ended_early = 0;
      slave.error_burst = error_burst;
      program_job(job);
      set_reg(REG_IRQ_ENABLE, 32'h1);
      board.begin_job(job, result, mode);
      slave.begin_job();
      source.begin_job();
      if (early) source.load(stream);
      start_job(trace);
      if (early) trace.stall_at_start = 0;

      // a configuration error may end the job at START or after the stream
      if (code == ERROR_CONFIG) begin
        int id;
        repeat (100) @(negedge vif.core_clk);
        id = lite.post_read(REG_STATUS);
        wait_for(id);
        if (!lite.data_of[id][0]) begin
          trace.config_ended_early = 1;
          trace.done_seen = lite.response_cycle_of[id];
          $display("[%0d]   the configuration error ended the job at START", vif.cycle);
          if (early) fail("the job ended without taking the beats that were waiting");
        end
      end
      if (!trace.config_ended_early) begin
        if (!early) source.load(stream);
        budget = 20000 + 4 * (longint'(stream.beats.size()) + result.write_beats);
        wait_done(trace, budget, watch, result);
      end
      check_job(job, result, code, mode, trace, 1);
      slave.error_burst = -1;
      $display("[%0d]   job %s checked (%0d bursts, stream stalled %0d cycles)", vif.cycle, name, slave.bursts,
               source.stall_total - trace.stall_at_start);
    endtask

    function length_queue_t lengths(int unsigned a, int unsigned b = 65536, int unsigned c = 65536,
                                    int unsigned d = 65536);
      length_queue_t list;
      list.push_back(a);
      if (b < 65536) list.push_back(b);
      if (c < 65536) list.push_back(c);
      if (d < 65536) list.push_back(d);
      return list;
    endfunction

    function length_queue_t repeated(int unsigned value, int unsigned count);
      length_queue_t list;
      repeat (count) list.push_back(value);
      return list;
    endfunction

    // Byte positions at which the stream's records start, read from their length fields
    function length_queue_t record_starts(r2c_stream stream);
      length_queue_t starts;
      int unsigned position = 0;
      while (position + 1 < stream.bytes.size()) begin
        int unsigned length = {stream.bytes[position + 1], stream.bytes[position]};
        starts.push_back(position);
        if (length < 2) break;
        position += length;
      end
      return starts;
    endfunction

    // Records that end before a byte position
    function int unsigned records_before(r2c_stream stream, int unsigned position);
      length_queue_t starts = record_starts(stream);
      int unsigned count = 0;
      for (int i = 0; i + 1 < starts.size(); i++) if (starts[i + 1] <= position) count++;
      return count;
    endfunction

    // First beat from a given one in which a record starts after byte 0
    function int boundary_beat(r2c_stream stream, int unsigned from_beat);
      length_queue_t starts = record_starts(stream);
      foreach (starts[i]) begin
        if (starts[i] / BEAT_BYTES >= from_beat && starts[i] % BEAT_BYTES != 0) return starts[i] / BEAT_BYTES;
      end
      return -1;
    endfunction

    // Byte of a beat at which its first record after byte 0 starts, -1 if none does
    function int boundary_lane(r2c_stream stream, int unsigned beat);
      length_queue_t starts = record_starts(stream);
      foreach (starts[i]) begin
        if (starts[i] / BEAT_BYTES == beat && starts[i] % BEAT_BYTES != 0) return starts[i] % BEAT_BYTES;
      end
      return -1;
    endfunction

    // Read STATUS back to back for a number of cycles with no job running
    task poll_status(int unsigned cycles, logic [31:0] wanted, string when);
      logic [31:0] status;
      longint unsigned stop_cycle = vif.cycle + cycles;
      $display("[%0d] polling STATUS for %0d cycles %s", vif.cycle, cycles, when);
      reg_read(REG_STATUS, status);
      if (status !== wanted) fail($sformatf("STATUS reads %08h %s, expected %08h", status, when, wanted));
      vif.gates_idle = 1;
      while (vif.cycle < stop_cycle) begin
        reg_read(REG_STATUS, status);
        if (status !== wanted) fail($sformatf("STATUS reads %08h %s, expected %08h", status, when, wanted));
      end
      vif.gates_idle = 0;
    endtask

    // Egress has finished with the rows it was given when the W channel has been quiet for a while
    function bit egress_quiet(int unsigned cycles);
      return slave.idle() && (slave.write_beats == 0 || vif.cycle >= slave.last_write_cycle + cycles);
    endfunction

    // Check at the end of every input gap that egress was quiet before it
    bit gap_watch_on = 0;
    int unsigned gaps_checked = 0;

    task watch_gaps();
      int unsigned seen = source.pauses;
      int unsigned beats_at_start = 0;
      bit in_gap = 0;
      gaps_checked = 0;
      while (gap_watch_on) begin
        @(negedge vif.core_clk);
        if (source.pauses != seen) begin
          seen = source.pauses;
          in_gap = 1;
          beats_at_start = slave.write_beats;
        end else if (in_gap && source.pause_left == 0) begin
          in_gap = 0;
          gaps_checked++;
          $display("[%0d]   input gap %0d ends after %0d beats, %0d write beats in it, W quiet for %0d cycles",
                   vif.cycle, gaps_checked, source.accepted, slave.write_beats - beats_at_start,
                   vif.cycle - slave.last_write_cycle);
          if (!egress_quiet(100)) fail("egress still busy at the end of an input gap, so the gap is too short");
        end
      end
    endtask

    task set_traffic(int unsigned gap_mode, int unsigned gap_percent, int unsigned ready_percent,
                     int unsigned response_delay);
      source.gap_mode = gap_mode;
      source.gap_percent = gap_percent;
      source.pause_every = 0;
      source.pause_cycles = 0;
      slave.aw_ready_percent = ready_percent;
      slave.w_ready_percent = ready_percent;
      slave.response_delay_max = response_delay;
      slave.stall_until = 0;
    endtask

    // runs

    task run_workload();
      r2c_job job = new_job(8);
      r2c_stream stream = new;
      r2c_result result;
      longint unsigned measured;
      longint unsigned permille;

      add_full_load(stream, 600, random);
      stream.pack();
      result = r2c_model::run(job, stream);
      set_traffic(GAP_NONE, 0, 100, 0);
      run_job(job, stream, "full load");

      measured = slave.last_response_cycle - source.first_cycle + 1;
      permille = 1000 * longint'(result.ideal_cycles()) / measured;
      $display("[%0d] ingress %0d cycles, %0d write beats, ideal %0d, measured %0d", vif.cycle, result.ingress_cycles,
               result.write_beats, result.ideal_cycles(), measured);
      $display("FIGURE throughput_permille %0d", permille);
      if (permille < 950) fail($sformatf("throughput %0d permille, below 950", permille));

      // the ideal count is a lower bound, so a figure above 1000 means the rule does not fit the front end
      if (permille > 1000) fail($sformatf("throughput %0d permille, above 1000", permille));
    endtask

    task run_idle();
      logic [31:0] status;
      longint unsigned stop_cycle = vif.cycle + 3000;
      irq_must_be_low = 1;
      $display("[%0d] polling STATUS with no job for 3000 cycles", vif.cycle);

      // Hold every clock gate closed from the first access on
      reg_read(REG_STATUS, status);
      if (status !== 32'h0) fail($sformatf("STATUS reads %08h in idle", status));
      vif.gates_idle = 1;
      while (vif.cycle < stop_cycle) begin
        reg_read(REG_STATUS, status);
        if (status !== 32'h0) fail($sformatf("STATUS reads %08h in idle", status));
      end
      vif.gates_idle = 0;
      if (slave.write_beats != 0 || slave.bursts != 0) fail("writes while idle");
      if (source.accepted != 0) fail("beats taken while idle");
      for (int c = 0; c < COLUMNS; c++) reg_expect(REG_COLUMN_BYTES + 12'(4 * c), 32'h0, "COLUMN_BYTES in idle");
      irq_must_be_low = 0;
    endtask

    task run_partial();
      r2c_job job = new_job(3);
      r2c_stream stream = new;
      add_uniform(stream, 200, 3, 64, 512, random);
      stream.pack();
      set_traffic(GAP_ALTERNATE, 0, 100, 0);
      run_job(job, stream, "partial load");
    endtask

    task run_backpressure();
      int unsigned order[16] = '{3, 8, 1, 6, 2, 7, 4, 5, 8, 1, 5, 2, 7, 3, 6, 4};
      for (int j = 0; j < 16; j++) begin
        r2c_job job = new_job(order[j]);
        r2c_stream stream = new;
        add_uniform(stream, 24, order[j], 16, j < 8 ? 400 : 1200, random);
        stream.pack();
        set_traffic(GAP_RANDOM, 10 * (j % 8), 100 - 12 * (j % 8), 6 * (j % 8));
        run_job(job, stream, $sformatf("back-pressure %0d", j), j == 5 || j == 12, j % 3 == 1);
      end

      // partial load whose input stops for longer than egress needs to write out what it holds
      begin
        r2c_job job = new_job(3);
        r2c_stream stream = new;
        add_uniform(stream, 120, 3, 64, 512, random);
        stream.pack();
        set_traffic(GAP_ALTERNATE, 0, 100, 0);
        source.pause_every = 200;
        source.pause_cycles = 400;
        gap_watch_on = 1;
        fork
          watch_gaps();
        join_none
        run_job(job, stream, "partial load with long input gaps");
        gap_watch_on = 0;
        @(negedge vif.core_clk);
        if (source.pauses < 3 || gaps_checked != source.pauses) begin
          fail($sformatf("%0d input gaps checked of %0d, expected at least 3", gaps_checked, source.pauses));
        end
        set_traffic(GAP_NONE, 0, 100, 0);
      end
    endtask

    task run_multirecord();
      r2c_job job;
      r2c_stream stream;

      // three records in almost every beat
      job = new_job(1);
      stream = new;
      stream.add_record(lengths(13), random);
      repeat (500) stream.add_record(lengths(12), random);
      stream.pack();
      set_traffic(GAP_NONE, 0, 100, 0);
      run_job(job, stream, "17 then 16-byte records");

      // records of exactly the minimum length
      job = new_job(1);
      stream = new;
      repeat (300) stream.add_record(lengths(12), random);
      stream.pack();
      run_job(job, stream, "16-byte records");

      // header-only records, every field empty
      job = new_job(7);
      stream = new;
      repeat (200) stream.add_record(repeated(0, 7), random);
      stream.pack();
      run_job(job, stream, "16-byte records with empty fields");

      // short records of three fields
      job = new_job(3);
      stream = new;
      add_uniform(stream, 300, 3, 16, 26, random);
      stream.pack();
      set_traffic(GAP_NONE, 0, 80, 3);
      run_job(job, stream, "16 to 26-byte records");

      // jobs of a single TLAST beat
      set_traffic(GAP_NONE, 0, 100, 0);
      for (int k = 0; k < 3; k++) begin
        job = new_job(k == 0 ? 1 : k == 1 ? 2 : 8);
        stream = new;
        case (k)
          0: stream.add_record(lengths(16), random);
          1: repeat (2) stream.add_record(lengths(4, 6), random);
          default: stream.add_record('{1, 2, 3, 0, 4, 1, 2, 1}, random);
        endcase
        stream.pack();
        if (stream.beats.size() != 1) fail($sformatf("one-beat job %0d packed into %0d beats", k, stream.beats.size()));
        run_job(job, stream, $sformatf("one beat of %0d bytes, %0d records", stream.bytes.size(), stream.records));
      end
    endtask

    task run_offsets();
      r2c_job job;
      r2c_stream stream;
      longint unsigned stall_before;

      // one offsets row per record, two records a beat, slave stalled
      job = new_job(1);
      stream = new;
      repeat (1200) stream.add_record(lengths(12), random);
      stream.pack();
      set_traffic(GAP_NONE, 0, 100, 0);
      program_job(job);
      slave.stall_until = vif.cycle + 1200;
      stall_before = source.stall_total;
      run_job(job, stream, "aligned 16-byte records, slave stalled");
      if (source.stall_total == stall_before) fail("TREADY never fell while the slave was stalled");

      // almost no column data, so the offsets fill first
      job = new_job(6);
      stream = new;
      repeat (1200) begin
        length_queue_t list = repeated(0, 6);
        int unsigned first = random.below(6);
        int unsigned second = random.below(6);
        list[first] = 1;
        list[second] = list[second] + 1;
        stream.add_record(list, random);
      end
      stream.pack();
      program_job(job);
      slave.stall_until = vif.cycle + 1200;
      stall_before = source.stall_total;
      run_job(job, stream, "16-byte records of two bytes, slave stalled");
      if (source.stall_total == stall_before) fail("TREADY never fell while the slave was stalled");

      // one column of 512-byte records
      job = new_job(1);
      stream = new;
      repeat (40) stream.add_record(lengths(508), random);
      stream.pack();
      run_job(job, stream, "512-byte single-column records");
    endtask

    task run_maxlen();
      r2c_job job = new_job(1);
      r2c_stream stream = new;

      // a 33-byte record moves the first long record to lane 1, and each one after moves down a lane
      stream.add_record(lengths(29), random);
      repeat (32) stream.add_record(lengths(MAX_RECORD_BYTES - 4), random);
      repeat (4) stream.add_record(lengths(random.between(12, 60)), random);
      stream.pack();
      set_traffic(GAP_NONE, 0, 100, 0);
      run_job(job, stream, "65,535-byte records at every start lane");
    endtask

    task run_longfield();
      r2c_job job;
      r2c_stream stream;

      // two full bursts queued on columns 0 and 1, then a long field 0
      job = new_job(2);
      stream = new;
      stream.add_record(lengths(512, 512), random);
      stream.add_record(lengths(400, 16), random);
      stream.add_record(lengths(512, 512), random);
      stream.add_record(lengths(400, 40), random);
      stream.add_record(lengths(700, 300), random);
      stream.add_record(lengths(400, 400), random);
      stream.pack();
      set_traffic(GAP_NONE, 0, 100, 0);
      run_job(job, stream, "long fields in two columns");

      // several hundred bytes in several columns
      job = new_job(4);
      stream = new;
      repeat (24) begin
        length_queue_t list;
        repeat (4) list.push_back(random.chance(70) ? random.between(200, 600) : random.between(0, 40));
        stream.add_record(list, random);
      end
      stream.pack();
      set_traffic(GAP_RANDOM, 10, 90, 2);
      run_job(job, stream, "long fields in four columns");

      job = new_job(8);
      stream = new;
      add_uniform(stream, 12, 8, 1500, 3000, random);
      stream.pack();
      set_traffic(GAP_NONE, 0, 100, 0);
      run_job(job, stream, "long fields in eight columns");
    endtask

    // A short good job, to show that an error leaves nothing behind
    task clean_job(string name);
      r2c_job job = new_job(random.between(1, 8));
      r2c_stream stream = new;
      add_uniform(stream, 12, job.fields, 16, 200, random);
      stream.pack();
      run_job(job, stream, name);
    endtask

    task run_errors();
      r2c_job job;
      r2c_stream stream;
      set_traffic(GAP_RANDOM, 10, 90, 2);

      // code 1 from a 15-byte record
      job = new_job(2);
      stream = new;
      add_uniform(stream, 6, 2, 20, 90, random);
      stream.add_header(15, lengths(4, 5));
      stream.add_random(9, random);
      add_uniform(stream, 3, 2, 20, 90, random);
      stream.pack();
      run_job(job, stream, "record of 15 bytes");
      clean_job("after code 1");

      // codes 1, 2 and 3 in one record, where the lowest is kept
      job = new_job(8);
      stream = new;
      add_uniform(stream, 4, 8, 30, 100, random);
      stream.add_header(15, repeated(1, 8));
      stream.add_random(60, random);
      stream.pack();
      run_job(job, stream, "record breaking three rules");
      clean_job("after the three-rule record");

      // code 2 from a record shorter than its header
      job = new_job(8);
      stream = new;
      add_uniform(stream, 5, 8, 30, 120, random);
      stream.add_header(17, repeated(0, 8));
      stream.add_random(40, random);
      stream.pack();
      run_job(job, stream, "record shorter than its header");
      clean_job("after code 2");

      // code 3 from a field sum, with a later bad TKEEP that must not replace it
      job = new_job(3);
      stream = new;
      add_uniform(stream, 7, 3, 40, 150, random);
      stream.add_header(8 + 60 + 5, lengths(20, 20, 20));
      stream.add_random(200, random);
      stream.pack();
      stream.beats[stream.beats.size() - 3].keep = 32'h0000_ffff;
      run_job(job, stream, "field sum");
      clean_job("after code 3");

      // code 4 from a TKEEP hole inside a long record
      job = new_job(2);
      stream = new;
      add_uniform(stream, 4, 2, 40, 100, random);
      begin
        int unsigned first = stream.bytes.size();
        stream.add_record(lengths(150, 150), random);
        add_uniform(stream, 3, 2, 40, 100, random);
        stream.pack();
        stream.beats[(first + 64) / 32 + 1].keep = 32'hffff_fffe;
      end
      run_job(job, stream, "TKEEP hole inside a record");
      clean_job("after code 4 mid-stream");

      // code 4 from a TKEEP hole on the TLAST beat
      job = new_job(3);
      stream = new;
      add_uniform(stream, 5, 3, 40, 100, random);
      stream.add_record(lengths(30, 30, 33), random);
      stream.pack();
      begin
        int unsigned used = keep_run(stream.beats[stream.beats.size() - 1].keep);
        if (used < 4) stream.beats[stream.beats.size() - 1].keep = 32'h0000_0005;
        else stream.beats[stream.beats.size() - 1].keep[1] = 1'b0;
      end
      run_job(job, stream, "TKEEP hole on the TLAST beat");
      clean_job("after code 4 on TLAST");

      // code 4 on beats that hold a record boundary: a hole at the next record's first byte, a short
      // TKEEP on a beat of three records, and a hole in a TLAST beat that ends one record and holds another
      for (int k = 0; k < 3; k++) begin
        int bad;
        int lane;
        job = new_job(k == 0 ? 2 : k == 1 ? 1 : 3);
        stream = new;
        case (k)
          0: add_uniform(stream, 8, 2, 40, 100, random);
          1: begin
            stream.add_record(lengths(13), random);
            repeat (40) stream.add_record(lengths(12), random);
          end
          default: begin
            // end this record at byte 8 of a beat, so that the last record fills bytes 8 to 23 of the TLAST beat
            add_uniform(stream, 5, 3, 40, 100, random);
            stream.add_record(split_body(32 + (64 - stream.bytes.size() % 32) % 32, 3, random), random);
            stream.add_record(lengths(3, 3, 2), random);
          end
        endcase
        stream.pack();
        bad = k == 2 ? stream.beats.size() - 1 : boundary_beat(stream, k == 0 ? 4 : 6);
        lane = bad < 0 ? -1 : boundary_lane(stream, bad);
        if (lane < 0) begin
          fail($sformatf("no record boundary in the bad beat %0d of job %0d", bad, k));
          continue;
        end
        case (k)
          0: stream.beats[bad].keep[lane] = 1'b0;
          1: stream.beats[bad].keep = 32'h0000_ffff;
          default: stream.beats[bad].keep[12] = 1'b0;
        endcase
        begin
          r2c_result result = r2c_model::run(job, stream);
          int unsigned ended = records_before(stream, bad * BEAT_BYTES);
          if (result.error_code != ERROR_KEEP || result.records != ended) begin
            fail($sformatf("model gives code %0d and %0d records for a bad TKEEP on beat %0d, expected code 4 and %0d",
                           result.error_code, result.records, bad, ended));
          end
        end
        run_job(job, stream, $sformatf("TKEEP %08h on beat %0d of %0d, a record starting at byte %0d",
                                       stream.beats[bad].keep, bad, stream.beats.size(), lane));
        clean_job("after code 4 at a record boundary");
      end

      // code 5 from TLAST inside a record body
      job = new_job(4);
      stream = new;
      add_uniform(stream, 6, 4, 40, 120, random);
      stream.add_header(10 + 200, lengths(50, 50, 50, 50));
      stream.add_random(77, random);
      stream.pack();
      run_job(job, stream, "TLAST inside a record");
      clean_job("after code 5 in a body");

      // code 5 from TLAST inside a header
      job = new_job(3);
      stream = new;
      add_uniform(stream, 6, 3, 40, 120, random);
      stream.add_u16(40);
      stream.bytes.push_back(8'd10);
      stream.pack();
      run_job(job, stream, "TLAST inside a header");
      clean_job("after code 5 in a header");

      // code 6 from a write response error
      job = new_job(4);
      stream = new;
      add_uniform(stream, 30, 4, 60, 300, random);
      stream.pack();
      run_job(job, stream, "SLVERR on a write response", 0, 0, 6);
      clean_job("after code 6");

      // code 7 from START with FIELDS 0 and 9
      job = new_job(0);
      stream = new;
      add_uniform(stream, 4, 2, 30, 60, random);
      stream.pack();
      run_job(job, stream, "FIELDS 0");
      clean_job("after code 7 with FIELDS 0");
      job = new_job(9);
      stream = new;
      add_uniform(stream, 4, 2, 30, 60, random);
      stream.pack();
      run_job(job, stream, "FIELDS 9");
      clean_job("after code 7 with FIELDS 9");
    endtask

    // registers

    task run_registers();
      rw_register_t rw[$];
      logic [31:0] model[int];
      logic [31:0] value;
      logic [11:0] holes[$] = '{12'h018, 12'h01c, 12'h028, 12'h02c, 12'h03c, 12'h098, 12'h0bc, 12'h0e0, 12'h0fc,
                                12'h100, 12'h400, 12'h7fc, 12'hffc};
      logic [11:0] read_only[$];
      r2c_job job;
      r2c_stream stream;
      job_trace_t trace;
      r2c_result result;

      // register table
      rw.push_back('{REG_FIELDS, 32'h0000_000f, "FIELDS"});
      rw.push_back('{REG_IRQ_ENABLE, 32'h0000_0001, "IRQ_ENABLE"});
      rw.push_back('{REG_OFFSET_BASE_LO, 32'hffff_ffe0, "OFFSET_BASE_LO"});
      rw.push_back('{REG_OFFSET_BASE_HI, 32'h0000_ffff, "OFFSET_BASE_HI"});
      for (int c = 0; c < COLUMNS; c++) begin
        rw.push_back('{REG_COLUMN_BASE + 12'(8 * c), 32'hffff_ffe0, $sformatf("COLUMN_BASE_LO[%0d]", c)});
        rw.push_back('{REG_COLUMN_BASE + 12'(8 * c + 4), 32'h0000_ffff, $sformatf("COLUMN_BASE_HI[%0d]", c)});
      end
      read_only = '{REG_ID, REG_STATUS, REG_RECORDS, REG_BEATS_IN, REG_WRITE_BEATS, REG_BURSTS, REG_STALL_CYCLES,
                    REG_JOB_CYCLES};
      for (int c = 0; c < COLUMNS; c++) read_only.push_back(REG_COLUMN_BYTES + 12'(4 * c));

      // reset values, address bits 1:0 ignored
      $display("[%0d] reset values", vif.cycle);
      reg_expect(REG_ID, ID_VALUE, "ID");
      reg_expect(REG_ID | 12'h3, ID_VALUE, "ID at a misaligned address");
      reg_expect(REG_CONTROL, 32'h0, "CONTROL");
      reg_expect(REG_STATUS, 32'h0, "STATUS");
      reg_expect(REG_FIELDS | 12'h1, 32'h8, "FIELDS");
      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS");
      foreach (rw[i]) if (rw[i].address != REG_FIELDS) reg_expect(rw[i].address, 32'h0, rw[i].name);
      foreach (read_only[i]) if (read_only[i] != REG_ID) reg_expect(read_only[i], 32'h0, "counter");
      foreach (rw[i]) model[rw[i].address] = rw[i].address == REG_FIELDS ? 32'h8 : 32'h0;

      // byte strobes on every writable register
      $display("[%0d] writes with byte strobes", vif.cycle);
      repeat (3) begin
        foreach (rw[i]) begin
          logic [31:0] data = random.next();
          logic [3:0] strobe = random.below(16);
          logic [31:0] bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
          logic [11:0] address = rw[i].address | 12'(random.below(4));
          reg_write(address, data, strobe);
          model[rw[i].address] = (model[rw[i].address] & ~(bytes & rw[i].mask)) | (data & bytes & rw[i].mask);
        end
        foreach (rw[i]) reg_expect(rw[i].address, model[rw[i].address], rw[i].name);
      end

      // read-only registers take writes with OKAY and keep their value
      $display("[%0d] read-only and unmapped addresses", vif.cycle);
      foreach (read_only[i]) reg_write(read_only[i], 32'hffff_ffff);
      reg_expect(REG_ID, ID_VALUE, "ID after a write");
      foreach (read_only[i]) if (read_only[i] != REG_ID) reg_expect(read_only[i], 32'h0, "counter after a write");

      // unmapped addresses answer SLVERR, reading 0 and changing nothing
      foreach (holes[i]) begin
        reg_read(holes[i], value, SLVERR);
        reg_write(holes[i], 32'hffff_ffff, 4'hf, SLVERR);
      end
      foreach (rw[i]) reg_expect(rw[i].address, model[rw[i].address], rw[i].name);

      // START needs WSTRB[0]
      reg_write(REG_CONTROL, 32'h1, 4'he);
      repeat (20) @(negedge vif.core_clk);
      reg_expect(REG_STATUS, 32'h0, "STATUS after START without WSTRB[0]");
      if (vif.tready !== 1'b0) fail("TREADY high after START without WSTRB[0]");

      // write and read offered in one cycle, where the write goes first
      $display("[%0d] write and read in one cycle, split AW and W", vif.cycle);
      begin
        int write_id;
        int read_id;
        lite_edge();
        write_id = lite.post_write(REG_FIELDS, 32'h5);
        read_id = lite.post_read(REG_FIELDS);
        wait_for(write_id);
        wait_for(read_id);
        if (lite.response_of[write_id] != OKAY || lite.response_of[read_id] != OKAY) begin
          fail("write and read in one cycle not both answered OKAY");
        end
        if (lite.data_of[read_id] !== 32'h5) begin
          fail($sformatf("read beside a write of FIELDS returned %08h, expected the new 5", lite.data_of[read_id]));
        end
        model[REG_FIELDS] = 32'h5;
      end

      // AW and W in different cycles, either first
      begin
        int id;
        id = lite.post_write(REG_OFFSET_BASE_HI, 32'h0000_1234, 4'hf, 0, 6);
        wait_for(id);
        if (lite.response_of[id] != OKAY) fail("write with W after AW not OKAY");
        id = lite.post_write(REG_OFFSET_BASE_LO, 32'h0000_5660, 4'hf, 5, 0);
        wait_for(id);
        if (lite.response_of[id] != OKAY) fail("write with AW after W not OKAY");
        reg_expect(REG_OFFSET_BASE_HI, 32'h0000_1234, "OFFSET_BASE_HI after split AW and W");
        reg_expect(REG_OFFSET_BASE_LO, 32'h0000_5660, "OFFSET_BASE_LO after split AW and W");
        model[REG_OFFSET_BASE_HI] = 32'h0000_1234;
        model[REG_OFFSET_BASE_LO] = 32'h0000_5660;
      end

      // a second write offered while the first one's response is held back
      begin
        int first_id;
        int second_id;
        lite.pipeline_writes = 1;
        lite.bready_hold = 12;
        first_id = lite.post_write(REG_COLUMN_BASE, 32'h0000_a000);
        second_id = lite.post_write(REG_COLUMN_BASE + 12'h8, 32'h0000_b000);
        wait_for(first_id);
        wait_for(second_id);
        lite.pipeline_writes = 0;
        if (lite.response_of[first_id] != OKAY || lite.response_of[second_id] != OKAY) begin
          fail("back-to-back writes not both answered OKAY");
        end
        model[REG_COLUMN_BASE] = 32'h0000_a000;
        model[REG_COLUMN_BASE + 12'h8] = 32'h0000_b000;
        reg_expect(REG_COLUMN_BASE, 32'h0000_a000, "COLUMN_BASE_LO[0] after back-to-back writes");
        reg_expect(REG_COLUMN_BASE + 12'h8, 32'h0000_b000, "COLUMN_BASE_LO[1] after back-to-back writes");
      end

      // a job held BUSY by a stream that has not started
      $display("[%0d] writes while BUSY", vif.cycle);
      job = new_job(3);
      stream = new;
      add_uniform(stream, 20, 3, 30, 200, random);
      stream.pack();
      result = r2c_model::run(job, stream);
      set_traffic(GAP_NONE, 0, 100, 0);
      written.delete();
      program_job(job);
      reg_write(REG_IRQ_ENABLE, 32'h1);
      board.begin_job(job, result, CHECK_EXACT);
      slave.begin_job();
      source.begin_job();
      trace.stall_exact = 1;
      trace.config_ended_early = 0;
      start_job(trace);
      reg_expect(REG_STATUS, STATUS_BUSY, "STATUS while BUSY");
      reg_write(REG_FIELDS, 32'h6, 4'hf, SLVERR);
      reg_write(REG_OFFSET_BASE_LO, 32'h0000_0040, 4'hf, SLVERR);
      reg_write(REG_COLUMN_BASE + 12'h1c, 32'h0000_0077, 4'hf, SLVERR);
      reg_write(REG_CONTROL, 32'h1, 4'hf, SLVERR);
      reg_expect(REG_FIELDS, 32'h3, "FIELDS after a write while BUSY");
      reg_expect(REG_OFFSET_BASE_LO, job.offset_base[31:0], "OFFSET_BASE_LO after a write while BUSY");
      reg_expect(REG_COLUMN_BASE + 12'h1c, {16'h0, job.column_base[3][47:32]}, "COLUMN_BASE_HI[3] while BUSY");
      reg_expect(REG_BEATS_IN, 32'h0, "BEATS_IN before any beat");
      reg_read(REG_JOB_CYCLES, value);
      begin
        logic [31:0] later;
        reg_read(REG_JOB_CYCLES, later);
        if (later <= value) fail($sformatf("JOB_CYCLES does not count while BUSY (%0d then %0d)", value, later));
      end
      reg_write(REG_IRQ_ENABLE, 32'h0);
      reg_write(REG_IRQ_ENABLE, 32'h1);
      if (vif.irq !== 1'b0) fail("irq high while the job runs");
      source.load(stream);
      wait_done(trace, 40000);

      // irq follows IRQ_STATUS and IRQ_ENABLE
      $display("[%0d] interrupt", vif.cycle);
      repeat (8) @(negedge vif.core_clk);
      if (vif.irq !== 1'b1) fail("irq low after the job ended with IRQ_ENABLE set");
      reg_write(REG_IRQ_ENABLE, 32'h0);
      repeat (8) @(negedge vif.core_clk);
      if (vif.irq !== 1'b0) fail("irq high with IRQ_ENABLE clear");
      reg_write(REG_IRQ_ENABLE, 32'h1);
      repeat (8) @(negedge vif.core_clk);
      if (vif.irq !== 1'b1) fail("irq low after IRQ_ENABLE set again");
      reg_write(REG_IRQ_STATUS, 32'h0);
      reg_write(REG_IRQ_STATUS, 32'h1, 4'he);
      reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after writes that must not clear it");
      if (vif.irq !== 1'b1) fail("irq fell without a clear");
      check_job(job, result, 0, CHECK_EXACT, trace);
      repeat (8) @(negedge vif.core_clk);
      if (vif.irq !== 1'b0) fail("irq high after IRQ_STATUS was cleared");
      reg_write(REG_IRQ_ENABLE, 32'h0);

      // START clears the counters, DONE and the error code
      $display("[%0d] counters cleared by START", vif.cycle);
      job = new_job(0);
      stream = new;
      add_uniform(stream, 3, 2, 20, 40, random);
      stream.pack();
      run_job(job, stream, "configuration error before a restart");
      job = new_job(2);
      stream = new;
      add_uniform(stream, 10, 2, 20, 120, random);
      stream.pack();
      result = r2c_model::run(job, stream);
      program_job(job);
      board.begin_job(job, result, CHECK_EXACT);
      slave.begin_job();
      source.begin_job();
      if (vif.tready !== 1'b0) fail("TREADY high before START");
      source.load(stream);
      repeat (40) @(negedge vif.core_clk);
      if (source.accepted != 0) fail("beats taken before START");
      trace.stall_exact = 0;
      trace.config_ended_early = 0;
      start_job(trace);
      trace.stall_at_start = 0;
      wait_done(trace, 40000);
      check_job(job, result, 0, CHECK_EXACT, trace);

      job = new_job(2);
      stream = new;
      add_uniform(stream, 10, 2, 20, 120, random);
      stream.pack();
      result = r2c_model::run(job, stream);
      program_job(job);
      board.begin_job(job, result, CHECK_EXACT);
      slave.begin_job();
      source.begin_job();
      trace.stall_exact = 1;
      start_job(trace);
      reg_expect(REG_STATUS, STATUS_BUSY, "STATUS after START");
      reg_expect(REG_RECORDS, 32'h0, "RECORDS after START");
      reg_expect(REG_BEATS_IN, 32'h0, "BEATS_IN after START");
      reg_expect(REG_WRITE_BEATS, 32'h0, "WRITE_BEATS after START");
      reg_expect(REG_BURSTS, 32'h0, "BURSTS after START");
      reg_expect(REG_STALL_CYCLES, 32'h0, "STALL_CYCLES after START");
      for (int c = 0; c < COLUMNS; c++) reg_expect(REG_COLUMN_BYTES + 12'(4 * c), 32'h0, "COLUMN_BYTES after START");
      source.load(stream);
      wait_done(trace, 40000);
      check_job(job, result, 0, CHECK_EXACT, trace);
    endtask

    // resets

    // Read every core register and compare it with its reset value
    task check_reset_values(string when, bit skip_irq_enable = 0);
      reg_expect(REG_ID, ID_VALUE, {"ID ", when});
      reg_expect(REG_STATUS, 32'h0, {"STATUS ", when});
      reg_expect(REG_FIELDS, 32'h8, {"FIELDS ", when});
      if (!skip_irq_enable) reg_expect(REG_IRQ_ENABLE, 32'h0, {"IRQ_ENABLE ", when});
      reg_expect(REG_IRQ_STATUS, 32'h0, {"IRQ_STATUS ", when});
      reg_expect(REG_OFFSET_BASE_LO, 32'h0, {"OFFSET_BASE_LO ", when});
      reg_expect(REG_OFFSET_BASE_HI, 32'h0, {"OFFSET_BASE_HI ", when});
      for (int c = 0; c < COLUMNS; c++) begin
        reg_expect(REG_COLUMN_BASE + 12'(8 * c), 32'h0, {"COLUMN_BASE_LO ", when});
        reg_expect(REG_COLUMN_BASE + 12'(8 * c + 4), 32'h0, {"COLUMN_BASE_HI ", when});
        reg_expect(REG_COLUMN_BYTES + 12'(4 * c), 32'h0, {"COLUMN_BYTES ", when});
      end
      reg_expect(REG_RECORDS, 32'h0, {"RECORDS ", when});
      reg_expect(REG_BEATS_IN, 32'h0, {"BEATS_IN ", when});
      reg_expect(REG_WRITE_BEATS, 32'h0, {"WRITE_BEATS ", when});
      reg_expect(REG_BURSTS, 32'h0, {"BURSTS ", when});
      reg_expect(REG_STALL_CYCLES, 32'h0, {"STALL_CYCLES ", when});
      reg_expect(REG_JOB_CYCLES, 32'h0, {"JOB_CYCLES ", when});
    endtask

    // Start a job and return once its stream and writes are under way
    task start_background_job(r2c_job job, r2c_stream stream, ref job_trace_t trace);
      r2c_result result = r2c_model::run(job, stream);
      program_job(job);
      board.begin_job(job, result, CHECK_EXACT);
      slave.begin_job();
      source.begin_job();
      trace.stall_exact = 1;
      trace.config_ended_early = 0;
      start_job(trace);
      source.load(stream);
    endtask

    // Core cycles that one register write takes from its offer to its response
    task measure_access(output int unsigned cycles);
      int id;
      longint unsigned begin_cycle;
      lite_edge();
      begin_cycle = vif.cycle;
      id = lite.post_write(REG_IRQ_ENABLE, 32'h0);
      wait_for(id);
      cycles = int'(lite.response_cycle_of[id] - begin_cycle);
      $display("[%0d] one register write takes %0d core cycles", vif.cycle, cycles);
    endtask

    // Register accesses back to back until told to stop
    bit hammer_on = 0;
    bit hammer_running = 0;
    int unsigned hammer_accesses = 0;
    longint unsigned hammer_rise = 0;
    bit hammer_enable_after_rise = 0;

    task hammer();
      int unsigned step = 0;
      hammer_running = 1;
      while (hammer_on) begin
        int id;
        logic [31:0] data;
        case (step % 3)
          0: begin
            id = lite.post_read(REG_ID);
            wait_for(id);
            if (lite.response_of[id] == OKAY && lite.data_of[id] !== ID_VALUE) begin
              fail($sformatf("ID read %08h around the core reset", lite.data_of[id]));
            end
          end
          1: begin
            id = lite.post_write(REG_IRQ_ENABLE, 32'h1);
            wait_for(id);
            if (lite.accept_cycle_of[id] > hammer_rise && hammer_rise != 0) begin
              if (lite.response_of[id] != OKAY) fail("write taken after the core reset not answered OKAY");
              hammer_enable_after_rise = 1;
            end
          end
          default: begin
            id = lite.post_read(REG_STATUS);
            wait_for(id);
          end
        endcase
        if (lite.response_of[id] != OKAY && lite.response_of[id] != SLVERR) begin
          fail($sformatf("access %0d around the core reset answered %0d", step, lite.response_of[id]));
        end
        if (lite.response_of[id] == SLVERR && lite.accept_cycle_of[id] > hammer_rise && hammer_rise != 0) begin
          fail("access taken after the core reset answered SLVERR");
        end
        step++;
        hammer_accesses++;
      end
      hammer_running = 0;
    endtask

    task run_reset_core();
      r2c_job job;
      r2c_stream stream;
      job_trace_t trace;
      int unsigned access_cycles;
      longint unsigned waited;
      int unsigned gap_cycles[2] = '{20, 400};
      int unsigned reset_delay[2] = '{3, 300};

      // core reset in mid-burst, with register accesses through it
      job = new_job(8);
      stream = new;
      add_full_load(stream, 80, random);
      stream.pack();
      set_traffic(GAP_NONE, 0, 100, 6);
      slave.w_ready_percent = 60;
      start_background_job(job, stream, trace);
      waited = vif.cycle + 20000;
      while (!(slave.open_bursts.size() > 0 && slave.beat_index >= 2 && source.accepted > 20)) begin
        @(negedge vif.core_clk);
        if (vif.cycle > waited) begin
          fail("no burst open in the middle of the job");
          break;
        end
      end
      $display("[%0d] core reset with beat %0d of a burst taken and %0d stream beats in", vif.cycle, slave.beat_index,
               source.accepted);
      hammer_on = 1;
      hammer_rise = 0;
      hammer_enable_after_rise = 0;
      fork
        hammer();
      join_none
      repeat (3) @(negedge vif.core_clk);
      pulse_core_reset();
      hammer_rise = vif.cycle;
      repeat (40) @(negedge vif.core_clk);
      hammer_on = 0;
      while (hammer_running) @(negedge vif.core_clk);
      $display("[%0d]   %0d register accesses around the reset", vif.cycle, hammer_accesses);
      if (slave.write_beats == 0) fail("no write before the reset");
      check_reset_values("after a core reset in mid-burst", 1);
      reg_expect(REG_IRQ_ENABLE, hammer_enable_after_rise ? 32'h1 : 32'h0, "IRQ_ENABLE after the core reset");
      reg_write(REG_IRQ_ENABLE, 32'h0);
      if (vif.tready !== 1'b0) fail("TREADY high after the core reset");
      set_traffic(GAP_NONE, 0, 100, 0);
      job = new_job(8);
      stream = new;
      add_full_load(stream, 60, random);
      stream.pack();
      run_job(job, stream, "after a core reset in mid-burst");

      // a START taken just before the core reset must not start a job after it
      $display("[%0d] START caught by a core reset", vif.cycle);
      begin
        int id;
        job = new_job(4);
        program_job(job);
        source.ready_allowed = 1;
        id = lite.post_write(REG_CONTROL, 32'h1);
        while (lite.in_flight.size() == 0 && !lite.done_of[id]) @(negedge vif.core_clk);
        pulse_core_reset();
        wait_for(id);
        repeat (10) @(negedge vif.core_clk);
        reg_expect(REG_STATUS, 32'h0, "STATUS after a START caught by a core reset");
        if (vif.tready !== 1'b0) fail("TREADY high after a START caught by a core reset");
      end

      // sweep the reset's start over the cycles of one access
      measure_access(access_cycles);
      $display("[%0d] core reset swept over a register write and a read", vif.cycle);
      for (int unsigned k = 0; k <= access_cycles + 4; k++) begin
        int write_id;
        int read_id;
        longint unsigned rise;
        logic [31:0] value = 32'(1 + k % 7);
        lite_edge();
        write_id = lite.post_write(REG_FIELDS, value);
        repeat (k) @(negedge vif.core_clk);
        pulse_core_reset();
        rise = vif.cycle;
        read_id = lite.post_read(REG_FIELDS);
        wait_for(write_id);
        wait_for(read_id);
        if (lite.response_of[read_id] != OKAY) fail($sformatf("read after the core reset (offset %0d) not OKAY", k));
        if (lite.accept_cycle_of[write_id] > rise) begin
          if (lite.response_of[write_id] != OKAY) fail("write taken after the core reset not OKAY");
          if (lite.data_of[read_id] !== value) begin
            fail($sformatf("FIELDS reads %0d after a write taken after the core reset, expected %0d",
                           lite.data_of[read_id], value));
          end
        end else if (lite.data_of[read_id] !== 32'h8) begin
          fail($sformatf("FIELDS reads %0d after a core reset at offset %0d, expected the reset value 8",
                         lite.data_of[read_id], k));
        end
      end
      for (int unsigned k = 0; k <= access_cycles + 4; k++) begin
        int read_id;
        int next_id;
        lite_edge();
        read_id = lite.post_read(REG_ID);
        repeat (k) @(negedge vif.core_clk);
        pulse_core_reset();
        next_id = lite.post_read(REG_ID);
        wait_for(read_id);
        wait_for(next_id);
        if (lite.response_of[read_id] == OKAY && lite.data_of[read_id] !== ID_VALUE) begin
          fail($sformatf("ID read %08h with a core reset at offset %0d", lite.data_of[read_id], k));
        end
        if (lite.response_of[next_id] != OKAY || lite.data_of[next_id] !== ID_VALUE) begin
          fail($sformatf("ID read right after the core reset gave %08h, response %0d", lite.data_of[next_id],
                         lite.response_of[next_id]));
        end
      end

      // a complete job after it all
      set_traffic(GAP_RANDOM, 20, 70, 5);
      job = new_job(5);
      stream = new;
      add_uniform(stream, 40, 5, 16, 300, random);
      stream.pack();
      run_job(job, stream, "after the core reset sweep");

      // a job after a long idle period
      poll_status(4000, status_value(0), "after a job");
      set_traffic(GAP_NONE, 0, 100, 0);
      job = new_job(8);
      stream = new;
      add_full_load(stream, 40, random);
      stream.pack();
      run_job(job, stream, "after a long idle period");

      // core reset after a long idle period, at the minimum length
      poll_status(4000, status_value(0), "before a core reset in idle");
      lite_edge();
      $display("[%0d] core reset in idle", vif.cycle);
      pulse_core_reset();
      repeat (4) @(negedge vif.core_clk);
      check_reset_values("after a core reset in idle");
      if (vif.tready !== 1'b0) fail("TREADY high after a core reset in idle");
      job = new_job(8);
      stream = new;
      add_full_load(stream, 40, random);
      stream.pack();
      run_job(job, stream, "after a core reset in idle");

      // core reset in partial load between beats, in a short input gap and in one that egress outlasts
      foreach (gap_cycles[g]) begin
        job = new_job(3);
        stream = new;
        add_uniform(stream, 60, 3, 64, 512, random);
        stream.pack();
        set_traffic(GAP_ALTERNATE, 0, 100, 0);
        source.pause_every = 40;
        source.pause_cycles = gap_cycles[g];
        start_background_job(job, stream, trace);
        waited = vif.cycle + 20000;
        while (!(source.pauses >= 2 && source.pause_left > 0) && vif.cycle < waited) @(negedge vif.core_clk);
        repeat (reset_delay[g]) @(negedge vif.core_clk);
        if (source.pause_left == 0) fail($sformatf("no input gap of %0d cycles open for the core reset", gap_cycles[g]));
        if (g == 1 && !egress_quiet(100)) fail("egress still busy late in a long input gap");
        $display("[%0d] core reset %0d cycles into an input gap of %0d, %0d of %0d beats in, %0d write beats out",
                 vif.cycle, reset_delay[g], gap_cycles[g], source.accepted, stream.beats.size(), slave.write_beats);
        pulse_core_reset();
        repeat (4) @(negedge vif.core_clk);
        check_reset_values($sformatf("after a core reset in an input gap of %0d cycles", gap_cycles[g]));
        if (vif.tready !== 1'b0) fail("TREADY high after a core reset in partial load");
        job = new_job(3);
        stream = new;
        add_uniform(stream, 60, 3, 64, 512, random);
        stream.pack();
        set_traffic(GAP_ALTERNATE, 0, 100, 0);
        run_job(job, stream, $sformatf("after a core reset in an input gap of %0d cycles", gap_cycles[g]));
      end
    endtask

    task run_reset_lite();
      r2c_job job;
      r2c_stream stream;
      job_trace_t trace;
      r2c_result result;
      int unsigned access_cycles;
      logic [31:0] fields_now;

      // lite reset in mid-job, which the job survives
      job = new_job(5);
      stream = new;
      add_uniform(stream, 60, 5, 40, 400, random);
      stream.pack();
      result = r2c_model::run(job, stream);
      set_traffic(GAP_RANDOM, 10, 80, 3);
      reg_write(REG_IRQ_ENABLE, 32'h1);
      start_background_job(job, stream, trace);
      while (source.accepted < stream.beats.size() / 3) @(negedge vif.core_clk);
      $display("[%0d] lite reset in mid-job, %0d of %0d beats in", vif.cycle, source.accepted, stream.beats.size());
      begin
        int id = lite.post_read(REG_STATUS);
        repeat (3) @(negedge vif.core_clk);
        pulse_lite_reset();
        wait_for(id);
      end
      reg_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after a lite reset");
      reg_expect(REG_FIELDS, 32'h5, "FIELDS after a lite reset");
      wait_done(trace, 40000);
      check_job(job, result, 0, CHECK_EXACT, trace);

      // the interrupt drops in a lite reset and comes back after it
      job = new_job(2);
      stream = new;
      add_uniform(stream, 8, 2, 20, 100, random);
      stream.pack();
      result = r2c_model::run(job, stream);
      start_background_job(job, stream, trace);
      wait_done(trace, 20000);
      repeat (8) @(negedge vif.core_clk);
      if (vif.irq !== 1'b1) fail("irq low after a job with IRQ_ENABLE set");
      pulse_lite_reset();
      repeat (16) @(negedge vif.core_clk);
      if (vif.irq !== 1'b1) fail("irq did not come back after the lite reset");
      check_job(job, result, 0, CHECK_EXACT, trace);
      repeat (8) @(negedge vif.core_clk);
      if (vif.irq !== 1'b0) fail("irq high after IRQ_STATUS was cleared");
      reg_write(REG_IRQ_ENABLE, 32'h0);

      // sweep a lite reset over the cycles of a write, then of a read
      measure_access(access_cycles);
      $display("[%0d] lite reset swept over a register write and a read", vif.cycle);
      reg_read(REG_FIELDS, fields_now);
      for (int unsigned k = 0; k <= access_cycles + 4; k++) begin
        int write_id;
        int read_id;
        logic [31:0] value = 32'(1 + (fields_now + k) % 8);
        lite_edge();
        write_id = lite.post_write(REG_FIELDS, value);
        repeat (k) @(negedge vif.core_clk);
        pulse_lite_reset();
        read_id = lite.post_read(REG_FIELDS);
        wait_for(write_id);
        wait_for(read_id);
        if (lite.response_of[read_id] != OKAY) fail($sformatf("read after the lite reset (offset %0d) not OKAY", k));
        if (lite.response_of[write_id] != OKAY && lite.response_of[write_id] != CANCELLED) begin
          fail($sformatf("write cut by a lite reset answered %0d", lite.response_of[write_id]));
        end
        if (lite.response_of[write_id] == OKAY && lite.data_of[read_id] !== value) begin
          fail($sformatf("FIELDS reads %0d after an answered write of %0d", lite.data_of[read_id], value));
        end
        if (lite.data_of[read_id] !== value && lite.data_of[read_id] !== fields_now) begin
          fail($sformatf("FIELDS reads %0d after a lite reset at offset %0d, expected %0d or %0d",
                         lite.data_of[read_id], k, fields_now, value));
        end
        fields_now = lite.data_of[read_id];
      end
      for (int unsigned k = 0; k <= access_cycles + 4; k++) begin
        int read_id;
        int next_id;
        lite_edge();
        read_id = lite.post_read(REG_ID);
        repeat (k) @(negedge vif.core_clk);
        pulse_lite_reset();
        next_id = lite.post_read(REG_ID);
        wait_for(read_id);
        wait_for(next_id);
        if (lite.response_of[read_id] == OKAY && lite.data_of[read_id] !== ID_VALUE) begin
          fail($sformatf("ID read %08h with a lite reset at offset %0d", lite.data_of[read_id], k));
        end
        if (lite.response_of[next_id] != OKAY || lite.data_of[next_id] !== ID_VALUE) begin
          fail("ID read right after the lite reset failed");
        end
      end

      // both resets together, swept over a write
      $display("[%0d] both resets swept over a register write", vif.cycle);
      for (int unsigned k = 0; k <= access_cycles + 4; k += 2) begin
        int write_id;
        int read_id;
        lite_edge();
        write_id = lite.post_write(REG_FIELDS, 32'h3);
        repeat (k) @(negedge vif.core_clk);
        pulse_both_resets();
        read_id = lite.post_read(REG_FIELDS);
        wait_for(write_id);
        wait_for(read_id);
        if (lite.response_of[read_id] != OKAY || lite.data_of[read_id] !== 32'h8) begin
          fail($sformatf("FIELDS reads %0d (response %0d) after both resets at offset %0d",
                         lite.data_of[read_id], lite.response_of[read_id], k));
        end
      end

      // both resets in mid-job, then a complete job
      job = new_job(6);
      stream = new;
      add_uniform(stream, 40, 6, 40, 300, random);
      stream.pack();
      set_traffic(GAP_NONE, 0, 100, 0);
      start_background_job(job, stream, trace);
      while (source.accepted < stream.beats.size() / 2) @(negedge vif.core_clk);
      $display("[%0d] both resets in mid-job", vif.cycle);
      pulse_both_resets();
      repeat (2) @(negedge vif.core_clk);
      check_reset_values("after both resets");
      if (vif.tready !== 1'b0) fail("TREADY high after both resets");
      clean_job("after both resets");
    endtask

    // Run one test by name
    task run(string test);
      case (test)
        "maxlen": cycle_limit = 400000;
        "offsets", "backpressure", "errors": cycle_limit = 150000;
        default: cycle_limit = 100000;
      endcase
      power_on_reset();
      case (test)
        "workload": run_workload();
        "idle": run_idle();
        "partial": run_partial();
        "backpressure": run_backpressure();
        "multirecord": run_multirecord();
        "offsets": run_offsets();
        "maxlen": run_maxlen();
        "longfield": run_longfield();
        "errors": run_errors();
        "registers": run_registers();
        "reset_core": run_reset_core();
        "reset_lite": run_reset_lite();
        default: fail($sformatf("unknown test %s", test));
      endcase
      repeat (20) @(negedge vif.core_clk);
    endtask
  endclass

endpackage
