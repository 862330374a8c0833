// Scan flush testbench

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 128;
  localparam int ORDER_CYCLES = 32;
  localparam realtime PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  saponite_r2c dut (
    .core_clk       (core_clk),
    .lite_clk       (lite_clk),
    .core_rst_n     (1'b1),
    .lite_rst_n     (1'b1),
    .s_axis_tdata   ('0),
    .s_axis_tkeep   ('0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .m_axi_awaddr   (),
    .m_axi_awlen    (),
    .m_axi_awvalid  (),
    .m_axi_awready  (1'b0),
    .m_axi_wdata    (),
    .m_axi_wstrb    (),
    .m_axi_wlast    (),
    .m_axi_wvalid   (),
    .m_axi_wready   (1'b0),
    .m_axi_bresp    (2'b00),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .irq            (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at the shift period, rising together
  always begin
    #(PERIOD / 2);
    core_clk = 1'b1;
    lite_clk = 1'b1;
    #(PERIOD / 2);
    core_clk = 1'b0;
    lite_clk = 1'b0;
  end

  // Chains as the layout listed them
  int    length [CHAINS];
  int    in_pin [CHAINS];
  int    out_pin [CHAINS];
  string clock_name [CHAINS];
  bit    listed [CHAINS];
  string flop [CHAINS][$];

  task automatic read_chains(input string path);
    int    file;
    string line;
    string word;
    int    chain;
    int    flops;
    int    in_index;
    int    out_index;
    string clock;
    int    count;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_flush: cannot open the chain file %s", path);
    end
    chain = -1;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%s", word) != 1 || word[0] == "#") begin
        continue;
      end
      if (word == "chain") begin
        count = $sscanf(line, "chain %d clock %s length %d in scan_in[%d] out scan_out[%d]",
                        chain, clock, flops, in_index, out_index);
        if (count != 5 || chain < 0 || chain >= CHAINS || listed[chain] || flops < 1) begin
          $fatal(1, "scan_flush: chain line not understood: %s", line);
        end
        listed[chain] = 1'b1;
        length[chain] = flops;
        in_pin[chain] = in_index;
        out_pin[chain] = out_index;
        clock_name[chain] = clock;
      end else if (word == "end") begin
        chain = -1;
      end else if (chain < 0) begin
        $fatal(1, "scan_flush: flop %s listed outside a chain", word);
      end else begin
        flop[chain].push_back(word);
      end
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (!listed[c]) begin
        $fatal(1, "scan_flush: chain %0d missing from %s", c, path);
      end
      if (flop[c].size() != length[c]) begin
        $fatal(1, "scan_flush: chain %0d lists %0d flops for a length of %0d", c, flop[c].size(), length[c]);
      end
    end
  endtask

  // Pattern of each chain, from its own generator state
  int unsigned state [CHAINS];

  function automatic bit next_bit(int chain);
    int unsigned value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // State of every listed flop, by chain and position
  scan_flush_probes probes ();

  // Shift and compare
  bit   sent [CHAINS][$];
  int   compared [CHAINS];
  int   wrong [CHAINS];
  int   first_wrong_edge [CHAINS];
  logic first_expected [CHAINS];
  logic first_seen [CHAINS];
  bit   misplaced [CHAINS][$];
  int   first_misplaced [CHAINS];

  initial begin
    string chain_file;
    int    seed;
    int    longest;
    int    edges;
    int    failed;
    int    misplaced_count;
    logic  expected;
    logic  seen;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan_flush: no chain file given (+chains=FILE)");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chains(chain_file);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan_flush: chain %0d on %s, %0d flops, scan_in[%0d] to scan_out[%0d]",
               c, clock_name[c], length[c], in_pin[c], out_pin[c]);
      if (length[c] > longest) begin
        longest = length[c];
      end
      state[c] = 32'h9E3779B9 * (c + 1) ^ seed;
      if (state[c] == 0) begin
        state[c] = 1;
      end
      first_wrong_edge[c] = -1;
      first_misplaced[c] = -1;
      for (int position = 0; position <= length[c]; position++) begin
        misplaced[c].push_back(1'b0);
      end
    end
    edges = longest + EXTRA_BITS;
    $display("scan_flush: shifting %0d cycles at %0.1f ns with scan_en high", edges, PERIOD);

    // Drive each bit half a cycle before the edge that takes it
    for (int c = 0; c < CHAINS; c++) begin
      sent[c].push_back(next_bit(c));
      scan_in[in_pin[c]] = sent[c][0];
    end

    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      @(negedge core_clk);

      // Compare each output with the bit sent its length of edges earlier
      for (int c = 0; c < CHAINS; c++) begin
        if (edge_count >= length[c]) begin
          expected = sent[c][edge_count - length[c]] ^ length[c][0];
          seen = scan_out[out_pin[c]];
          compared[c]++;
          if (seen !== expected) begin
            if (wrong[c] == 0) begin
              first_wrong_edge[c] = edge_count;
              first_expected[c] = expected;
              first_seen[c] = seen;
            end
            wrong[c]++;
          end
        end
      end

      // Check the flops' order over the last cycles, where every flop holds pattern
      if (edge_count > edges - ORDER_CYCLES) begin
        for (int c = 0; c < CHAINS; c++) begin
          for (int position = 1; position <= length[c]; position++) begin
            expected = sent[c][edge_count - position] ^ position[0];
            if (probes.stage[c][position] !== expected) begin
              misplaced[c][position] = 1'b1;
            end
          end
        end
      end

      for (int c = 0; c < CHAINS; c++) begin
        sent[c].push_back(next_bit(c));
        scan_in[in_pin[c]] = sent[c][edge_count];
      end

      if (edge_count % 256 == 0) begin
        $display("scan_flush: %0d of %0d cycles shifted", edge_count, edges);
      end
    end

    // Report each chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      misplaced_count = 0;
      for (int position = length[c]; position >= 1; position--) begin
        if (misplaced[c][position]) begin
          misplaced_count++;
          first_misplaced[c] = position;
        end
      end
      if (wrong[c] == 0 && compared[c] > 0 && misplaced_count == 0) begin
        $display("scan_flush: chain %0d passed, %0d bits back after %0d cycles %s, every flop in order",
                 c, compared[c], length[c], length[c][0] ? "inverted" : "true");
        continue;
      end
      failed++;
      if (wrong[c] != 0) begin
        $display("scan_flush: chain %0d FAILED at scan_out[%0d], %0d of %0d bits wrong, the first after edge %0d (expected %b, got %b)",
                 c, out_pin[c], wrong[c], compared[c], first_wrong_edge[c], first_expected[c], first_seen[c]);
      end
      if (misplaced_count != 0) begin
        $display("scan_flush: chain %0d FAILED in order, %0d of %0d flops hold the wrong bit, the first at position %0d (%s)",
                 c, misplaced_count, length[c], first_misplaced[c], flop[c][first_misplaced[c] - 1]);
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("scan_flush: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan_flush: PASS");
    end
    $finish;
  end

endmodule
