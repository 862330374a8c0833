// Egress burst scheduler and write master

module r2c_egress #(
  parameter int COLUMNS = 8
) (
  input  logic                      clk,
  input  logic                      free_clk,
  input  logic                      scan_en,
  input  logic                      reset,
  input  logic                      clear,
  input  logic                      clear_next,
  input  logic                      job_running,
  input  logic [3:0]                fields,
  input  logic [COLUMNS-1:0][47:0]  column_base,
  input  logic [47:0]               offset_base,
  input  logic [COLUMNS-1:0][31:0]  column_bytes,
  input  logic [COLUMNS-1:0][6:0]   column_stored_rows,
  input  logic [8:0]                offsets_stored_rows,
  input  logic [COLUMNS:0]          write_ahead,
  output logic [COLUMNS:0]          read_request_next,
  output logic [COLUMNS:0]          read_request,
  input  logic [COLUMNS-1:0][255:0] column_read_data,
  input  logic [255:0]              offsets_read_data,
  input  logic [COLUMNS:0]          read_returning,
  input  logic [COLUMNS:0]          flushed,
  output logic [47:0]               m_axi_awaddr,
  output logic [7:0]                m_axi_awlen,
  output logic                      m_axi_awvalid,
  input  logic                      m_axi_awready,
  output logic [255:0]              m_axi_wdata,
  output logic [31:0]               m_axi_wstrb,
  output logic                      m_axi_wlast,
  output logic                      m_axi_wvalid,
  input  logic                      m_axi_wready,
  input  logic [1:0]                m_axi_bresp,
  input  logic                      m_axi_bvalid,
  output logic                      m_axi_bready,
  output logic                      write_beat,
  output logic                      burst_issued,
  output logic                      write_error,
  output logic                      done,
  output logic                      clock_enable
);

  localparam int SOURCES     = COLUMNS + 1;
  localparam int SOURCE_BITS = $clog2(SOURCES);
  localparam int QUEUE_DEPTH = 4;
  localparam int SLOTS       = 8;
  localparam int TAG_BITS    = 5;
  localparam int CHANNELS    = 2;

  // A row holds a credit from its request to the W register, at least five
  // cycles (macro three, read mux register one, bypass one), so the head burst
  // needs six credits to stream one row per cycle. The arrival register holds a
  // ninth row when every slot is full.
  localparam int CREDITS        = SLOTS + 1;
  localparam int STREAM_CREDITS = 6;
  localparam int EARLY_LIMIT    = CREDITS - STREAM_CREDITS;
  localparam int EARLY_BITS     = $clog2(EARLY_LIMIT + 1);

  // Job state and clock gate
  logic active;
  logic done_q;
  logic pending;

  // Source state, one entry per source
  logic [31:0]            rows_scheduled [SOURCES];
  logic [42:0]            base_row_address [SOURCES];
  logic [SOURCES-1:0]     source_empty;
  logic [SOURCES-1:0]     source_stored;
  logic [SOURCES-1:0]     source_unused;
  logic [SOURCES-1:0]     flushed_delayed;
  logic [SOURCES-1:0]     eligible;
  logic [SOURCES-1:0]     waiting;
  logic [SOURCES-1:0]     takes_last_row;
  logic [4:0]             burst_length [SOURCES];

  // Scheduler
  logic [SOURCES-1:0]     candidates;
  logic [SOURCES-1:0]     above_last_grant;
  logic [SOURCES-1:0]     priority_candidates;
  logic [SOURCES-1:0]     grant_select;
  logic [SOURCES-1:0]     above_grant;
  logic [SOURCE_BITS-1:0] grant;
  logic [4:0]             grant_length;
  logic [31:0]            grant_row;
  logic [42:0]            grant_base;
  logic [4:0]             grant_last_bytes;
  logic                   fire;
  logic                   egress_idle;
  logic [5:0]             outstanding;

  logic                   choice_enable;
  logic                   choice_clk;
  logic                   choice_valid;
  logic                   choice_new;
  logic [SOURCES-1:0]     choice_select;
  logic [3:0]             choice_length;
  logic [31:0]            choice_row;
  logic [42:0]            choice_base;

  // Burst queue
  logic [SOURCE_BITS-1:0] queue_source [QUEUE_DEPTH];
  logic [3:0]             queue_length [QUEUE_DEPTH];
  logic [4:0]             queue_last_bytes [QUEUE_DEPTH];
  logic [TAG_BITS-1:0]    queue_start [QUEUE_DEPTH];
  logic [TAG_BITS-1:0]    push_sequence;
  logic [2:0]             push_pointer;
  logic [2:0]             head_pointer;
  logic [2:0]             next_pointer;
  logic [2:0]             send_pointer;
  logic [2:0]             queue_count;

  // Read side
  logic                   head_valid;
  logic                   next_valid;
  logic [SOURCE_BITS-1:0] head_source;
  logic [SOURCE_BITS-1:0] next_source;
  logic [3:0]             head_length;
  logic [3:0]             next_length;
  logic                   head_blocked;
  logic                   next_blocked;
  logic [3:0]             head_rows_read;
  logic [EARLY_BITS-1:0]  next_rows_read;
  logic [TAG_BITS-1:0]    head_start;
  logic [TAG_BITS-1:0]    next_start;
  logic [3:0]             reserved_rows;
  logic                   slot_reservable;
  logic                   read_head;
  logic                   read_next;
  logic                   read_any;
  logic [SOURCE_BITS-1:0] read_source;
  logic [TAG_BITS-1:0]    read_tag;
  logic [COLUMNS:0]       read_request_q;
  logic [COLUMNS:0]       read_request_delayed;

  logic [3:0]             request_valid;
  logic [TAG_BITS-1:0]    request_tag [4];

  // Read data
  logic [CHANNELS-1:0]        channel_returning;
  logic [CHANNELS-1:0][255:0] channel_data;
  logic [2:0]                 read_select;
  logic [255:0]               read_mux;

  logic                   arrival_enable;
  logic                   arrival_clk;
  logic                   arrival_valid;
  logic [TAG_BITS-1:0]    arrival_tag;
  logic [255:0]           arrival_data;

  // Read-ahead slots
  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0]       slot_free_select;
  logic [SLOTS-1:0]       slot_match;
  logic [255:0]           slot_beat [SLOTS];
  logic                   arrival_match;
  logic                   arrival_bypass;
  logic                   arrival_hold;

  // W channel
  logic [TAG_BITS-1:0]    send_sequence;
  logic [3:0]             send_beat;
  logic [1:0]             send_index;
  logic                   send_last;
  logic [4:0]             send_last_bytes;
  logic [31:0]            send_strobe;
  logic                   beat_present;
  logic                   w_free;
  logic                   w_take;
  logic [255:0]           beat_data;

  // AXI registers
  logic                   awvalid_q;
  logic                   aw_clk;
  logic [42:0]            awaddr_q;
  logic [3:0]             awlen_q;
  logic                   wvalid_q;
  logic                   w_clk;
  logic [255:0]           wdata_q;
  logic [31:0]            wstrb_q;
  logic                   wlast_q;
  logic                   aw_load;
  logic                   b_response_q;
  logic                   b_error_q;
  logic                   error_seen;
  logic                   write_error_q;
  logic                   write_beat_q;
  logic                   burst_issued_q;

  // Per-source row accounting and burst eligibility
  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    localparam int COUNT_BITS = (s == COLUMNS) ? 9 : 7;
    localparam int ROW_BITS   = (s == COLUMNS) ? 32 : 27;

    logic [COUNT_BITS-1:0] stored_in;
    logic [COUNT_BITS-1:0] stored_q;
    logic [COUNT_BITS-1:0] claimed;
    logic [COUNT_BITS-1:0] unscheduled;
    logic                  row_count_enable;
    logic                  row_count_clk;
    logic [ROW_BITS-1:0]   row_count;
    logic [6:0]            page_row;
    logic [7:0]            to_boundary;
    logic [4:0]            full_length;
    logic                  holds_full;
    logic                  eligible_q;
    logic                  waiting_q;
    logic                  last_row_q;
    logic [4:0]            length_q;

    // Take a column that the job does not use as flushed and empty
    if (s == COLUMNS) begin : g_offsets
      assign stored_in           = offsets_stored_rows;
      assign source_unused[s]    = 1'b0;
      assign base_row_address[s] = offset_base[47:5];
    end else begin : g_column
      assign stored_in           = column_stored_rows[s];
      assign source_unused[s]    = 4'(s) >= fields;
      assign base_row_address[s] = column_base[s][47:5];
    end

    // Follow the written rows, also while the gate is closed. The bank loads
    // only when the count moves.
    logic stored_enable;
    logic stored_clk;

    assign stored_enable = reset || clear || stored_in != stored_q;

    r2c_clock_gate u_gate_stored (
      .clk       (free_clk),
      .enable    (stored_enable),
      .scan_en   (scan_en),
      .gated_clk (stored_clk)
    );

    always_ff @(posedge stored_clk) begin
      if (reset || clear) begin
        stored_q <= '0;
      end else begin
        stored_q <= stored_in;
      end
    end

    // Rows stored and not yet given to a burst
    assign unscheduled = stored_q - claimed;

    // Rows left before the next 4 KB boundary
    assign to_boundary = 8'd128 - {1'b0, page_row};
    assign full_length = (to_boundary >= 8'd16) ? 5'd16 : to_boundary[4:0];
    assign holds_full  = unscheduled >= COUNT_BITS'(full_length);

    // Next burst choice of this source
    logic       eligible_next;
    logic       waiting_next;
    logic       last_row_next;
    logic [4:0] length_next;

    assign eligible_next = holds_full || (flushed_delayed[s] && unscheduled != '0);
    assign waiting_next  = unscheduled != '0;
    assign last_row_next = flushed_delayed[s] && unscheduled <= COUNT_BITS'(full_length);
    assign length_next   = holds_full ? full_length : unscheduled[4:0];

    // Open the burst bank for a claim, a row read or a change of the choice
    logic claim_event;
    logic choice_moves;
    logic burst_enable;
    logic burst_clk;

    assign claim_event  = (fire && grant_select[s]) || read_request_delayed[s];
    assign choice_moves = {eligible_next, waiting_next, last_row_next, length_next}
                       != {eligible_q, waiting_q, last_row_q, length_q};
    assign burst_enable = reset || clear || claim_event || choice_moves;

    r2c_clock_gate u_gate_burst (
      .clk       (clk),
      .enable    (burst_enable),
      .scan_en   (scan_en),
      .gated_clk (burst_clk)
    );

    // Count the rows given to bursts. The page row starts from the base at
    // clear, because the base registers cannot change during a job.
    always_ff @(posedge burst_clk) begin
      if (reset || clear) begin
        claimed  <= '0;
        page_row <= base_row_address[s][6:0];
      end else if (fire && grant_select[s]) begin
        claimed  <= claimed + COUNT_BITS'(length_q) - COUNT_BITS'(read_request_delayed[s]);
        page_row <= page_row + 7'(length_q);
      end else begin
        claimed  <= claimed - COUNT_BITS'(read_request_delayed[s]);
      end
    end

    // Advance the row count in the cycle after the grant
    assign row_count_enable = reset || clear || (choice_new && choice_select[s]);

    r2c_clock_gate u_gate_row_count (
      .clk       (clk),
      .enable    (row_count_enable),
      .scan_en   (scan_en),
      .gated_clk (row_count_clk)
    );

    always_ff @(posedge row_count_clk) begin
      if (reset || clear) begin
        row_count <= '0;
      end else begin
        row_count <= row_count + ROW_BITS'(choice_length) + 1'b1;
      end
    end

    // Register the burst choice of this source
    always_ff @(posedge burst_clk) begin
      if (reset || clear) begin
        eligible_q <= 1'b0;
        waiting_q  <= 1'b0;
        last_row_q <= 1'b0;
        length_q   <= 5'd0;
      end else begin
        eligible_q <= eligible_next;
        waiting_q  <= waiting_next;
        last_row_q <= last_row_next;
        length_q   <= length_next;
      end
    end

    assign rows_scheduled[s] = 32'(row_count);
    assign source_stored[s]  = stored_q != '0;
    assign source_empty[s]   = stored_q == '0 && claimed == '0;
    assign eligible[s]       = eligible_q;
    assign waiting[s]        = waiting_q;
    assign takes_last_row[s] = last_row_q;
    assign burst_length[s]   = length_q;
  end

  // Follow the flushes, also while the gate is closed
  always_ff @(posedge free_clk) begin
    if (reset || clear) begin
      flushed_delayed <= '0;
    end else begin
      flushed_delayed <= flushed | source_unused;
    end
  end

  // Offer short bursts only when nothing else is left to send
  assign queue_count = push_pointer - send_pointer;
  assign egress_idle = queue_count == 3'd0 && !choice_valid;
  assign candidates  = (eligible != '0) ? eligible : (egress_idle ? waiting : '0);

  // Pick the lowest candidate above the last grant, else the lowest
  assign priority_candidates = ((candidates & above_last_grant) != '0) ? candidates & above_last_grant : candidates;

  always_comb begin
    grant_select = '0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (priority_candidates[s]) begin
        grant_select    = '0;
        grant_select[s] = 1'b1;
      end
    end
  end

  always_comb begin
    above_grant = '0;
    for (int s = 1; s < SOURCES; s++) begin
      above_grant[s] = above_grant[s-1] || grant_select[s-1];
    end
  end

  // Select the granted source's burst
  always_comb begin
    grant            = '0;
    grant_length     = 5'd0;
    grant_row        = 32'd0;
    grant_base       = 43'd0;
    grant_last_bytes = 5'd0;
    for (int s = 0; s < SOURCES; s++) begin
      if (grant_select[s]) begin
        grant          = grant | SOURCE_BITS'(s);
        grant_length   = grant_length | burst_length[s];
        grant_row      = grant_row | rows_scheduled[s];
        grant_base     = grant_base | base_row_address[s];
      end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      if (grant_select[c] && takes_last_row[c]) begin
        grant_last_bytes = column_bytes[c][4:0];
      end
    end
  end

  // Schedule at most every other cycle, because the eligibility registers
  // need one cycle to see the rows that the last grant claimed. The row count
  // and the push sequence follow in the cycle after a grant for the same reason.
  assign fire = !choice_valid && candidates != '0 && queue_count != 3'(QUEUE_DEPTH) && outstanding != 6'h3f;

  // Scheduler registers
  always_ff @(posedge free_clk) begin
    if (reset || clear) begin
      choice_valid <= 1'b0;
      push_pointer <= 3'd0;
    end else if (fire) begin
      choice_valid <= 1'b1;
      push_pointer <= push_pointer + 3'd1;
    end else if (aw_load) begin
      choice_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      choice_new       <= 1'b0;
      above_last_grant <= '0;
      push_sequence    <= '0;
    end else begin
      choice_new <= fire;
      if (fire) begin
        above_last_grant <= above_grant;
      end
      if (choice_new) begin
        push_sequence <= push_sequence + TAG_BITS'(choice_length) + 5'd1;
      end
    end
  end

  // Register the grant and write it into the queue
  assign choice_enable = reset || fire;

  r2c_clock_gate u_gate_choice (
    .clk       (clk),
    .enable    (choice_enable),
    .scan_en   (scan_en),
    .gated_clk (choice_clk)
  );

  always_ff @(posedge choice_clk) begin
    choice_select <= grant_select;
    choice_length <= 4'(grant_length - 5'd1);
    choice_row    <= grant_row;
    choice_base   <= grant_base;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (push_pointer[1:0] == 2'(entry)) begin
        queue_source[entry]     <= grant;
        queue_length[entry]     <= 4'(grant_length - 5'd1);
        queue_last_bytes[entry] <= grant_last_bytes;
        queue_start[entry]      <= push_sequence;
      end
    end
  end

  // Load the AW register only when it is empty, so that AWREADY drives few
  // registers. Bursts are granted at most every other cycle, so nothing is lost.
  assign aw_load = choice_valid && !awvalid_q;

  always_ff @(posedge free_clk) begin
    if (reset) begin
      awvalid_q <= 1'b0;
    end else if (aw_load) begin
      awvalid_q <= 1'b1;
    end else if (m_axi_awready) begin
      awvalid_q <= 1'b0;
    end
  end

  r2c_clock_gate u_gate_aw (
    .clk       (clk),
    .enable    (reset || aw_load),
    .scan_en   (scan_en),
    .gated_clk (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    awaddr_q <= choice_base + 43'(choice_row);
  end

  // AWLEN and WLAST drive ports, so they run on the free clock and are reset
  // at the third edge. Behind the unit gate they would stay unknown until the
  // fourth, because the gate's enable register is set only at the third.
  always_ff @(posedge free_clk) begin
    if (reset) begin
      awlen_q <= 4'd0;
    end else if (aw_load) begin
      awlen_q <= choice_length;
    end
  end

  // Read the head burst in order, or the next burst's row when the head macro is written.
  //
  // No pattern of write look-ahead can stop the W channel for good. Every request
  // holds a credit until its row leaves for the W register, and the next burst's
  // rows hold at most EARLY_LIMIT credits, so the head burst always keeps the six
  // that it needs. The W channel waits only for the oldest unsent row. Every row
  // ahead of the head burst's next row has been requested, so it arrives, is sent
  // and returns its credit, and the head burst then gets a credit in each cycle in
  // which its macro is not written. A macro cannot be written without end, because
  // its staging fills and the stream stops.
  assign next_pointer = head_pointer + 3'd1;
  assign head_valid   = head_pointer != push_pointer;
  assign next_valid   = head_valid && next_pointer != push_pointer;
  assign head_source  = queue_source[head_pointer[1:0]];
  assign next_source  = queue_source[next_pointer[1:0]];
  assign head_length  = queue_length[head_pointer[1:0]];
  assign next_length  = queue_length[next_pointer[1:0]];
  assign head_start   = queue_start[head_pointer[1:0]];
  assign next_start   = queue_start[next_pointer[1:0]];

  always_comb begin
    head_blocked = 1'b0;
    next_blocked = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      if (head_source == SOURCE_BITS'(s)) begin
        head_blocked = write_ahead[s];
      end
      if (next_source == SOURCE_BITS'(s)) begin
        next_blocked = write_ahead[s];
      end
    end
  end

  assign slot_reservable = reserved_rows != 4'(CREDITS);

  // The next burst keeps its last row for the in-order pass, so that a burst
  // that becomes the head always has a row left to read. A next burst of the
  // head's own source is blocked with it, so its rows stay in order.
  assign read_head = head_valid && !head_blocked && slot_reservable;
  assign read_next = head_valid && head_blocked && next_valid && !next_blocked && slot_reservable
                  && next_rows_read < EARLY_BITS'(EARLY_LIMIT)
                  && 4'(next_rows_read) < next_length;
  assign read_any  = read_head || read_next;

  assign read_source = read_head ? head_source : next_source;
  assign read_tag    = read_head ? head_start + TAG_BITS'(head_rows_read)
                                 : next_start + TAG_BITS'(next_rows_read);

  // The request also opens the source's gate for the cycle in which it is seen
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      read_request_next[s] = !(reset || clear) && read_any && read_source == SOURCE_BITS'(s);
    end
  end

  // Read side registers
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      head_pointer   <= 3'd0;
      head_rows_read <= 4'd0;
      next_rows_read <= '0;
    end else if (read_head && head_rows_read == head_length) begin
      head_pointer   <= next_pointer;
      head_rows_read <= 4'(next_rows_read);
      next_rows_read <= '0;
    end else if (read_head) begin
      head_rows_read <= head_rows_read + 4'd1;
    end else if (read_next) begin
      next_rows_read <= next_rows_read + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    read_request_q       <= read_request_next;
    read_request_delayed <= read_request_q;
  end

  always_ff @(posedge free_clk) begin
    if (reset || clear) begin
      request_valid <= 4'd0;
    end else begin
      request_valid <= {request_valid[2:0], read_any};
    end
  end

  // Follow each request's tag to its data
  always_ff @(posedge clk) begin
    request_tag[0] <= read_tag;
    request_tag[1] <= request_tag[0];
    request_tag[2] <= request_tag[1];
    request_tag[3] <= request_tag[2];
  end

  // Register the read data of each channel's four macros. Columns 0, 1, 4
  // and 5 face channel 0 and columns 2, 3, 6 and 7 channel 1.
  for (genvar p = 0; p < CHANNELS; p++) begin : g_channel
    logic         channel_clk;
    logic [255:0] channel_or;

    always_comb begin
      channel_returning[p] = 1'b0;
      channel_or           = 256'd0;
      for (int c = 0; c < COLUMNS; c++) begin
        if (((c / 2) % CHANNELS) == p) begin
          channel_returning[p] = channel_returning[p] || read_returning[c];
          channel_or           = channel_or | column_read_data[c];
        end
      end
    end

    r2c_clock_gate u_gate_channel (
      .clk       (clk),
      .enable    (reset || channel_returning[p]),
      .scan_en   (scan_en),
      .gated_clk (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      channel_data[p] <= channel_or;
    end
  end

  // Select the channel or the offsets for the row arriving next
  always_ff @(posedge clk) begin
    if (request_valid[2]) begin
      read_select <= {read_returning[COLUMNS], channel_returning};
    end
  end

  assign read_mux = ({256{read_select[0]}} & channel_data[0])
                  | ({256{read_select[1]}} & channel_data[1])
                  | ({256{read_select[2]}} & offsets_read_data);

  // Take the row into the arrival register
  always_ff @(posedge free_clk) begin
    if (reset || clear) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= request_valid[3] || arrival_hold;
    end
  end

  assign arrival_enable = reset || request_valid[3];

  r2c_clock_gate u_gate_arrival (
    .clk       (clk),
    .enable    (arrival_enable),
    .scan_en   (scan_en),
    .gated_clk (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_tag  <= request_tag[3];
    arrival_data <= read_mux;
  end

  // Find the beat that the W channel sends next
  assign arrival_match  = arrival_valid && arrival_tag == send_sequence;
  assign beat_present   = slot_match != '0 || arrival_match;
  assign w_free         = !wvalid_q || m_axi_wready;
  assign w_take         = w_free && beat_present;
  assign arrival_bypass = w_take && arrival_match;
  assign arrival_hold   = arrival_valid && !arrival_bypass && slot_valid == '1;

  always_comb begin
    beat_data = arrival_match ? arrival_data : 256'd0;
    for (int i = 0; i < SLOTS; i++) begin
      beat_data = beat_data | slot_beat[i];
    end
  end

  // Pick the lowest free slot for an arriving row
  always_comb begin
    slot_free_select = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        slot_free_select    = '0;
        slot_free_select[i] = 1'b1;
      end
    end
  end

  // Slot registers
  always_ff @(posedge free_clk) begin
    if (reset || clear) begin
      slot_valid <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (w_take && slot_match[i]) begin
          slot_valid[i] <= 1'b0;
        end else if (arrival_valid && !arrival_bypass && slot_free_select[i]) begin
          slot_valid[i] <= 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic                slot_clk;
    logic [TAG_BITS-1:0] slot_tag;
    logic [255:0]        slot_data;

    r2c_clock_gate u_gate_slot (
      .clk       (clk),
      .enable    (reset || (arrival_valid && !arrival_bypass && slot_free_select[i])),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_tag  <= arrival_tag;
      slot_data <= arrival_data;
    end

    assign slot_match[i] = slot_valid[i] && slot_tag == send_sequence;
    assign slot_beat[i]  = slot_match[i] ? slot_data : 256'd0;
  end

  // Reserve a slot per request until its row leaves for the W register
  always_ff @(posedge free_clk) begin
    if (reset || clear) begin
      reserved_rows <= 4'd0;
    end else begin
      reserved_rows <= reserved_rows + 4'(read_any) - 4'(w_take);
    end
  end

  // Strobes of the beat
  assign send_index      = send_pointer[1:0];
  assign send_last       = send_beat == queue_length[send_index];
  assign send_last_bytes = queue_last_bytes[send_index];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      send_strobe[j] = !send_last || send_last_bytes == 5'd0 || 5'(j) < send_last_bytes;
    end
  end

  // W channel
  always_ff @(posedge free_clk) begin
    if (reset || clear) begin
      send_pointer <= 3'd0;
    end else if (w_take && send_last) begin
      send_pointer <= send_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      send_beat     <= 4'd0;
      send_sequence <= '0;
    end else if (w_take) begin
      send_sequence <= send_sequence + 5'd1;
      if (send_last) begin
        send_beat <= 4'd0;
      end else begin
        send_beat <= send_beat + 4'd1;
      end
    end
  end

  always_ff @(posedge free_clk) begin
    if (reset) begin
      wvalid_q <= 1'b0;
    end else if (w_free) begin
      wvalid_q <= beat_present;
    end
  end

  r2c_clock_gate u_gate_w (
    .clk       (clk),
    .enable    (reset || w_take),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  always_ff @(posedge w_clk) begin
    wdata_q <= beat_data;
    wstrb_q <= send_strobe;
  end

  always_ff @(posedge free_clk) begin
    if (reset) begin
      wlast_q <= 1'b0;
    end else if (w_take) begin
      wlast_q <= send_last;
    end
  end

  // B channel, with BREADY held high out of reset
  always_ff @(posedge free_clk) begin
    if (reset) begin
      b_response_q  <= 1'b0;
      b_error_q     <= 1'b0;
      write_error_q <= 1'b0;
    end else begin
      b_response_q  <= m_axi_bvalid && m_axi_bready;
      b_error_q     <= m_axi_bvalid && m_axi_bready && m_axi_bresp != 2'b00;
      write_error_q <= b_error_q && !error_seen;
    end
  end

  always_ff @(posedge free_clk) begin
    if (reset || clear) begin
      error_seen <= 1'b0;
    end else if (b_error_q) begin
      error_seen <= 1'b1;
    end
  end

  // Count bursts from their grant to their response
  always_ff @(posedge free_clk) begin
    if (reset) begin
      outstanding <= 6'd0;
    end else begin
      outstanding <= outstanding + 6'(fire && clock_enable) - 6'(b_response_q);
    end
  end

  // Counter pulses
  always_ff @(posedge free_clk) begin
    if (reset) begin
      write_beat_q   <= 1'b0;
      burst_issued_q <= 1'b0;
    end else begin
      write_beat_q   <= m_axi_wvalid && m_axi_wready;
      burst_issued_q <= m_axi_awvalid && m_axi_awready;
    end
  end

  // Follow the job until done
  always_ff @(posedge free_clk) begin
    if (reset) begin
      active <= 1'b0;
    end else begin
      active <= clear || ((job_running || active) && !done_q);
    end
  end

  always_ff @(posedge free_clk) begin
    if (reset || clear) begin
      done_q <= 1'b0;
    end else if (active && flushed_delayed == '1 && source_empty == '1 && outstanding == 6'd0) begin
      done_q <= 1'b1;
    end
  end

  // Open the gate in the cycle after any pending work
  assign pending = source_stored != '0
                || queue_count != 3'd0 || choice_valid || reserved_rows != 4'd0 || awvalid_q || wvalid_q
                || outstanding != 6'd0 || b_response_q
                || (active && !done_q && flushed_delayed == '1);

  always_ff @(posedge free_clk) begin
    clock_enable <= reset || clear_next || pending;
  end

  // Outputs
  assign read_request  = read_request_q;
  assign m_axi_awaddr  = {awaddr_q, 5'd0};
  assign m_axi_awlen   = {4'd0, awlen_q};
  assign m_axi_awvalid = awvalid_q && !reset;
  assign m_axi_wdata   = wdata_q;
  assign m_axi_wstrb   = wstrb_q;
  assign m_axi_wlast   = wlast_q;
  assign m_axi_wvalid  = wvalid_q && !reset;
  // BREADY comes from the reset register, not from a gated one, so that it
  // stays high out of reset while the egress clock is stopped.
  assign m_axi_bready  = !reset;
  assign write_beat    = write_beat_q;
  assign burst_issued  = burst_issued_q;
  assign write_error   = write_error_q;
  assign done          = done_q;

`ifndef SYNTHESIS
  // Check the macro port rule
  for (genvar s = 0; s < SOURCES; s++) begin : g_port_check
    assert property (@(posedge free_clk) disable iff (reset) write_ahead[s] |=> !read_request[s])
      else $error("egress read source %0d in the cycle after its write look-ahead", s);
  end

  // Check slots and read timing. When every credit is taken, the row that the
  // W channel waits for must hold one of them, or no credit would come back.
  logic beat_requested;

  always_comb begin
    beat_requested = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (request_valid[i] && request_tag[i] == send_sequence) begin
        beat_requested = 1'b1;
      end
    end
  end

  always @(posedge free_clk) begin
    if (!reset) begin
      assert (!(reserved_rows == 4'(CREDITS) && !beat_present && !beat_requested))
        else $error("egress W beat cannot get a read-ahead slot");
      assert (!(request_valid[3] && arrival_hold))
        else $error("egress row arrived with every slot and the arrival register full");
      assert ($onehot0(read_returning) && (read_returning != '0) == request_valid[2])
        else $error("egress read data out of step with its requests");
      assert (!w_take || send_pointer != push_pointer)
        else $error("egress beat sent outside a burst");
    end
  end

  // Check that the gate is open in the clear and that no gated logic loads
  // a free-clock register while it is closed
  always @(posedge free_clk) begin
    if (!reset) begin
      assert (!clear || clock_enable)
        else $error("egress gate closed in the clear");
      assert (clock_enable || !(fire || read_any || w_take || aw_load))
        else $error("egress %0s while the gate is closed",
                    fire ? "fire" : read_any ? "read_any" : w_take ? "w_take" : "aw_load");
    end
  end

  // Check the bases and the final row count of each column
  always @(posedge free_clk) begin
    if (!reset && active) begin
      assert (offset_base[4:0] == 5'd0)
        else $error("egress offset base not 32-byte aligned");
      for (int c = 0; c < COLUMNS; c++) begin
        assert (column_base[c][4:0] == 5'd0)
          else $error("egress column %0d base not 32-byte aligned", c);
      end
    end
    if (!reset && active && !done_q && flushed_delayed == '1 && source_empty == '1 && outstanding == 6'd0) begin
      for (int c = 0; c < COLUMNS; c++) begin
        assert (rows_scheduled[c][26:0] == column_bytes[c][31:5] + 27'(column_bytes[c][4:0] != 5'd0))
          else $error("egress column %0d wrote %0d rows for %0d bytes", c, rows_scheduled[c], column_bytes[c]);
      end
    end
  end
`endif

endmodule
