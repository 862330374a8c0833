// Saponite-R2C bench agents

package r2c_agents_pkg;

  import r2c_model_pkg::*;
  import r2c_scoreboard_pkg::*;

  // AXI4-Stream source of one job's beats
  class r2c_stream_source;
    r2c_stream       stream;
    r2c_random       random;
    int unsigned     gap_mode = GAP_NONE;
    int unsigned     gap_percent = 0;

    // input gaps of pause_cycles with TVALID low after every pause_every beats, none while 0
    int unsigned     pause_every = 0;
    int unsigned     pause_cycles = 0;
    int unsigned     pause_left = 0;
    int unsigned     pauses = 0;

    // TREADY may be high only from START to the TLAST transfer
    bit              ready_allowed = 0;
    bit              sending = 0;
    int unsigned     next_beat = 0;
    int unsigned     accepted = 0;
    longint unsigned stall_total = 0;
    longint unsigned first_cycle = 0;
    longint unsigned last_cycle = 0;

    // pins
    logic [255:0]    tdata = '0;
    logic [31:0]     tkeep = '0;
    logic            tlast = 0;
    logic            tvalid = 0;

    bit              fire = 0;
    int unsigned     low_cycles = 0;

    function new(r2c_random random);
      this.random = random;
    endfunction

    function void begin_job();
      accepted = 0;
      first_cycle = 0;
      last_cycle = 0;
      pause_left = 0;
      pauses = 0;
    endfunction

    function void load(r2c_stream beats);
      stream = beats;
      next_beat = 0;
      sending = 1;
    endfunction

    function bit finished();
      return stream == null || next_beat >= stream.beats.size();
    endfunction

    // One core cycle, at the falling edge
    function void step(logic rst_n, longint unsigned cycle, logic tready);
      if (!rst_n) begin
        tvalid = 0;
        sending = 0;
        fire = 0;
        ready_allowed = 0;
        pause_left = 0;
        if (low_cycles < 1000) low_cycles++;
        if (low_cycles > 3 && tready !== 1'b0) fail("TREADY high during the core reset");
        return;
      end
      low_cycles = 0;

      // beat taken at the edge just passed
      if (fire) begin
        next_beat++;
        tvalid = 0;
        if (tlast) begin
          ready_allowed = 0;
          sending = 0;
        end
      end

      // start an input gap
      if (fire && pause_every > 0 && accepted % pause_every == 0 && sending && next_beat < stream.beats.size()) begin
        pause_left = pause_cycles;
        pauses++;
      end

      // offer the next beat
      if (pause_left > 0) begin
        pause_left--;
      end else if (!tvalid && sending && next_beat < stream.beats.size()) begin
        bit offer = 1;
        if (gap_mode == GAP_ALTERNATE) offer = !fire;
        else if (gap_mode == GAP_RANDOM) offer = !random.chance(gap_percent);
        if (offer) begin
          tdata = stream.beats[next_beat].data;
          tkeep = stream.beats[next_beat].keep;
          tlast = stream.beats[next_beat].last;
          tvalid = 1;
        end
      end

      if (tready !== 1'b0 && !ready_allowed) fail("TREADY high while no job is taking beats");
      if (tvalid && tready !== 1'b1) stall_total++;
      fire = tvalid && tready === 1'b1;
      if (fire) begin
        accepted++;
        if (accepted == 1) first_cycle = cycle + 1;
        last_cycle = cycle + 1;
      end
    endfunction
  endclass

  typedef struct {
    longint unsigned address;
    int unsigned     beats;
    int unsigned     serial;
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  } write_t;

  typedef struct {
    longint unsigned due;
    logic [1:0]      response;
  } response_t;

  // AXI4 write slave that hands every beat to the scoreboard
  class r2c_write_slave;
    r2c_scoreboard   board;
    r2c_random       random;

    // stimulus settings
    int unsigned     aw_ready_percent = 100;
    int unsigned     w_ready_percent = 100;
    int unsigned     response_delay_max = 0;
    longint unsigned stall_until = 0;
    int              error_burst = -1;

    // counts since begin_job
    int unsigned     bursts = 0;
    int unsigned     write_beats = 0;
    int unsigned     responses = 0;
    longint unsigned last_response_cycle = 0;
    longint unsigned last_write_cycle = 0;

    burst_t          open_bursts[$];
    write_t          open_writes[$];
    response_t       due_responses[$];
    int unsigned     beat_index = 0;

    // pins
    logic            awready = 0;
    logic            wready = 0;
    logic [1:0]      bresp = '0;
    logic            bvalid = 0;

    bit              aw_fire = 0;
    bit              w_fire = 0;
    bit              b_fire = 0;
    int unsigned     low_cycles = 0;
    int unsigned     high_cycles = 0;
    logic            held_aw = 0;
    logic [47:0]     held_awaddr = '0;
    logic [7:0]      held_awlen = '0;
    logic            held_w = 0;
    logic [255:0]    held_wdata = '0;
    logic [31:0]     held_wstrb = '0;
    logic            held_wlast = 0;

    function new(r2c_scoreboard board, r2c_random random);
      this.board = board;
      this.random = random;
    endfunction

    function void begin_job();
      bursts = 0;
      write_beats = 0;
      responses = 0;
      last_response_cycle = 0;
    endfunction

    function bit idle();
      return open_bursts.size() == 0 && open_writes.size() == 0 && due_responses.size() == 0 && !bvalid;
    endfunction

    function void drop_all();
      open_bursts.delete();
      open_writes.delete();
      due_responses.delete();
      beat_index = 0;
      aw_fire = 0;
      w_fire = 0;
      b_fire = 0;
      held_aw = 0;
      held_w = 0;
    endfunction

    // Check one AW as it is taken
    function void take_burst(logic [47:0] awaddr, logic [7:0] awlen);
      burst_t burst;
      longint unsigned address = awaddr;
      if (address[4:0] != 0) fail($sformatf("AWADDR %012h is not 32-byte aligned", address));
      if (awlen > 15) fail($sformatf("AWLEN %0d above 15 at %012h", awlen, address));
      if ((address & 64'hfff) + (longint'(awlen) + 1) * 32 > 4096) begin
        fail($sformatf("burst at %012h of %0d beats crosses a 4 KB boundary", address, awlen + 1));
      end
      burst.address = address;
      burst.beats = awlen + 1;
      burst.serial = bursts;
      open_bursts.push_back(burst);
      bursts++;
    endfunction

    // Pair W beats with their bursts in order
    function void match_beats(longint unsigned cycle);
      while (open_bursts.size() > 0 && open_writes.size() > 0) begin
        burst_t burst = open_bursts[0];
        write_t beat = open_writes.pop_front();
        bit final_beat = beat_index == burst.beats - 1;
        if (beat.last !== final_beat) begin
          fail($sformatf("WLAST is %0d on beat %0d of a %0d-beat burst at %012h", beat.last, beat_index,
                         burst.beats, burst.address));
        end
        board.write(burst.address + longint'(beat_index) * 32, beat.data, beat.strobe, beat_index == 0);
        beat_index++;
        if (final_beat) begin
          response_t response;
          response.due = cycle + (response_delay_max > 0 ? random.below(response_delay_max + 1) : 0);
          response.response = int'(burst.serial) == error_burst ? 2'b10 : 2'b00;
          due_responses.push_back(response);
          void'(open_bursts.pop_front());
          beat_index = 0;
        end
      end
    endfunction

    // One core cycle, at the falling edge
    function void step(logic rst_n, longint unsigned cycle, logic [47:0] awaddr, logic [7:0] awlen, logic awvalid,
                       logic [255:0] wdata, logic [31:0] wstrb, logic wlast, logic wvalid, logic bready);
      if (!rst_n) begin
        // the fabric's end is reset with the block, so an open burst is abandoned
        drop_all();
        awready = 0;
        wready = 0;
        bvalid = 0;
        high_cycles = 0;
        if (low_cycles < 1000) low_cycles++;
        if (low_cycles > 3 && (awvalid !== 1'b0 || wvalid !== 1'b0 || bready !== 1'b0)) begin
          fail($sformatf("AWVALID %b, WVALID %b, BREADY %b during the core reset", awvalid, wvalid, bready));
        end
        return;
      end
      low_cycles = 0;
      if (high_cycles < 1000) high_cycles++;

      // transfers of the edge just passed
      if (aw_fire) take_burst(held_awaddr, held_awlen);
      if (w_fire) begin
        write_t beat;
        beat.data = held_wdata;
        beat.strobe = held_wstrb;
        beat.last = held_wlast;
        open_writes.push_back(beat);
        write_beats++;
        last_write_cycle = cycle;
      end
      if (b_fire) begin
        void'(due_responses.pop_front());
        bvalid = 0;
        responses++;
        last_response_cycle = cycle;
      end
      match_beats(cycle);

      // hold each valid and its payload until the handshake
      if (high_cycles > 6) begin
        if (held_aw && (awvalid !== 1'b1 || awaddr !== held_awaddr || awlen !== held_awlen)) begin
          fail("AWVALID or its payload changed before AWREADY");
        end
        if (held_w && (wvalid !== 1'b1 || wdata !== held_wdata || wstrb !== held_wstrb || wlast !== held_wlast)) begin
          fail("WVALID or its payload changed before WREADY");
        end
        if (bready !== 1'b1) fail("BREADY low out of reset");
      end

      // ready and response for the next edge
      awready = cycle >= stall_until && (aw_ready_percent >= 100 || random.chance(aw_ready_percent));
      wready = cycle >= stall_until && (w_ready_percent >= 100 || random.chance(w_ready_percent));
      if (!bvalid && due_responses.size() > 0 && due_responses[0].due <= cycle && cycle >= stall_until) begin
        bvalid = 1;
        bresp = due_responses[0].response;
      end

      aw_fire = awvalid === 1'b1 && awready;
      w_fire = wvalid === 1'b1 && wready;
      b_fire = bvalid && bready === 1'b1;
      held_aw = awvalid === 1'b1 && !awready;
      held_awaddr = awaddr;
      held_awlen = awlen;
      held_w = wvalid === 1'b1 && !wready;
      held_wdata = wdata;
      held_wstrb = wstrb;
      held_wlast = wlast;
    endfunction
  endclass

  localparam int RESPONSE_CANCELLED = -1;

  typedef struct {
    int              id;
    logic [11:0]     address;
    logic [31:0]     data;
    logic [3:0]      strobe;
    int unsigned     aw_delay;
    int unsigned     w_delay;
    bit              aw_done;
    bit              w_done;
    longint unsigned accept_cycle;
  } write_request_t;

  typedef struct {
    int              id;
    logic [11:0]     address;
    bit              ar_done;
    longint unsigned accept_cycle;
  } read_request_t;

  // AXI4-Lite master, one lite cycle at a time
  class r2c_lite_master;
    write_request_t  write_queue[$];
    write_request_t  in_flight[$];
    write_request_t  writing;
    bit              writing_active = 0;
    read_request_t   read_queue[$];
    read_request_t   reading;
    bit              reading_active = 0;

    // results by request id
    bit              done_of[int];
    int              response_of[int];
    logic [31:0]     data_of[int];
    longint unsigned accept_cycle_of[int];
    longint unsigned response_cycle_of[int];
    int              next_id = 0;

    // settings
    bit              pipeline_writes = 0;
    int unsigned     bready_hold = 0;

    // pins
    logic [11:0]     awaddr = '0;
    logic            awvalid = 0;
    logic [31:0]     wdata = '0;
    logic [3:0]      wstrb = '0;
    logic            wvalid = 0;
    logic            bready = 0;
    logic [11:0]     araddr = '0;
    logic            arvalid = 0;
    logic            rready = 0;

    bit              aw_fire = 0;
    bit              w_fire = 0;
    bit              b_fire = 0;
    bit              ar_fire = 0;
    bit              r_fire = 0;
    logic [1:0]      taken_bresp = '0;
    logic [1:0]      taken_rresp = '0;
    logic [31:0]     taken_rdata = '0;
    int unsigned     lite_low_ticks = 0;
    int unsigned     core_low_cycles = 0;
    longint unsigned now = 0;

    function void finish_request(int id, int response, logic [31:0] data, longint unsigned accept_cycle);
      done_of[id] = 1;
      response_of[id] = response;
      data_of[id] = data;
      accept_cycle_of[id] = accept_cycle;
      response_cycle_of[id] = now;
    endfunction

    function int post_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf,
                            int unsigned aw_delay = 0, int unsigned w_delay = 0);
      write_request_t request;
      request.id = next_id++;
      request.address = address;
      request.data = data;
      request.strobe = strobe;
      request.aw_delay = aw_delay;
      request.w_delay = w_delay;
      request.aw_done = 0;
      request.w_done = 0;
      request.accept_cycle = 0;
      done_of[request.id] = 0;
      write_queue.push_back(request);
      return request.id;
    endfunction

    function int post_read(logic [11:0] address);
      read_request_t request;
      request.id = next_id++;
      request.address = address;
      request.ar_done = 0;
      request.accept_cycle = 0;
      done_of[request.id] = 0;
      read_queue.push_back(request);
      return request.id;
    endfunction

    // A lite reset ends every access without a response
    function void cancel_all();
      if (writing_active) finish_request(writing.id, RESPONSE_CANCELLED, '0, 0);
      foreach (in_flight[i]) finish_request(in_flight[i].id, RESPONSE_CANCELLED, '0, 0);
      foreach (write_queue[i]) finish_request(write_queue[i].id, RESPONSE_CANCELLED, '0, 0);
      if (reading_active) finish_request(reading.id, RESPONSE_CANCELLED, '0, 0);
      foreach (read_queue[i]) finish_request(read_queue[i].id, RESPONSE_CANCELLED, '0, 0);
      writing_active = 0;
      reading_active = 0;
      in_flight.delete();
      write_queue.delete();
      read_queue.delete();
      aw_fire = 0;
      w_fire = 0;
      b_fire = 0;
      ar_fire = 0;
      r_fire = 0;
    endfunction

    // Count core cycles of the core reset, at every core falling edge
    function void core_step(logic core_rst_n, longint unsigned cycle);
      now = cycle;
      if (!core_rst_n) begin
        if (core_low_cycles < 1000) core_low_cycles++;
      end else begin
        core_low_cycles = 0;
      end
    endfunction

    // One lite cycle, at the core falling edge before the lite rising edge
    function void lite_step(logic lite_rst_n, logic awready, logic wready, logic [1:0] bresp, logic bvalid,
                            logic arready, logic [31:0] rdata, logic [1:0] rresp, logic rvalid, logic irq);
      bit write_open;
      bit read_open;

      if (!lite_rst_n) begin
        cancel_all();
        awvalid = 0;
        wvalid = 0;
        arvalid = 0;
        bready = 0;
        rready = 0;
        if (lite_low_ticks < 1000) lite_low_ticks++;
        if (lite_low_ticks > 3 && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 ||
                                   rvalid !== 1'b0 || irq !== 1'b0)) begin
          fail($sformatf("lite port outputs not low during the lite reset (ready %b%b%b, valid %b%b, irq %b)",
                         awready, wready, arready, bvalid, rvalid, irq));
        end
        return;
      end
      lite_low_ticks = 0;

      // transfers of the edge just passed
      if (aw_fire) begin
        writing.aw_done = 1;
        awvalid = 0;
      end
      if (w_fire) begin
        writing.w_done = 1;
        wvalid = 0;
      end
      if (writing_active && writing.aw_done && writing.w_done) begin
        writing.accept_cycle = now;
        in_flight.push_back(writing);
        writing_active = 0;
      end
      if (b_fire) begin
        write_request_t done = in_flight.pop_front();
        finish_request(done.id, taken_bresp, '0, done.accept_cycle);
      end
      if (ar_fire) begin
        reading.ar_done = 1;
        reading.accept_cycle = now;
        arvalid = 0;
      end
      if (r_fire) begin
        finish_request(reading.id, taken_rresp, taken_rdata, reading.accept_cycle);
        reading_active = 0;
      end

      // next requests
      if (!writing_active && write_queue.size() > 0 && (pipeline_writes || in_flight.size() == 0)) begin
        writing = write_queue.pop_front();
        writing_active = 1;
      end
      if (!reading_active && read_queue.size() > 0) begin
        reading = read_queue.pop_front();
        reading_active = 1;
      end

      // drive the request channels
      if (writing_active && !writing.aw_done && !awvalid) begin
        if (writing.aw_delay > 0) writing.aw_delay--;
        else begin
          awaddr = writing.address;
          awvalid = 1;
        end
      end
      if (writing_active && !writing.w_done && !wvalid) begin
        if (writing.w_delay > 0) writing.w_delay--;
        else begin
          wdata = writing.data;
          wstrb = writing.strobe;
          wvalid = 1;
        end
      end
      if (reading_active && !reading.ar_done && !arvalid) begin
        araddr = reading.address;
        arvalid = 1;
      end
      bready = bready_hold == 0;
      if (bready_hold > 0) bready_hold--;
      rready = 1;

      // responses only for accepted requests
      if (bvalid === 1'b1) begin
        if (in_flight.size() == 0) fail("BVALID without an accepted write");
        if (bresp !== 2'b00 && bresp !== 2'b10) fail($sformatf("BRESP %b is neither OKAY nor SLVERR", bresp));
      end
      if (rvalid === 1'b1) begin
        if (!(reading_active && reading.ar_done)) fail("RVALID without an accepted read");
        if (rresp !== 2'b00 && rresp !== 2'b10) fail($sformatf("RRESP %b is neither OKAY nor SLVERR", rresp));
        if (rresp === 2'b10 && rdata !== '0) fail($sformatf("RDATA %08h with SLVERR", rdata));
      end

      // the lite register launching READY can see the core reset one lite cycle late
      if (core_low_cycles > 5 && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0)) begin
        fail($sformatf("lite port ready (%b%b%b) during the core reset", awready, wready, arready));
      end

      aw_fire = awvalid && awready === 1'b1;
      w_fire = wvalid && wready === 1'b1;
      ar_fire = arvalid && arready === 1'b1;
      b_fire = bvalid === 1'b1 && bready;
      r_fire = rvalid === 1'b1 && rready;
      taken_bresp = bresp;
      taken_rresp = rresp;
      taken_rdata = rdata;

      // no new access while an earlier one is unanswered, and one transfer per channel until the response
      write_open = in_flight.size() > 0 || (writing_active && (writing.aw_done || writing.w_done));
      read_open = reading_active && reading.ar_done;
      if ((aw_fire || w_fire) && in_flight.size() > 0) fail("a second write taken before the first one's response");
      if (ar_fire && write_open) fail("a read taken while a write is open");
      if ((aw_fire || w_fire) && read_open) fail("a write taken while a read is open");
    endfunction
  endclass

endpackage
