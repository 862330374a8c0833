// Clock gate checks

// One gate against its rule
// A gate counts as open at an edge of its own clock when the wrapper's
// enable or scan_en is not 0 there, which is what the ICG latches. A bank
// gate below a closed unit gate sees no edge, so it is judged only when its
// parent is open. An unknown enable counts as open.
module r2c_gate_rule #(
  parameter string NAME = "",
  parameter string RULE = ""
) (
  input logic            clk,
  input logic            reset,
  input logic            parent_open,
  input logic            enable,
  input logic            scan_en,
  input logic            allowed,
  input logic            idle,
  input longint unsigned cycle
);

  import r2c_scoreboard_pkg::*;

  localparam int PRINTED = 5;

  logic            open;
  int unsigned     errors = 0;

  assign open = parent_open !== 1'b0 && (enable | scan_en) !== 1'b0;

  task automatic report(string why);
    errors++;
    if (errors <= PRINTED) begin
      fail($sformatf("gate %s open at cycle %0d %s (enable %b, scan_en %b)", NAME, cycle, why, enable, scan_en));
      if (errors == PRINTED) $display("[%0d] gate %s: further failures are counted, not printed", cycle, NAME);
    end else begin
      failures++;
    end
  endtask

  always @(posedge clk) begin
    if (reset === 1'b0 && open) begin
      if (allowed !== 1'b1) report(RULE);
      else if (idle === 1'b1) report("in idle");
    end
  end

endmodule

// Every unit and bank gate of the design
module r2c_gate_checks (
  input logic core_clk,
  input logic s_axis_tvalid,
  input logic s_axis_tready
);

  import r2c_scoreboard_pkg::*;

  localparam int COLUMNS = 8;
  localparam int SOURCES = COLUMNS + 1;

  logic            clock;
  logic            reset;
  logic            reset_seen = 1'b0;
  logic            reset_before;
  logic            clear;
  logic            running;
  logic [3:0]      fields;
  longint unsigned cycle;
  logic            idle;
  logic            handshake;

  assign clock     = core_clk;
  assign reset     = !reset_seen || u_core_reset_sync.reset !== 1'b0;
  assign clear     = u_control.clear;
  assign running   = u_control.job_running;
  assign fields    = u_control.fields_value;
  assign cycle     = saponite_r2c_tb.bus.cycle;
  assign idle      = saponite_r2c_tb.bus.gates_idle;
  assign handshake = s_axis_tvalid && s_axis_tready;

  // Judge nothing before the first internal reset, which a two-state start has not had
  always @(posedge clock) begin
    if (u_core_reset_sync.reset === 1'b1) reset_seen <= 1'b1;
  end

  // Unit gate states
  logic               front_open;
  logic [COLUMNS-1:0] column_open;
  logic               offsets_open;
  logic               egress_open;

  assign front_open   = (u_gate_front.enable | u_gate_front.scan_en) !== 1'b0;
  assign offsets_open = (u_gate_offsets.enable | u_gate_offsets.scan_en) !== 1'b0;
  assign egress_open  = (u_gate_egress.enable | u_gate_egress.scan_en) !== 1'b0;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column_open
    assign column_open[c] = (g_column[c].u_gate_column.enable | g_column[c].u_gate_column.scan_en) !== 1'b0;
  end

  // Front end work in the cycle before
  logic front_work;
  logic front_work_before;

  assign front_work = handshake || u_ingress.window_count != 0
                      || u_ingress.step_valid || u_ingress.step_flush || u_ingress.step_beat_end
                      || u_ingress.flush_pending
                      || u_parser.stage_valid || u_parser.stage_flush || u_parser.stage_beat_end;

  // Egress pending work in the cycle before
  logic [SOURCES-1:0] stored;
  logic [SOURCES-1:0] source_used;
  logic               rows_to_read;
  logic               beat_to_send;
  logic               response_owed;
  logic               done_to_report;
  logic               egress_work;
  logic               egress_work_before;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    assign stored[s]      = u_egress.g_source[s].stored_q != 0;
    assign source_used[s] = s == COLUMNS || s < fields;
  end

  assign rows_to_read   = stored != '0;
  assign beat_to_send   = u_egress.push_pointer != u_egress.send_pointer || u_egress.choice_valid
                          || u_egress.reserved_rows != 0 || u_egress.awvalid_q || u_egress.wvalid_q;
  assign response_owed  = u_egress.outstanding != 0 || u_egress.b_response_q;
  assign done_to_report = u_egress.active && !u_egress.done_q
                          && (source_used & ~u_egress.flushed_delayed) == '0;
  assign egress_work    = rows_to_read || beat_to_send || response_owed || done_to_report;

  // Columns at or above FIELDS, from the cycle after the clear to the end of the job
  logic running_before;
  logic after_clear;
  longint unsigned job_cycles;

  always @(posedge clock) begin
    reset_before       <= reset;
    front_work_before  <= front_work;
    egress_work_before <= egress_work;
    running_before     <= running;
    if (reset) begin
      after_clear <= 1'b0;
    end else if (clear) begin
      after_clear <= 1'b1;
      job_cycles  <= 0;
    end else if (after_clear && running_before && !running) begin
      after_clear <= 1'b0;
      if (fields < COLUMNS)
        $display("[%0d] gate checks: job ended, gates of columns %0d to %0d held closed for %0d cycles",
                 cycle, fields, COLUMNS - 1, job_cycles);
    end else if (after_clear && running) begin
      job_cycles <= job_cycles + 1;
    end
  end

  // Idle window
  longint unsigned idle_cycles = 0;
  int unsigned     result_opens = 0;
  logic            idle_before = 1'b0;
  logic            result_open;
  logic            result_open_before = 1'b0;

  assign result_open = (u_regs.u_gate_result.enable | u_regs.u_gate_result.scan_en) !== 1'b0;

  always @(posedge clock) begin
    if (idle === 1'b1) begin
      idle_cycles++;
      if (result_open) begin
        result_opens++;
        if (result_open_before) fail($sformatf("gate u_regs.u_gate_result open for two cycles in idle at cycle %0d", cycle));
      end
    end else if (idle_before) begin
      $display("[%0d] gate checks: idle window of %0d cycles checked, result bank open in %0d of them",
               cycle, idle_cycles, result_opens);
      if (idle_cycles < 1000) fail($sformatf("idle window of only %0d cycles", idle_cycles));
      if (result_opens == 0) fail("result bank never opened in the idle window");
      idle_cycles  = 0;
      result_opens = 0;
    end
    idle_before        <= idle === 1'b1;
    result_open_before <= idle === 1'b1 && result_open;
  end

  initial $display("gate checks: 11 unit gates and 97 bank gates");

  // Unit gates
  r2c_gate_rule #(
    .NAME ("u_gate_front"),
    .RULE ("with no reset, handshake, beat in the window or step, stage or flush bit in the cycle before, and no clear")
  ) u_front (
    .clk (clock), .reset (reset), .parent_open (1'b1),
    .enable (u_gate_front.enable), .scan_en (u_gate_front.scan_en),
    .allowed (reset_before || front_work_before || clear), .idle (idle), .cycle (cycle)
  );

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column_rules
    logic column_work;
    logic bytes_before;

    // Bytes received in one cycle are merged in the next
    always @(posedge clock) bytes_before <= !reset && u_parser.column_valid[c] === 1'b1;

    assign column_work = u_parser.column_valid[c] || u_egress.read_request[c]
                         || g_column[c].u_column.c0_valid || g_column[c].u_column.c0_flush
                         || g_column[c].u_column.c0_write || g_column[c].u_column.macro_ce;

    r2c_gate_rule #(
      .NAME ($sformatf("g_column[%0d].u_gate_column", c)),
      .RULE ("with none of its receive, read request, C0 or macro bits set, and no clear")
    ) u_unit (
      .clk (clock), .reset (reset), .parent_open (1'b1),
      .enable (g_column[c].u_gate_column.enable), .scan_en (g_column[c].u_gate_column.scan_en),
      .allowed (reset_before || clear || column_work), .idle (idle), .cycle (cycle)
    );

    r2c_gate_rule #(
      .NAME ($sformatf("g_column[%0d].u_gate_column", c)),
      .RULE ("during a job whose FIELDS is at or below its column")
    ) u_unused (
      .clk (clock), .reset (reset), .parent_open (1'b1),
      .enable (g_column[c].u_gate_column.enable), .scan_en (g_column[c].u_gate_column.scan_en),
      .allowed (!(after_clear && running && !clear && c >= fields)), .idle (1'b0), .cycle (cycle)
    );

    r2c_gate_rule #(
      .NAME ($sformatf("g_column[%0d].u_column.u_gate_capture", c)),
      .RULE ("without bytes for the column")
    ) u_capture (
      .clk (clock), .reset (reset), .parent_open (column_open[c]),
      .enable (g_column[c].u_column.u_gate_capture.enable), .scan_en (g_column[c].u_column.u_gate_capture.scan_en),
      .allowed (u_parser.column_valid[c]), .idle (idle), .cycle (cycle)
    );

    r2c_gate_rule #(
      .NAME ($sformatf("g_column[%0d].u_column.u_gate_open_row", c)),
      .RULE ("without a merge")
    ) u_open_row (
      .clk (clock), .reset (reset), .parent_open (column_open[c]),
      .enable (g_column[c].u_column.u_gate_open_row.enable), .scan_en (g_column[c].u_column.u_gate_open_row.scan_en),
      .allowed (bytes_before), .idle (idle), .cycle (cycle)
    );

    r2c_gate_rule #(
      .NAME ($sformatf("g_column[%0d].u_column.u_gate_write_data", c)),
      .RULE ("without a row write")
    ) u_write_data (
      .clk (clock), .reset (reset), .parent_open (column_open[c]),
      .enable (g_column[c].u_column.u_gate_write_data.enable), .scan_en (g_column[c].u_column.u_gate_write_data.scan_en),
      .allowed (g_column[c].u_column.c0_write), .idle (idle), .cycle (cycle)
    );
  end

  r2c_gate_rule #(
    .NAME ("u_gate_offsets"),
    .RULE ("with none of its record, read request, O0, macro or read data bits set, and no clear")
  ) u_offsets_unit (
    .clk (clock), .reset (reset), .parent_open (1'b1),
    .enable (u_gate_offsets.enable), .scan_en (u_gate_offsets.scan_en),
    .allowed (reset_before || clear || u_parser.record_valid || u_egress.read_request[COLUMNS]
              || u_offsets.o0_valid || u_offsets.o0_flush || u_offsets.macro_ce
              || u_offsets.read_returning),
    .idle (idle), .cycle (cycle)
  );

  r2c_gate_rule #(
    .NAME ("u_gate_egress"),
    .RULE ("with no reset and no pending work in the cycle before, and no clear")
  ) u_egress_unit (
    .clk (clock), .reset (reset), .parent_open (1'b1),
    .enable (u_gate_egress.enable), .scan_en (u_gate_egress.scan_en),
    .allowed (reset_before || egress_work_before || clear), .idle (idle), .cycle (cycle)
  );

  // Ingress banks
  for (genvar s = 0; s < 4; s++) begin : g_window_rules
    r2c_gate_rule #(
      .NAME ($sformatf("u_ingress.g_window[%0d].u_gate_window", s)),
      .RULE ("without a handshake into its slot")
    ) u_window (
      .clk (clock), .reset (reset), .parent_open (1'b1),
      .enable (u_ingress.g_window[s].u_gate_window.enable), .scan_en (u_ingress.g_window[s].u_gate_window.scan_en),
      .allowed (handshake && u_ingress.window_write == s), .idle (idle), .cycle (cycle)
    );
  end

  r2c_gate_rule #(
    .NAME ("u_ingress.u_gate_current"),
    .RULE ("without the clear or a beat that the loop starts")
  ) u_current (
    .clk (clock), .reset (reset), .parent_open (front_open),
    .enable (u_ingress.u_gate_current.enable), .scan_en (u_ingress.u_gate_current.scan_en),
    .allowed (clear || u_ingress.beat_taken), .idle (idle), .cycle (cycle)
  );

  r2c_gate_rule #(
    .NAME ("u_ingress.u_gate_waiting"),
    .RULE ("without the clear, a handshake or a beat that the loop starts")
  ) u_waiting (
    .clk (clock), .reset (reset), .parent_open (1'b1),
    .enable (u_ingress.u_gate_waiting.enable), .scan_en (u_ingress.u_gate_waiting.scan_en),
    .allowed (clear || handshake || u_ingress.beat_taken), .idle (idle), .cycle (cycle)
  );

  r2c_gate_rule #(
    .NAME ("u_ingress.u_gate_step"),
    .RULE ("without a loop step")
  ) u_step (
    .clk (clock), .reset (reset), .parent_open (front_open),
    .enable (u_ingress.u_gate_step.enable), .scan_en (u_ingress.u_gate_step.scan_en),
    .allowed (u_ingress.step_go), .idle (idle), .cycle (cycle)
  );

  r2c_gate_rule #(
    .NAME ("u_ingress.u_gate_header"),
    .RULE ("without a header step")
  ) u_header (
    .clk (clock), .reset (reset), .parent_open (front_open),
    .enable (u_ingress.u_gate_header.enable), .scan_en (u_ingress.u_gate_header.scan_en),
    .allowed (u_ingress.step_go && u_ingress.header_due), .idle (idle), .cycle (cycle)
  );

  // Parser banks
  r2c_gate_rule #(
    .NAME ("u_parser.u_gate_stage"),
    .RULE ("without a step")
  ) u_stage (
    .clk (clock), .reset (reset), .parent_open (front_open),
    .enable (u_parser.u_gate_stage.enable), .scan_en (u_parser.u_gate_stage.scan_en),
    .allowed (u_parser.step_valid), .idle (idle), .cycle (cycle)
  );

  r2c_gate_rule #(
    .NAME ("u_parser.u_gate_prefix"),
    .RULE ("without a header step")
  ) u_prefix (
    .clk (clock), .reset (reset), .parent_open (front_open),
    .enable (u_parser.u_gate_prefix.enable), .scan_en (u_parser.u_gate_prefix.scan_en),
    .allowed (u_parser.step_valid && u_parser.step_header), .idle (idle), .cycle (cycle)
  );

  r2c_gate_rule #(
    .NAME ("u_parser.u_gate_slice"),
    .RULE ("without a beat's first live slice")
  ) u_slice (
    .clk (clock), .reset (reset), .parent_open (front_open),
    .enable (u_parser.u_gate_slice.enable), .scan_en (u_parser.u_gate_slice.scan_en),
    .allowed (u_parser.slice_live && u_parser.stage_beat_start), .idle (idle), .cycle (cycle)
  );

  for (genvar c = 0; c < COLUMNS; c++) begin : g_output_rules
    r2c_gate_rule #(
      .NAME ($sformatf("u_parser.g_output[%0d].u_gate_output", c)),
      .RULE ("without the clear or bytes for its column")
    ) u_output (
      .clk (clock), .reset (reset), .parent_open (front_open),
      .enable (u_parser.g_output[c].u_gate_output.enable), .scan_en (u_parser.g_output[c].u_gate_output.scan_en),
      .allowed (clear || u_parser.active[c]), .idle (idle), .cycle (cycle)
    );
  end

  r2c_gate_rule #(
    .NAME ("u_parser.u_gate_record"),
    .RULE ("without a record's end")
  ) u_parser_record (
    .clk (clock), .reset (reset), .parent_open (front_open),
    .enable (u_parser.u_gate_record.enable), .scan_en (u_parser.u_gate_record.scan_en),
    .allowed (u_parser.record_done), .idle (idle), .cycle (cycle)
  );

  // Offsets banks
  r2c_gate_rule #(
    .NAME ("u_offsets.u_gate_record"),
    .RULE ("without a record's row")
  ) u_offsets_record (
    .clk (clock), .reset (reset), .parent_open (offsets_open),
    .enable (u_offsets.u_gate_record.enable), .scan_en (u_offsets.u_gate_record.scan_en),
    .allowed (u_parser.record_valid), .idle (idle), .cycle (cycle)
  );

  // A record's row is loaded into the macro inputs in the cycle after it ends
  logic record_before;

  always @(posedge clock) record_before <= !reset && u_parser.record_valid === 1'b1;

  r2c_gate_rule #(
    .NAME ("u_offsets.u_gate_write_data"),
    .RULE ("without a row write")
  ) u_offsets_write_data (
    .clk (clock), .reset (reset), .parent_open (offsets_open),
    .enable (u_offsets.u_gate_write_data.enable), .scan_en (u_offsets.u_gate_write_data.scan_en),
    .allowed (record_before), .idle (idle), .cycle (cycle)
  );

  r2c_gate_rule #(
    .NAME ("u_offsets.u_gate_read_data"),
    .RULE ("without read data at the macros")
  ) u_offsets_read_data (
    .clk (clock), .reset (reset), .parent_open (offsets_open),
    .enable (u_offsets.u_gate_read_data.enable), .scan_en (u_offsets.u_gate_read_data.scan_en),
    .allowed (u_offsets.read_returning), .idle (idle), .cycle (cycle)
  );

  // Egress banks
  for (genvar p = 0; p < 2; p++) begin : g_channel_rules
    logic returning;

    // Channel 0 reads columns 0, 1, 4 and 5, channel 1 columns 2, 3, 6 and 7
    assign returning = g_column[2 * p].u_column.read_returning || g_column[2 * p + 1].u_column.read_returning
                       || g_column[2 * p + 4].u_column.read_returning || g_column[2 * p + 5].u_column.read_returning;

    r2c_gate_rule #(
      .NAME ($sformatf("u_egress.g_channel[%0d].u_gate_channel", p)),
      .RULE ("without read data at one of its macros")
    ) u_channel (
      .clk (clock), .reset (reset), .parent_open (egress_open),
      .enable (u_egress.g_channel[p].u_gate_channel.enable), .scan_en (u_egress.g_channel[p].u_gate_channel.scan_en),
      .allowed (returning), .idle (idle), .cycle (cycle)
    );
  end

  r2c_gate_rule #(
    .NAME ("u_egress.u_gate_arrival"),
    .RULE ("without a row arriving")
  ) u_arrival (
    .clk (clock), .reset (reset), .parent_open (egress_open),
    .enable (u_egress.u_gate_arrival.enable), .scan_en (u_egress.u_gate_arrival.scan_en),
    .allowed (u_egress.request_valid[3]), .idle (idle), .cycle (cycle)
  );

  for (genvar i = 0; i < 8; i++) begin : g_slot_rules
    r2c_gate_rule #(
      .NAME ($sformatf("u_egress.g_slot[%0d].u_gate_slot", i)),
      .RULE ("without a row parked in its slot")
    ) u_slot (
      .clk (clock), .reset (reset), .parent_open (egress_open),
      .enable (u_egress.g_slot[i].u_gate_slot.enable), .scan_en (u_egress.g_slot[i].u_gate_slot.scan_en),
      .allowed (u_egress.arrival_valid && !u_egress.arrival_bypass && u_egress.slot_free_select[i]),
      .idle (idle), .cycle (cycle)
    );
  end

  r2c_gate_rule #(
    .NAME ("u_egress.u_gate_w"),
    .RULE ("without a W beat taken")
  ) u_w (
    .clk (clock), .reset (reset), .parent_open (egress_open),
    .enable (u_egress.u_gate_w.enable), .scan_en (u_egress.u_gate_w.scan_en),
    .allowed (u_egress.w_take), .idle (idle), .cycle (cycle)
  );

  r2c_gate_rule #(
    .NAME ("u_egress.u_gate_aw"),
    .RULE ("without an AW load")
  ) u_aw (
    .clk (clock), .reset (reset), .parent_open (egress_open),
    .enable (u_egress.u_gate_aw.enable), .scan_en (u_egress.u_gate_aw.scan_en),
    .allowed (u_egress.aw_load), .idle (idle), .cycle (cycle)
  );

  r2c_gate_rule #(
    .NAME ("u_egress.u_gate_choice"),
    .RULE ("without a grant")
  ) u_choice (
    .clk (clock), .reset (reset), .parent_open (egress_open),
    .enable (u_egress.u_gate_choice.enable), .scan_en (u_egress.u_gate_choice.scan_en),
    .allowed (u_egress.fire), .idle (idle), .cycle (cycle)
  );

  for (genvar s = 0; s < SOURCES; s++) begin : g_row_count_rules
    r2c_gate_rule #(
      .NAME ($sformatf("u_egress.g_source[%0d].u_gate_row_count", s)),
      .RULE ("without the clear or a burst of its source")
    ) u_row_count (
      .clk (clock), .reset (reset), .parent_open (egress_open),
      .enable (u_egress.g_source[s].u_gate_row_count.enable), .scan_en (u_egress.g_source[s].u_gate_row_count.scan_en),
      .allowed (clear || (u_egress.choice_new && u_egress.choice_select[s])), .idle (idle), .cycle (cycle)
    );
  end

  // Source stored-row copies on the free clock
  for (genvar s = 0; s < SOURCES; s++) begin : g_stored_rules
    logic [8:0] stored_rows;

    // Compare with the source's own count rather than egress's input port
    if (s < COLUMNS) begin : g_column_count
      assign stored_rows = 9'(g_column[s].u_column.stored_rows);
    end else begin : g_offsets_count
      assign stored_rows = u_offsets.stored_rows;
    end

    r2c_gate_rule #(
      .NAME ($sformatf("u_egress.g_source[%0d].u_gate_stored", s)),
      .RULE ("without the clear or a change of the source's stored rows")
    ) u_stored (
      .clk (clock), .reset (reset), .parent_open (1'b1),
      .enable (u_egress.g_source[s].u_gate_stored.enable), .scan_en (u_egress.g_source[s].u_gate_stored.scan_en),
      .allowed (clear || stored_rows != 9'(u_egress.g_source[s].stored_q)), .idle (idle), .cycle (cycle)
    );
  end

  // Source burst banks
  for (genvar s = 0; s < SOURCES; s++) begin : g_burst_rules
    r2c_gate_rule #(
      .NAME ($sformatf("u_egress.g_source[%0d].u_gate_burst", s)),
      .RULE ("without the clear, a grant or a row read of its source, or a change of its burst choice")
    ) u_burst (
      .clk (clock), .reset (reset), .parent_open (egress_open),
      .enable (u_egress.g_source[s].u_gate_burst.enable), .scan_en (u_egress.g_source[s].u_gate_burst.scan_en),
      .allowed (clear || (u_egress.fire && u_egress.grant_select[s]) || u_egress.read_request_delayed[s]
                || u_egress.g_source[s].choice_moves),
      .idle (idle), .cycle (cycle)
    );
  end

  // Register file and counters on the free clock
  r2c_gate_rule #(
    .NAME ("u_control.u_gate_config"),
    .RULE ("without a register write")
  ) u_config (
    .clk (clock), .reset (reset), .parent_open (1'b1),
    .enable (u_control.u_gate_config.enable), .scan_en (u_control.u_gate_config.scan_en),
    .allowed (u_control.write_enable), .idle (idle), .cycle (cycle)
  );

  r2c_gate_rule #(
    .NAME ("u_control.u_gate_records"),
    .RULE ("without the clear or a record")
  ) u_records (
    .clk (clock), .reset (reset), .parent_open (1'b1),
    .enable (u_control.u_gate_records.enable), .scan_en (u_control.u_gate_records.scan_en),
    .allowed (clear || u_control.record_valid), .idle (idle), .cycle (cycle)
  );

  r2c_gate_rule #(
    .NAME ("u_control.u_gate_beats_in"),
    .RULE ("without the clear or an accepted beat")
  ) u_beats_in (
    .clk (clock), .reset (reset), .parent_open (1'b1),
    .enable (u_control.u_gate_beats_in.enable), .scan_en (u_control.u_gate_beats_in.scan_en),
    .allowed (clear || u_control.beat_accepted), .idle (idle), .cycle (cycle)
  );

  r2c_gate_rule #(
    .NAME ("u_control.u_gate_write_beats"),
    .RULE ("without the clear or a write beat")
  ) u_write_beats (
    .clk (clock), .reset (reset), .parent_open (1'b1),
    .enable (u_control.u_gate_write_beats.enable), .scan_en (u_control.u_gate_write_beats.scan_en),
    .allowed (clear || u_control.write_beat), .idle (idle), .cycle (cycle)
  );

  r2c_gate_rule #(
    .NAME ("u_control.u_gate_bursts"),
    .RULE ("without the clear or a burst")
  ) u_bursts (
    .clk (clock), .reset (reset), .parent_open (1'b1),
    .enable (u_control.u_gate_bursts.enable), .scan_en (u_control.u_gate_bursts.scan_en),
    .allowed (clear || u_control.burst_issued), .idle (idle), .cycle (cycle)
  );

  r2c_gate_rule #(
    .NAME ("u_control.u_gate_stall_cycles"),
    .RULE ("without the clear or a stall cycle")
  ) u_stall_cycles (
    .clk (clock), .reset (reset), .parent_open (1'b1),
    .enable (u_control.u_gate_stall_cycles.enable), .scan_en (u_control.u_gate_stall_cycles.scan_en),
    .allowed (clear || u_control.stall_cycle), .idle (idle), .cycle (cycle)
  );

  r2c_gate_rule #(
    .NAME ("u_control.u_gate_job_cycles_low"),
    .RULE ("without the clear or a job cycle")
  ) u_job_cycles_low (
    .clk (clock), .reset (reset), .parent_open (1'b1),
    .enable (u_control.u_gate_job_cycles_low.enable), .scan_en (u_control.u_gate_job_cycles_low.scan_en),
    .allowed (clear || running), .idle (idle), .cycle (cycle)
  );

  r2c_gate_rule #(
    .NAME ("u_control.u_gate_job_cycles_high"),
    .RULE ("without the clear or a carry")
  ) u_job_cycles_high (
    .clk (clock), .reset (reset), .parent_open (1'b1),
    .enable (u_control.u_gate_job_cycles_high.enable), .scan_en (u_control.u_gate_job_cycles_high.scan_en),
    .allowed (clear || (running && u_control.job_cycles_low == 4'd15)), .idle (idle), .cycle (cycle)
  );

  r2c_gate_rule #(
    .NAME ("u_regs.u_gate_result"),
    .RULE ("without a register access")
  ) u_result (
    .clk (clock), .reset (reset), .parent_open (1'b1),
    .enable (u_regs.u_gate_result.enable), .scan_en (u_regs.u_gate_result.scan_en),
    .allowed (u_regs.access_valid), .idle (1'b0), .cycle (cycle)
  );

endmodule

bind saponite_r2c r2c_gate_checks u_gate_checks (
  .core_clk      (core_clk),
  .s_axis_tvalid (s_axis_tvalid),
  .s_axis_tready (s_axis_tready)
);
