// Saponite-R2C top

module saponite_r2c #(
  parameter int COLUMNS = 8
) (
  input  logic         core_clk,
  input  logic         lite_clk,
  input  logic         core_rst_n,
  input  logic         lite_rst_n,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [47:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic core_reset;
  logic lite_reset;

  // Register access
  logic        access_valid;
  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        irq_level;

  // Job control
  logic                     clear_next;
  logic                     clear;
  logic                     job_running;
  logic                     drop_stream;
  logic [3:0]               fields;
  logic [COLUMNS-1:0][47:0] column_base;
  logic [47:0]              offset_base;

  // Front end outputs
  logic                     beat_accepted;
  logic                     stall_cycle;
  logic [255:0]             slice_data;
  logic                     slice_flush;
  logic [COLUMNS-1:0]       column_valid;
  logic [COLUMNS-1:0][4:0]  column_rotate;
  logic [COLUMNS-1:0][4:0]  column_fill;
  logic [COLUMNS-1:0][5:0]  column_count;
  logic [COLUMNS-1:0]       column_row_done;
  logic [COLUMNS-1:0][31:0] column_bytes;
  logic                     record_valid;
  logic [255:0]             record_row;
  logic                     record_error;
  logic [3:0]               record_error_code;
  logic [COLUMNS-1:0]       active;
  logic                     record_done;
  logic                     stage_flush;

  // Staging and read path
  logic [COLUMNS-1:0][6:0]   column_stored_rows;
  logic [COLUMNS-1:0]        column_almost_full;
  logic [COLUMNS-1:0][255:0] column_read_data;
  logic [8:0]                offsets_stored_rows;
  logic                      offsets_almost_full;
  logic [255:0]              offsets_read_data;
  logic [COLUMNS:0]          write_ahead;
  logic [COLUMNS:0]          read_request_next;
  logic [COLUMNS:0]          read_request;
  logic [COLUMNS:0]          read_returning;
  logic [COLUMNS:0]          flushed;

  // Egress status
  logic write_beat;
  logic burst_issued;
  logic write_error;
  logic egress_done;

  // Clock gates
  logic                front_clock_enable;
  logic                front_clk;
  logic [COLUMNS-1:0]  column_clock_enable;
  logic [COLUMNS-1:0]  column_clk;
  logic                offsets_clock_enable;
  logic                offsets_clk;
  logic                egress_clock_enable;
  logic                egress_clk;

  // Scan chains are stitched in the layout
  assign scan_out = 16'd0;

  // Reset synchronizers
  r2c_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  r2c_reset_sync u_lite_reset_sync (
    .clk   (lite_clk),
    .rst_n (lite_rst_n),
    .reset (lite_reset)
  );

  // Register port
  r2c_regs u_regs (
    .lite_clk       (lite_clk),
    .lite_reset     (lite_reset),
    .s_axil_awaddr  (s_axil_awaddr[11:2]),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr[11:2]),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .irq_level      (irq_level)
  );

  // Register file and job control
  r2c_control #(
    .COLUMNS (COLUMNS)
  ) u_control (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_wstrb      (access_wstrb),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .record_error      (record_error),
    .record_error_code (record_error_code),
    .record_valid      (record_valid),
    .beat_accepted     (beat_accepted),
    .stall_cycle       (stall_cycle),
    .write_beat        (write_beat),
    .burst_issued      (burst_issued),
    .write_error       (write_error),
    .egress_done       (egress_done),
    .column_bytes      (column_bytes),
    .fields            (fields),
    .column_base       (column_base),
    .offset_base       (offset_base),
    .clear_next        (clear_next),
    .clear             (clear),
    .job_running       (job_running),
    .drop_stream       (drop_stream),
    .irq_level         (irq_level)
  );

  // Front end: ingress and parser share one gate
  r2c_clock_gate u_gate_front (
    .clk       (core_clk),
    .enable    (front_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (front_clk)
  );

  // Record-start steps from ingress to the parser
  logic [3:0][255:0] window_data;
  logic              record_failed;
  logic              stage_beat_end;
  logic              step_valid;
  logic              step_header;
  logic [5:0]        step_start;
  logic [15:0]       step_length;
  logic [127:0]      step_fields;
  logic              step_record_end;
  logic [2:0]        step_error;
  logic              step_cut;
  logic [1:0]        step_slot;
  logic              step_beat_start;
  logic              step_beat_end;
  logic              step_flush;
  logic              ingress_busy;

  r2c_ingress #(
    .COLUMNS (COLUMNS)
  ) u_ingress (
    .clk                 (front_clk),
    .free_clk            (core_clk),
    .reset               (core_reset),
    .clear               (clear),
    .scan_en             (scan_en),
    .clock_enable        (front_clock_enable),
    .job_running         (job_running),
    .drop_stream         (drop_stream),
    .fields              (fields),
    .column_almost_full  (column_almost_full),
    .offsets_almost_full (offsets_almost_full),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .beat_accepted       (beat_accepted),
    .stall_cycle         (stall_cycle),
    .window_data         (window_data),
    .record_failed       (record_failed),
    .slot_release        (stage_beat_end),
    .step_valid          (step_valid),
    .step_header         (step_header),
    .step_start          (step_start),
    .step_length         (step_length),
    .step_fields         (step_fields),
    .step_record_end     (step_record_end),
    .step_error          (step_error),
    .step_cut            (step_cut),
    .step_slot           (step_slot),
    .step_beat_start     (step_beat_start),
    .step_beat_end       (step_beat_end),
    .step_flush          (step_flush),
    .ingress_busy        (ingress_busy)
  );

  r2c_parser #(
    .COLUMNS (COLUMNS)
  ) u_parser (
    .clk               (front_clk),
    .free_clk          (core_clk),
    .reset             (core_reset),
    .clear             (clear),
    .clear_next        (clear_next),
    .scan_en           (scan_en),
    .fields            (fields),
    .beat_accepted     (beat_accepted),
    .ingress_busy      (ingress_busy),
    .window_data       (window_data),
    .step_valid        (step_valid),
    .step_header       (step_header),
    .step_start        (step_start),
    .step_length       (step_length),
    .step_fields       (step_fields),
    .step_record_end   (step_record_end),
    .step_error        (step_error),
    .step_cut          (step_cut),
    .step_slot         (step_slot),
    .step_beat_start   (step_beat_start),
    .step_beat_end     (step_beat_end),
    .step_flush        (step_flush),
    .record_failed     (record_failed),
    .stage_beat_end    (stage_beat_end),
    .stage_flush       (stage_flush),
    .active            (active),
    .record_done       (record_done),
    .slice_data        (slice_data),
    .slice_flush       (slice_flush),
    .column_valid      (column_valid),
    .column_rotate     (column_rotate),
    .column_fill       (column_fill),
    .column_count      (column_count),
    .column_row_done   (column_row_done),
    .column_bytes      (column_bytes),
    .record_valid      (record_valid),
    .record_row        (record_row),
    .record_error      (record_error),
    .record_error_code (record_error_code),
    .clock_enable      (front_clock_enable)
  );

  // Columns
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    r2c_clock_gate u_gate_column (
      .clk       (core_clk),
      .enable    (column_clock_enable[c]),
      .scan_en   (scan_en),
      .gated_clk (column_clk[c])
    );

    r2c_column #(
      .INDEX (c)
    ) u_column (
      .clk               (column_clk[c]),
      .free_clk          (core_clk),
      .scan_en           (scan_en),
      .reset             (core_reset),
      .clear             (clear),
      .clear_next        (clear_next),
      .fields            (fields),
      .slice_active      (active[c]),
      .slice_valid       (column_valid[c]),
      .slice_data        (slice_data),
      .slice_rotate      (column_rotate[c]),
      .slice_fill        (column_fill[c]),
      .slice_count       (column_count[c]),
      .slice_row_done    (column_row_done[c]),
      .slice_flush       (slice_flush),
      .read_request_next (read_request_next[c]),
      .read_request      (read_request[c]),
      .stored_rows       (column_stored_rows[c]),
      .almost_full       (column_almost_full[c]),
      .read_data         (column_read_data[c]),
      .read_returning    (read_returning[c]),
      .flushed           (flushed[c]),
      .clock_enable      (column_clock_enable[c])
    );
  end

  // Offsets
  r2c_clock_gate u_gate_offsets (
    .clk       (core_clk),
    .enable    (offsets_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (offsets_clk)
  );

  r2c_offsets u_offsets (
    .clk               (offsets_clk),
    .free_clk          (core_clk),
    .scan_en           (scan_en),
    .reset             (core_reset),
    .clear             (clear),
    .clear_next        (clear_next),
    .record_done       (record_done),
    .record_valid      (record_valid),
    .record_row        (record_row),
    .slice_flush       (slice_flush),
    .read_request_next (read_request_next[COLUMNS]),
    .read_request      (read_request[COLUMNS]),
    .stored_rows       (offsets_stored_rows),
    .almost_full       (offsets_almost_full),
    .read_data         (offsets_read_data),
    .read_returning    (read_returning[COLUMNS]),
    .flushed           (flushed[COLUMNS]),
    .clock_enable      (offsets_clock_enable)
  );

  // Egress, source COLUMNS is the offsets pair
  assign write_ahead = {record_valid, column_row_done};

  r2c_clock_gate u_gate_egress (
    .clk       (core_clk),
    .enable    (egress_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (egress_clk)
  );

  r2c_egress #(
    .COLUMNS (COLUMNS)
  ) u_egress (
    .clk                 (egress_clk),
    .free_clk            (core_clk),
    .scan_en             (scan_en),
    .reset               (core_reset),
    .clear               (clear),
    .clear_next          (clear_next),
    .job_running         (job_running),
    .fields              (fields),
    .column_base         (column_base),
    .offset_base         (offset_base),
    .column_bytes        (column_bytes),
    .column_stored_rows  (column_stored_rows),
    .offsets_stored_rows (offsets_stored_rows),
    .write_ahead         (write_ahead),
    .read_request_next   (read_request_next),
    .read_request        (read_request),
    .column_read_data    (column_read_data),
    .offsets_read_data   (offsets_read_data),
    .read_returning      (read_returning),
    .flushed             (flushed),
    .m_axi_awaddr        (m_axi_awaddr),
    .m_axi_awlen         (m_axi_awlen),
    .m_axi_awvalid       (m_axi_awvalid),
    .m_axi_awready       (m_axi_awready),
    .m_axi_wdata         (m_axi_wdata),
    .m_axi_wstrb         (m_axi_wstrb),
    .m_axi_wlast         (m_axi_wlast),
    .m_axi_wvalid        (m_axi_wvalid),
    .m_axi_wready        (m_axi_wready),
    .m_axi_bresp         (m_axi_bresp),
    .m_axi_bvalid        (m_axi_bvalid),
    .m_axi_bready        (m_axi_bready),
    .write_beat          (write_beat),
    .burst_issued        (burst_issued),
    .write_error         (write_error),
    .done                (egress_done),
    .clock_enable        (egress_clock_enable)
  );

endmodule
