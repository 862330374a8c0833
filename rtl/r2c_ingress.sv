// Stream ingress and record-start loop

module r2c_ingress #(
  parameter int COLUMNS = 8
) (
  input  logic                 clk,
  input  logic                 free_clk,
  input  logic                 reset,
  input  logic                 clear,
  input  logic                 scan_en,
  input  logic                 clock_enable,
  input  logic                 job_running,
  input  logic                 drop_stream,
  input  logic [3:0]           fields,
  input  logic [COLUMNS-1:0]   column_almost_full,
  input  logic                 offsets_almost_full,

  input  logic [255:0]         s_axis_tdata,
  input  logic [31:0]          s_axis_tkeep,
  input  logic                 s_axis_tlast,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,

  output logic                 beat_accepted,
  output logic                 stall_cycle,
  output logic [3:0][255:0]    window_data,

  input  logic                 record_failed,
  input  logic                 slot_release,
  output logic                 step_valid,
  output logic                 step_header,
  output logic [5:0]           step_start,
  output logic [15:0]          step_length,
  output logic [127:0]         step_fields,
  output logic                 step_record_end,
  output logic [2:0]           step_error,
  output logic                 step_cut,
  output logic [1:0]           step_slot,
  output logic                 step_beat_start,
  output logic                 step_beat_end,
  output logic                 step_flush,
  output logic                 ingress_busy
);

  localparam int SLOTS = 4;
  localparam int LANES = 32;

  // Error codes of the loop
  localparam logic [2:0] CODE_NONE   = 3'd0;
  localparam logic [2:0] CODE_SHORT  = 3'd1;
  localparam logic [2:0] CODE_HEADER = 3'd2;
  localparam logic [2:0] CODE_KEEP   = 3'd4;
  localparam logic [2:0] CODE_LAST   = 3'd5;

  logic                   ready;
  logic                   handshake;
  logic                   stream_closed;
  logic                   flush_pending;

  logic [SLOTS-1:0][31:0] window_keep;
  logic [SLOTS-1:0]       window_last;
  logic [1:0]             window_write;
  logic [2:0]             window_count;
  logic [2:0]             window_count_next;

  logic [LANES-1:0][SLOTS-1:0] window_current;
  logic                   serializing;
  logic [5:0]             record_start;
  logic [11:0]            record_beats;
  logic                   header_due;
  logic                   dropping;
  logic                   stream_finished;

  // Take the handshake at the pins
  assign s_axis_tready = ready & ~reset;
  assign handshake = s_axis_tvalid & s_axis_tready;

  // Write each beat once, into slot n mod 4
  logic [SLOTS-1:0] window_load;
  logic [SLOTS-1:0] window_clk;

  for (genvar s = 0; s < SLOTS; s++) begin : g_window
    assign window_load[s] = reset | (handshake & (window_write == 2'(s)));

    r2c_clock_gate u_gate_window (
      .clk       (free_clk),
      .enable    (window_load[s]),
      .scan_en   (scan_en),
      .gated_clk (window_clk[s])
    );

    logic [255:0] slot_data;
    logic [31:0]  slot_keep;
    logic         slot_last;

    always_ff @(posedge window_clk[s]) begin
      slot_data <= s_axis_tdata;
      slot_keep <= s_axis_tkeep;
      slot_last <= s_axis_tlast;
    end

    assign window_data[s] = slot_data;
    assign window_keep[s] = slot_keep;
    assign window_last[s] = slot_last;
  end

  // Count the slots held until the stage has taken the last slice of their beat
  assign window_count_next = window_count + {2'd0, handshake} - {2'd0, slot_release};

  always_ff @(posedge free_clk) begin
    if (reset | clear) begin
      window_write <= 2'd0;
      window_count <= 3'd0;
    end else begin
      if (handshake) begin
        window_write <= window_write + 2'd1;
      end
      window_count <= window_count_next;
    end
  end

  // Select the loop's two beats lane by lane. window_current points at the
  // first beat that the loop has not started, and the slot below it holds the
  // one it started last. Each lane has its own copy of this one-hot pointer to
  // keep a select net of several hundred loads off the data leg of the loop.
  // While no beat waits, the new beat's select stays on the held slot, so that
  // the loop's logic does not see the stale slot before the next beat lands in
  // it.
  logic [LANES-1:0]            lane_waiting;
  logic [LANES-1:0][SLOTS-1:0] new_select;
  logic [LANES-1:0][SLOTS-1:0] held_select;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_select
    assign held_select[lane] = {window_current[lane][0], window_current[lane][SLOTS-1:1]};
    assign new_select[lane] = lane_waiting[lane] ? window_current[lane] : held_select[lane];
  end

  logic [255:0] new_data;
  logic [31:0]  new_keep;
  logic         new_last;
  logic [255:0] held_data;
  logic [31:0]  held_keep;
  logic         held_last;

  always_comb begin
    new_data = '0;
    new_keep = '0;
    held_data = '0;
    held_keep = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (new_select[lane][slot]) begin
          new_data[8*lane +: 8] = new_data[8*lane +: 8] | window_data[slot][8*lane +: 8];
          new_keep[lane] = new_keep[lane] | window_keep[slot][lane];
        end
        if (held_select[lane][slot]) begin
          held_data[8*lane +: 8] = held_data[8*lane +: 8] | window_data[slot][8*lane +: 8];
          held_keep[lane] = held_keep[lane] | window_keep[slot][lane];
        end
      end
    end
  end

  assign new_last = |(new_select[LANES-1] & window_last);
  assign held_last = |(held_select[LANES-1] & window_last);

  // Find a beat that the loop has not started
  logic [1:0] current_slot;
  logic       beat_waiting;

  assign current_slot = {window_current[0][3] | window_current[0][2], window_current[0][3] | window_current[0][1]};
  assign beat_waiting = current_slot != window_write;

  // Select the beat of this step
  logic [255:0] current_data;
  logic [31:0]  current_keep;
  logic         current_last;
  logic         beat_present;

  assign current_keep = serializing ? held_keep : new_keep;
  assign current_last = serializing ? held_last : new_last;
  assign beat_present = serializing | beat_waiting;

  // Check TKEEP and count the bytes of the TLAST beat
  logic       keep_full;
  logic       keep_run;
  logic       keep_error;
  logic [5:0] keep_count;

  assign keep_full = &current_keep;
  assign keep_run = current_keep[0] & ~|(~current_keep[30:0] & current_keep[31:1]);
  assign keep_error = ~serializing & (current_last ? ~keep_run : ~keep_full);

  // Encode the run length from its top lane, since only a run from lane 0 is used
  always_comb begin
    keep_count = 6'd0;
    for (int position = 0; position < 6; position++) begin
      for (int lane = (1 << position) - 1; lane < 32; lane += 2 << position) begin
        if (lane + (1 << position) < 32) begin
          keep_count[position] = keep_count[position] | (current_keep[lane] & ~current_keep[lane + (1 << position)]);
        end else begin
          keep_count[position] = keep_count[position] | current_keep[lane];
        end
      end
    end
  end

  // Size the header here, since FIELDS changes only between jobs
  logic [4:0] header_length;
  logic [4:0] header_limit;
  logic       fields_bad;

  always_ff @(posedge clk) begin
    header_length <= {fields, 1'b0} + 5'd2;
    header_limit <= 5'd30 - {fields, 1'b0};
    fields_bad <= (fields == 4'd0) | (fields > 4'd8) | (32'(fields) > 32'(COLUMNS));
  end

  // Record-start loop. The next header starts at record_start in the beat of the
  // step (bits 4:0 the lane, bit 5 set when it began in the previous beat). Its
  // lane selects the record length, and the sum gives the following header's
  // lane and the beats to it. Keep other logic off it.
  logic [263:0] window;
  logic [15:0]  record_length;
  logic [16:0]  start_sum;

  assign window = {new_data[7:0], (serializing | record_start[5]) ? held_data : new_data};
  assign record_length = window[{1'b0, record_start[4:0], 3'b000} +: 16];
  assign start_sum = {{11{record_start[5]}}, record_start} + {1'b0, record_length};

  // Compare the length with the room after the header instead of testing the
  // sum, so that these decisions do not wait for its carry
  logic [7:0] start_wide;
  logic [6:0] room_beat;
  logic [7:0] room_limit;
  logic [7:0] room_keep;
  logic       length_small;
  logic       header_next_here;
  logic       header_ends;
  logic       header_more;
  logic       header_keep_more;
  logic       header_within_keep;

  assign start_wide = {{2{record_start[5]}}, record_start};
  assign room_beat = 7'd32 - start_wide[6:0];
  assign room_limit = {3'd0, header_limit} - start_wide;
  assign room_keep = {2'd0, keep_count} - start_wide;
  assign length_small = record_length[15:7] == 9'd0;
  assign header_next_here = length_small & (record_length[6:0] < room_beat);
  assign header_ends = length_small & (record_length[6:0] <= room_beat);
  assign header_more = ~room_limit[7] & length_small & (record_length[6:0] <= room_limit[6:0]);
  assign header_keep_more = ~room_keep[7] & length_small & (record_length[6:0] < room_keep[6:0]);
  assign header_within_keep = ~room_keep[7] & length_small & (record_length[6:0] <= room_keep[6:0]);

  // Place the next header after a step without a header, from the registers
  logic [4:0] lane;
  logic       beats_here;
  logic       beats_next;
  logic       carry_ends;
  logic       carry_more;
  logic       carry_keep_more;
  logic       carry_within_keep;

  assign lane = record_start[4:0];
  assign beats_here = record_beats == 12'd1;
  assign beats_next = record_beats == 12'd2;
  assign carry_ends = beats_here | (beats_next & (lane == 5'd0));
  assign carry_more = beats_here & (lane <= header_limit);
  assign carry_keep_more = beats_here & ({1'b0, lane} < keep_count);
  assign carry_within_keep = (beats_here & ({1'b0, lane} <= keep_count))
                           | (beats_next & (lane == 5'd0) & (keep_count == 6'd32));

  // Stay on the beat while another whole header starts in it. On the TLAST
  // beat stay while bytes remain, so that a cut header is found.
  logic next_here;
  logic record_ends;
  logic record_within_keep;
  logic more_records;

  assign next_here = header_due ? header_next_here : beats_here;
  assign record_ends = header_due ? header_ends : carry_ends;
  assign record_within_keep = header_due ? header_within_keep : carry_within_keep;
  assign more_records = current_last ? (header_due ? header_keep_more : carry_keep_more)
                                     : (header_due ? header_more : carry_more);

  // Check the header against the TLAST beat's bytes
  logic header_cut;
  logic length_known;
  logic length_earlier;

  assign header_cut = current_last & (room_keep[7] | ({2'd0, header_length} > room_keep[6:0]));
  assign length_known = ~current_last | (~room_keep[7] & (room_keep[6:0] >= 7'd2));
  assign length_earlier = record_start[5] & (lane != 5'd31);

  // Rank the errors of this step. A length read wholly from the previous beat
  // is judged before this beat's TKEEP. A record cut by TLAST is left to the
  // parser, which ranks the field sum above it.
  logic [2:0] length_code;
  logic [2:0] step_code;

  always_comb begin
    if (record_length < 16'd16) begin
      length_code = CODE_SHORT;
    end else if (record_length < {11'd0, header_length}) begin
      length_code = CODE_HEADER;
    end else begin
      length_code = CODE_NONE;
    end
    if (header_due & length_earlier & (length_code != CODE_NONE)) begin
      step_code = length_code;
    end else if (keep_error) begin
      step_code = CODE_KEEP;
    end else if (header_due & length_known & (length_code != CODE_NONE)) begin
      step_code = length_code;
    end else if (header_due & header_cut) begin
      step_code = CODE_LAST;
    end else begin
      step_code = CODE_NONE;
    end
  end

  // Flag a record that runs past the TLAST beat's bytes
  logic record_cut;

  assign record_cut = current_last & ~record_within_keep;

  // Capture the field lengths beside the loop. Lanes at and above the header
  // lane come from the previous beat when the header began there.
  logic [255:0] header_window;
  logic [511:0] header_pair;
  logic [127:0] header_lengths;

  always_comb begin
    for (int position = 0; position < 32; position++) begin
      if (serializing | (record_start[5] & (5'(position) >= lane))) begin
        header_window[8*position +: 8] = held_data[8*position +: 8];
      end else begin
        header_window[8*position +: 8] = new_data[8*position +: 8];
      end
    end
  end

  assign header_pair = {header_window, header_window};
  assign header_lengths = header_pair[{1'b0, lane, 3'b000} + 9'd16 +: 128];

  // Step, drop or wait
  logic discarding;
  logic loop_active;
  logic step_go;
  logic beat_taken;
  logic beat_dropped;
  logic step_failed;
  logic step_holds;
  logic beat_done;
  logic stream_ending;

  assign discarding = dropping | drop_stream | record_failed | fields_bad;
  assign loop_active = beat_present & ~stream_finished;
  assign step_go = loop_active & ~discarding;
  assign beat_taken = loop_active & ~serializing;
  assign beat_dropped = loop_active & discarding;
  assign step_failed = (step_code != CODE_NONE) | record_cut;
  assign step_holds = step_go & ~step_failed & more_records;
  assign beat_done = beat_dropped | (step_go & ~step_holds);
  assign stream_ending = beat_done & current_last;

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      serializing <= 1'b0;
      record_start <= 6'd0;
      record_beats <= 12'd0;
      header_due <= 1'b1;
      dropping <= 1'b0;
      stream_finished <= 1'b0;
    end else begin
      serializing <= step_holds;
      if (stream_ending) begin
        stream_finished <= 1'b1;
      end
      if (beat_dropped | (step_go & step_failed)) begin
        dropping <= 1'b1;
      end
      if (step_go) begin
        record_start[4:0] <= header_due ? start_sum[4:0] : lane;
        record_start[5] <= next_here & ~more_records;
        record_beats <= header_due ? start_sum[16:5] : record_beats - 12'd1;
        header_due <= record_ends;
      end
    end
  end

  // Move every lane's pointer on when the loop starts a beat
  logic current_enable;
  logic current_clk;

  assign current_enable = reset | clear | beat_taken;

  r2c_clock_gate u_gate_current (
    .clk       (clk),
    .enable    (current_enable),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    for (int copy = 0; copy < LANES; copy++) begin
      if (reset | clear) begin
        window_current[copy] <= 4'b0001;
      end else begin
        window_current[copy] <= {window_current[copy][2:0], window_current[copy][3]};
      end
    end
  end

  // Note in every lane whether a beat waits for the loop. These copies sit on
  // the free clock, because a handshake can land while the front gate is
  // closed.
  logic [1:0] slot_started;
  logic [1:0] slot_written;
  logic       waiting_next;
  logic       waiting_enable;
  logic       waiting_clk;

  assign slot_started = current_slot + {1'b0, beat_taken};
  assign slot_written = window_write + {1'b0, handshake};
  assign waiting_next = slot_started != slot_written;
  assign waiting_enable = reset | clear | handshake | beat_taken;

  r2c_clock_gate u_gate_waiting (
    .clk       (free_clk),
    .enable    (waiting_enable),
    .scan_en   (scan_en),
    .gated_clk (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    for (int copy = 0; copy < LANES; copy++) begin
      if (reset | clear) begin
        lane_waiting[copy] <= 1'b0;
      end else begin
        lane_waiting[copy] <= waiting_next;
      end
    end
  end

  // Hand the step to the parser
  always_ff @(posedge free_clk) begin
    if (reset | clear) begin
      step_valid <= 1'b0;
      step_beat_end <= 1'b0;
      flush_pending <= 1'b0;
      step_flush <= 1'b0;
    end else begin
      step_valid <= step_go;
      step_beat_end <= beat_done;
      flush_pending <= stream_ending;
      step_flush <= flush_pending;
    end
  end

  // Step bank, loaded by every step
  logic step_enable;
  logic step_clk;

  assign step_enable = reset | step_go;

  r2c_clock_gate u_gate_step (
    .clk       (clk),
    .enable    (step_enable),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_header <= header_due;
    step_start <= record_start;
    step_record_end <= record_ends;
    step_error <= step_code;
    step_cut <= record_cut;
    step_slot <= serializing ? current_slot - 2'd1 : current_slot;
    step_beat_start <= ~serializing;
  end

  // Header bank, loaded by header steps only
  logic header_enable;
  logic header_clk;

  assign header_enable = reset | (step_go & header_due);

  r2c_clock_gate u_gate_header (
    .clk       (clk),
    .enable    (header_enable),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    step_length <= record_length;
    step_fields <= header_lengths;
  end

  // Decide TREADY for the next cycle. It falls after a step that stays on its
  // beat, so that at most one beat waits behind a beat of several records, and
  // when every slot will still be held in the next cycle. At the end of the
  // deciding cycle at most five beats are accepted and not yet merged in their
  // columns: one at the pins or waiting in its slot, the loop's beat, and one
  // each in the step, stage and output registers. The almost-full margins of
  // the columns and the offsets are sized from this.
  logic almost_full;
  logic last_arriving;
  logic window_room;
  logic ready_next;

  assign almost_full = (|column_almost_full) | offsets_almost_full;
  assign last_arriving = handshake & s_axis_tlast;
  assign window_room = window_count_next != 3'(SLOTS);
  assign ready_next = job_running & ~clear & ~stream_closed & ~last_arriving & ~step_holds & window_room
                    & (discarding | ~almost_full);

  always_ff @(posedge free_clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  always_ff @(posedge free_clk) begin
    if (reset | clear) begin
      stream_closed <= 1'b0;
    end else if (last_arriving) begin
      stream_closed <= 1'b1;
    end
  end

  // Count handshakes and stalls
  logic stall_next;

  assign stall_next = job_running & s_axis_tvalid & ~s_axis_tready;

  always_ff @(posedge free_clk) begin
    if (reset) begin
      beat_accepted <= 1'b0;
      stall_cycle <= 1'b0;
    end else begin
      beat_accepted <= handshake;
      stall_cycle <= stall_next;
    end
  end

  // Keep the front clock running while a beat or a pulse is inside
  assign ingress_busy = handshake | (window_count != 3'd0) | step_valid | step_flush | step_beat_end
                      | flush_pending;

`ifndef SYNTHESIS
  // Follow the stage's slot for the slot check
  logic       check_stage_valid;
  logic [1:0] check_stage_slot;

  always_ff @(posedge free_clk) begin
    if (reset | clear) begin
      check_stage_valid <= 1'b0;
    end else begin
      check_stage_valid <= step_valid;
    end
    check_stage_slot <= step_slot;
  end

  // Check that no slot is written while the loop, the step or the stage refers to it
  logic [1:0] held_slot;
  logic       loop_holds;

  assign held_slot = current_slot - 2'd1;
  assign loop_holds = ~stream_finished & (serializing | record_start[5]);

  always_ff @(posedge free_clk) begin
    if (!reset && !clear && handshake) begin
      assert (window_count != 3'(SLOTS))
        else $error("ingress: slot %0d written while every slot is held", window_write);
      assert (!(loop_holds && window_write == held_slot))
        else $error("ingress: slot %0d written while the loop refers to it", window_write);
      assert (!(step_valid && window_write == step_slot))
        else $error("ingress: slot %0d written while the step refers to it", window_write);
      assert (!(check_stage_valid && window_write == check_stage_slot))
        else $error("ingress: slot %0d written while the stage refers to it", window_write);
    end
    if (!reset) begin
      assert (window_count <= 3'(SLOTS))
        else $error("ingress: %0d slots held", window_count);
    end
  end

  // Check that every lane's copy agrees with the pointers
  always_ff @(posedge free_clk) begin
    if (!reset) begin
      assert (lane_waiting == {LANES{beat_waiting}})
        else $error("ingress: lane copies of the waiting beat %h, pointers say %b", lane_waiting, beat_waiting);
    end
  end

  // Check that the loop's pulses to the free clock stay low while the gate is closed
  always_ff @(posedge free_clk) begin
    if (!reset && !clock_enable) begin
      assert (!(step_go || beat_done || step_holds || stream_ending || beat_taken))
        else $error("ingress: loop step while the front clock gate is closed");
    end
  end
`endif

endmodule
