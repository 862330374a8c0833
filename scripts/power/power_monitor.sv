// Gate-level power monitor

// SRAM select counter of one macro
// A select is a rising edge of the macro's clock with ce_in high. It is an
// access when we_in is high, or when egress asked for the read one cycle
// before ce_in rose, the unit returned the data in the cycle after the
// read, and egress took it into its arrival register in the cycle after
// that. Every pin is sampled at the falling core clock edge, half a cycle
// away from every register update.
module power_select_counter #(
  parameter string NAME = "macro"
) (
  input logic core_clk,
  input logic core_rst_n,
  input logic macro_clk,
  input logic ce,
  input logic we,
  input logic request_n,
  input logic returned_n,
  input logic waiting_n
);

  timeunit 1ps;
  timeprecision 1ps;

  longint unsigned selects = 0;
  longint unsigned writes = 0;
  longint unsigned reads = 0;
  longint unsigned violations = 0;
  longint unsigned unknown = 0;
  bit              released = 0;
  bit              clocked = 0;

  // samples of the last four falling edges, index 0 the newest
  logic [3:0] ce_seen = '0;
  logic [3:0] we_seen = '0;
  logic [3:0] request_seen = '0;
  logic [3:0] returned_seen = '0;
  logic [3:0] clocked_seen = '0;
  logic [3:0] released_seen = '0;
  longint     time_seen[4] = '{default: 0};

  always @(posedge macro_clk) clocked = 1;

  // Resolve the select sampled two falling edges ago
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1) released = 1;
    ce_seen = {ce_seen[2:0], ce === 1'b1};
    we_seen = {we_seen[2:0], we === 1'b1};
    request_seen = {request_seen[2:0], request_n === 1'b0};
    returned_seen = {returned_seen[2:0], returned_n === 1'b0};
    released_seen = {released_seen[2:0], released};
    clocked_seen = {clocked_seen[2:0], 1'b0};
    clocked_seen[1] = clocked;
    clocked = 0;
    time_seen = '{$time, time_seen[0], time_seen[1], time_seen[2]};
    if (released && ce !== 1'b0 && ce !== 1'b1) begin
      unknown++;
      violations++;
      if (unknown <= 4) $display("[%0d ps] %s: ce_in unknown after reset", $time, NAME);
    end
    if (released_seen[2] && ce_seen[2] && clocked_seen[2]) begin
      selects++;
      if (we_seen[2]) begin
        writes++;
      end else if (request_seen[3] && returned_seen[1] && waiting_n === 1'b0) begin
        reads++;
      end else begin
        violations++;
        if (violations - unknown <= 4) begin
          $display("[%0d ps] %s: selected without an access (request %b, returned %b, waiting %b)",
                   time_seen[2], NAME, request_seen[3], returned_seen[1], !waiting_n);
        end
      end
    end
  end

  // A read still in flight at the end was never taken
  final begin
    if (released_seen[1] && ce_seen[1] && clocked_seen[1]) begin
      selects++;
      if (we_seen[1]) writes++;
      else violations++;
    end
    $display("MONITOR select %s selects %0d writes %0d reads %0d violations %0d", NAME, selects, writes, reads,
             violations);
  end

endmodule

// Steady window markers
// Prints the first and last handshake of the stream, the write data and the
// register reads, in ps, at the falling edge that precedes each one, and
// the first and last falling edge.
module power_window_marker (
  input logic core_clk,
  input logic stream_valid,
  input logic stream_ready,
  input logic write_valid,
  input logic write_ready,
  input logic lite_clk,
  input logic read_valid,
  input logic read_ready
);

  timeunit 1ps;
  timeprecision 1ps;

  longint stream_first = -1;
  longint stream_last = -1;
  longint stream_beats = 0;
  longint write_first = -1;
  longint write_last = -1;
  longint write_beats = 0;
  longint read_first = -1;
  longint read_last = -1;
  longint reads = 0;
  longint edge_first = -1;
  longint edge_last = -1;
  longint core_cycles = 0;

  always @(negedge core_clk) begin
    if (edge_first < 0) edge_first = $time;
    edge_last = $time;
    core_cycles++;
    if (stream_valid === 1'b1 && stream_ready === 1'b1) begin
      if (stream_first < 0) stream_first = $time;
      stream_last = $time;
      stream_beats++;
    end
    if (write_valid === 1'b1 && write_ready === 1'b1) begin
      if (write_first < 0) write_first = $time;
      write_last = $time;
      write_beats++;
    end
  end

  // Register reads are counted on the core edge before a lite edge
  always @(negedge core_clk) begin
    if (lite_clk === 1'b0 && read_valid === 1'b1 && read_ready === 1'b1) begin
      if (read_first < 0) read_first = $time;
      read_last = $time;
      reads++;
    end
  end

  final begin
    $display("MONITOR window stream %0d %0d %0d write %0d %0d %0d read %0d %0d %0d edges %0d %0d %0d",
             stream_first, stream_last, stream_beats, write_first, write_last, write_beats, read_first, read_last,
             reads, edge_first, edge_last, core_cycles);
  end

endmodule

// Monitor of the routed netlist
// The select counters of the macros are written from the netlist by the
// activity script (module power_select_counters), one for each macro that
// the netlist holds.
module power_monitor;

  timeunit 1ps;
  timeprecision 1ps;

  power_window_marker u_window (
    .core_clk     (saponite_r2c_tb.dut.core_clk),
    .stream_valid (saponite_r2c_tb.dut.s_axis_tvalid),
    .stream_ready (saponite_r2c_tb.dut.s_axis_tready),
    .write_valid  (saponite_r2c_tb.dut.m_axi_wvalid),
    .write_ready  (saponite_r2c_tb.dut.m_axi_wready),
    .lite_clk     (saponite_r2c_tb.dut.lite_clk),
    .read_valid   (saponite_r2c_tb.dut.s_axil_rvalid),
    .read_ready   (saponite_r2c_tb.dut.s_axil_rready)
  );

  power_select_counters u_selects ();

endmodule
