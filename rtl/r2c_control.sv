// Register file and job control

module r2c_control #(
  parameter int COLUMNS = 8
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     access_valid,
  input  logic                     access_write,
  input  logic [11:2]              access_address,
  input  logic [31:0]              access_wdata,
  input  logic [3:0]               access_wstrb,
  output logic [31:0]              access_rdata,
  output logic                     access_error,

  input  logic                     record_error,
  input  logic [3:0]               record_error_code,
  input  logic                     record_valid,
  input  logic                     beat_accepted,
  input  logic                     stall_cycle,
  input  logic                     write_beat,
  input  logic                     burst_issued,
  input  logic                     write_error,
  input  logic                     egress_done,
  input  logic [COLUMNS-1:0][31:0] column_bytes,

  output logic [3:0]               fields,
  output logic [COLUMNS-1:0][47:0] column_base,
  output logic [47:0]              offset_base,
  output logic                     clear_next,
  output logic                     clear,
  output logic                     job_running,
  output logic                     drop_stream,
  output logic                     irq_level
);

  localparam logic [31:0] BLOCK_ID = 32'h5232_4301;

  // Word addresses
  localparam logic [9:0] ADDRESS_ID           = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL      = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS       = 10'h002;
  localparam logic [9:0] ADDRESS_FIELDS       = 10'h003;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE   = 10'h004;
  localparam logic [9:0] ADDRESS_IRQ_STATUS   = 10'h005;
  localparam logic [9:0] ADDRESS_OFFSET_LO    = 10'h008;
  localparam logic [9:0] ADDRESS_OFFSET_HI    = 10'h009;
  localparam logic [9:0] ADDRESS_COLUMN_BASE  = 10'h010;
  localparam logic [9:0] ADDRESS_RECORDS      = 10'h020;
  localparam logic [9:0] ADDRESS_BEATS_IN     = 10'h021;
  localparam logic [9:0] ADDRESS_WRITE_BEATS  = 10'h022;
  localparam logic [9:0] ADDRESS_BURSTS       = 10'h023;
  localparam logic [9:0] ADDRESS_STALL_CYCLES = 10'h024;
  localparam logic [9:0] ADDRESS_JOB_CYCLES   = 10'h025;
  localparam logic [9:0] ADDRESS_COLUMN_BYTES = 10'h030;

  localparam logic [3:0] CODE_WRITE_RESPONSE = 4'd6;
  localparam logic [3:0] CODE_CONFIG         = 4'd7;

  // Registers
  logic [3:0]               fields_value;
  logic                     irq_enable;
  logic                     irq_status;
  logic [47:5]              offset_base_value;
  logic [COLUMNS-1:0][47:5] column_base_value;
  logic                     done;
  logic [3:0]               error_code;
  logic [31:0]              records;
  logic [31:0]              beats_in;
  logic [31:0]              write_beats;
  logic [31:0]              bursts;
  logic [31:0]              stall_cycles;
  logic [3:0]               job_cycles_low;
  logic [27:0]              job_cycles_high;

  // Decoded access
  logic [9:0]         word;
  logic               select_control;
  logic               select_fields;
  logic               select_irq_enable;
  logic               select_irq_status;
  logic               select_offset_lo;
  logic               select_offset_hi;
  logic [COLUMNS-1:0] select_column_lo;
  logic [COLUMNS-1:0] select_column_hi;
  logic               select_base;
  logic               mapped;
  logic               write_enable;
  logic               busy;
  logic               start_bit;
  logic               start;
  logic               fields_invalid;
  logic               job_end;
  logic               irq_clear;

  // Write the low word of a base address by byte strobes
  function automatic logic [31:5] base_low(
    input logic [31:5] old_value,
    input logic [31:5] new_value,
    input logic [3:0]  strobe
  );
    return {strobe[3] ? new_value[31:24] : old_value[31:24],
            strobe[2] ? new_value[23:16] : old_value[23:16],
            strobe[1] ? new_value[15:8]  : old_value[15:8],
            strobe[0] ? new_value[7:5]   : old_value[7:5]};
  endfunction

  // Write the high word of a base address by byte strobes
  function automatic logic [47:32] base_high(
    input logic [47:32] old_value,
    input logic [15:0]  new_value,
    input logic [1:0]   strobe
  );
    return {strobe[1] ? new_value[15:8] : old_value[47:40],
            strobe[0] ? new_value[7:0]  : old_value[39:32]};
  endfunction

  // Decode the address
  assign word = access_address;

  always_comb begin
    select_control    = (word == ADDRESS_CONTROL);
    select_fields     = (word == ADDRESS_FIELDS);
    select_irq_enable = (word == ADDRESS_IRQ_ENABLE);
    select_irq_status = (word == ADDRESS_IRQ_STATUS);
    select_offset_lo  = (word == ADDRESS_OFFSET_LO);
    select_offset_hi  = (word == ADDRESS_OFFSET_HI);
    for (int c = 0; c < COLUMNS; c++) begin
      select_column_lo[c] = (word == ADDRESS_COLUMN_BASE + 10'(2 * c));
      select_column_hi[c] = (word == ADDRESS_COLUMN_BASE + 10'(2 * c + 1));
    end
    select_base = select_offset_lo | select_offset_hi | (|select_column_lo) | (|select_column_hi);
  end

  // Read multiplexer, 0 for an unmapped address
  always_comb begin
    mapped       = 1'b1;
    access_rdata = 32'd0;
    case (word)
      ADDRESS_ID:           access_rdata = BLOCK_ID;
      ADDRESS_CONTROL:      access_rdata = 32'd0;
      ADDRESS_STATUS:       access_rdata = {20'd0, error_code, 5'd0, error_code != 4'd0, done, busy};
      ADDRESS_FIELDS:       access_rdata = {28'd0, fields_value};
      ADDRESS_IRQ_ENABLE:   access_rdata = {31'd0, irq_enable};
      ADDRESS_IRQ_STATUS:   access_rdata = {31'd0, irq_status};
      ADDRESS_OFFSET_LO:    access_rdata = {offset_base_value[31:5], 5'd0};
      ADDRESS_OFFSET_HI:    access_rdata = {16'd0, offset_base_value[47:32]};
      ADDRESS_RECORDS:      access_rdata = records;
      ADDRESS_BEATS_IN:     access_rdata = beats_in;
      ADDRESS_WRITE_BEATS:  access_rdata = write_beats;
      ADDRESS_BURSTS:       access_rdata = bursts;
      ADDRESS_STALL_CYCLES: access_rdata = stall_cycles;
      ADDRESS_JOB_CYCLES:   access_rdata = {job_cycles_high, job_cycles_low};
      default:              mapped = 1'b0;
    endcase
    for (int c = 0; c < COLUMNS; c++) begin
      if (select_column_lo[c]) begin
        mapped       = 1'b1;
        access_rdata = {column_base_value[c][31:5], 5'd0};
      end
      if (select_column_hi[c]) begin
        mapped       = 1'b1;
        access_rdata = {16'd0, column_base_value[c][47:32]};
      end
      if (word == ADDRESS_COLUMN_BYTES + 10'(c)) begin
        mapped       = 1'b1;
        access_rdata = column_bytes[c];
      end
    end
  end

  // Refuse unmapped addresses, and configuration or START while busy
  assign busy         = clear | job_running;
  assign start_bit    = select_control & access_wstrb[0] & access_wdata[0];
  assign start        = access_valid & access_write & start_bit & ~busy;
  assign access_error = ~mapped | (access_write & busy & (select_fields | select_base | start_bit));
  assign write_enable = access_valid & access_write & ~access_error;

  // Configuration registers, clocked only by a register write
  logic config_enable;
  logic config_clk;

  assign config_enable = reset | write_enable;

  r2c_clock_gate u_gate_config (
    .clk       (clk),
    .enable    (config_enable),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      fields_value      <= 4'd8;
      irq_enable        <= 1'b0;
      offset_base_value <= '0;
      column_base_value <= '0;
    end else begin
      if (select_fields && access_wstrb[0]) begin
        fields_value <= access_wdata[3:0];
      end
      if (select_irq_enable && access_wstrb[0]) begin
        irq_enable <= access_wdata[0];
      end
      if (select_offset_lo) begin
        offset_base_value[31:5] <= base_low(offset_base_value[31:5], access_wdata[31:5], access_wstrb);
      end
      if (select_offset_hi) begin
        offset_base_value[47:32] <= base_high(offset_base_value[47:32], access_wdata[15:0], access_wstrb[1:0]);
      end
      for (int c = 0; c < COLUMNS; c++) begin
        if (select_column_lo[c]) begin
          column_base_value[c][31:5] <= base_low(column_base_value[c][31:5], access_wdata[31:5], access_wstrb);
        end
        if (select_column_hi[c]) begin
          column_base_value[c][47:32] <= base_high(column_base_value[c][47:32], access_wdata[15:0], access_wstrb[1:0]);
        end
      end
    end
  end

  // Drive the configuration outputs
  assign fields      = fields_value;
  assign offset_base = {offset_base_value, 5'd0};

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_base[c] = {column_base_value[c], 5'd0};
    end
  end

  // Job state
  assign fields_invalid = (fields_value == 4'd0) | (fields_value > 4'(COLUMNS));
  assign job_end        = job_running & egress_done;

  assign clear_next = start;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear       <= 1'b0;
      job_running <= 1'b0;
      done        <= 1'b0;
    end else begin
      clear       <= start;
      job_running <= clear | (job_running & ~egress_done);
      if (start) begin
        done <= 1'b0;
      end else if (job_end) begin
        done <= 1'b1;
      end
    end
  end

  // Keep the first error code and drop the rest of the stream. A record
  // error and a write error in the same cycle keep the record's code.
  always_ff @(posedge clk) begin
    if (reset) begin
      error_code  <= 4'd0;
      drop_stream <= 1'b0;
    end else if (start) begin
      error_code  <= fields_invalid ? CODE_CONFIG : 4'd0;
      drop_stream <= fields_invalid;
    end else if (job_running & (record_error | write_error)) begin
      drop_stream <= 1'b1;
      if (error_code == 4'd0) begin
        error_code <= record_error ? record_error_code : CODE_WRITE_RESPONSE;
      end
    end
  end

  // Set the interrupt at the job end, which wins over a clear
  assign irq_clear = write_enable & select_irq_status & access_wstrb[0] & access_wdata[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= 1'b0;
      irq_level  <= 1'b0;
    end else begin
      if (job_end) begin
        irq_status <= 1'b1;
      end else if (irq_clear) begin
        irq_status <= 1'b0;
      end
      irq_level <= irq_status & irq_enable;
    end
  end

  // Clear the counters with clear, one cycle after START, to keep the wide
  // fanout off the access decode. JOB_CYCLES then starts at 1, and no access
  // can be executed in between. Each counter is clocked only by the clear and
  // its own event.
  logic records_clk;
  logic beats_in_clk;
  logic write_beats_clk;
  logic bursts_clk;
  logic stall_cycles_clk;
  logic job_cycles_low_clk;
  logic job_cycles_high_clk;
  logic counters_clear;

  assign counters_clear = reset | clear;

  r2c_clock_gate u_gate_records (
    .clk       (clk),
    .enable    (counters_clear | record_valid),
    .scan_en   (scan_en),
    .gated_clk (records_clk)
  );

  always_ff @(posedge records_clk) begin
    records <= counters_clear ? 32'd0 : records + 32'd1;
  end

  r2c_clock_gate u_gate_beats_in (
    .clk       (clk),
    .enable    (counters_clear | beat_accepted),
    .scan_en   (scan_en),
    .gated_clk (beats_in_clk)
  );

  always_ff @(posedge beats_in_clk) begin
    beats_in <= counters_clear ? 32'd0 : beats_in + 32'd1;
  end

  r2c_clock_gate u_gate_write_beats (
    .clk       (clk),
    .enable    (counters_clear | write_beat),
    .scan_en   (scan_en),
    .gated_clk (write_beats_clk)
  );

  always_ff @(posedge write_beats_clk) begin
    write_beats <= counters_clear ? 32'd0 : write_beats + 32'd1;
  end

  r2c_clock_gate u_gate_bursts (
    .clk       (clk),
    .enable    (counters_clear | burst_issued),
    .scan_en   (scan_en),
    .gated_clk (bursts_clk)
  );

  always_ff @(posedge bursts_clk) begin
    bursts <= counters_clear ? 32'd0 : bursts + 32'd1;
  end

  r2c_clock_gate u_gate_stall_cycles (
    .clk       (clk),
    .enable    (counters_clear | stall_cycle),
    .scan_en   (scan_en),
    .gated_clk (stall_cycles_clk)
  );

  always_ff @(posedge stall_cycles_clk) begin
    stall_cycles <= counters_clear ? 32'd0 : stall_cycles + 32'd1;
  end

  // Split JOB_CYCLES so that its upper 28 bits are clocked once in 16 cycles
  logic job_cycles_carry;

  assign job_cycles_carry = job_running & (job_cycles_low == 4'd15);

  r2c_clock_gate u_gate_job_cycles_low (
    .clk       (clk),
    .enable    (counters_clear | job_running),
    .scan_en   (scan_en),
    .gated_clk (job_cycles_low_clk)
  );

  always_ff @(posedge job_cycles_low_clk) begin
    job_cycles_low <= counters_clear ? {3'd0, clear} : job_cycles_low + 4'd1;
  end

  r2c_clock_gate u_gate_job_cycles_high (
    .clk       (clk),
    .enable    (counters_clear | job_cycles_carry),
    .scan_en   (scan_en),
    .gated_clk (job_cycles_high_clk)
  );

  always_ff @(posedge job_cycles_high_clk) begin
    job_cycles_high <= counters_clear ? 28'd0 : job_cycles_high + 28'd1;
  end

endmodule
