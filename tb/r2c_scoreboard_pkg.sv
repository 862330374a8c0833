// Saponite-R2C write scoreboard

package r2c_scoreboard_pkg;

  import r2c_model_pkg::*;

  int unsigned failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s", message);
    $error("%s", message);
  endfunction

  // TVALID patterns of the stream source
  localparam int GAP_NONE = 0;
  localparam int GAP_ALTERNATE = 1;
  localparam int GAP_RANDOM = 2;

  localparam int REGIONS = COLUMNS + 1;
  localparam int OFFSETS_REGION = COLUMNS;

  // How much of a job's output must be written. EXACT is a job without error. PREFIX covers codes 1 to 5,
  // where the rows of the records before the failing one must be right. LOOSE is code 6, where any row may
  // be missing but none may be wrong. NONE is code 7, which writes nothing.
  typedef enum int {CHECK_EXACT, CHECK_PREFIX, CHECK_LOOSE, CHECK_NONE} check_mode_e;

  function automatic int unsigned popcount32(logic [31:0] value);
    int unsigned count = 0;
    for (int i = 0; i < 32; i++) count += value[i];
    return count;
  endfunction

  function automatic string region_name(int region);
    return region == OFFSETS_REGION ? "offsets" : $sformatf("column %0d", region);
  endfunction

  class r2c_scoreboard;
    bit              active;
    check_mode_e     mode;
    r2c_job          job;
    r2c_result       result;
    longint unsigned first_row[REGIONS];
    int unsigned     exact_rows[REGIONS];
    int unsigned     limit_rows[REGIONS];
    int unsigned     exact_bytes[REGIONS];
    longint          last_row[REGIONS];
    int unsigned     written_rows[REGIONS];
    int unsigned     written_bytes[REGIONS];
    logic [31:0]     seen_strobe[longint unsigned];
    int              burst_region;

    function new();
      active = 0;
    endfunction

    function void begin_job(r2c_job job, r2c_result result, check_mode_e mode);
      this.job = job;
      this.result = result;
      this.mode = mode;
      seen_strobe.delete();
      burst_region = -1;
      for (int r = 0; r < REGIONS; r++) begin
        int unsigned full_rows = r == OFFSETS_REGION ? result.offsets.size() : result.column_rows(r);
        int unsigned full_bytes = r == OFFSETS_REGION ? full_rows * ROW_BYTES : result.column_bytes(r);
        first_row[r] = (r == OFFSETS_REGION ? job.offset_base : job.column_base[r]) >> 5;
        last_row[r] = -1;
        written_rows[r] = 0;
        written_bytes[r] = 0;
        case (mode)
          CHECK_EXACT: begin
            exact_rows[r] = full_rows;
            limit_rows[r] = full_rows;
            exact_bytes[r] = full_bytes;
          end
          CHECK_PREFIX: begin
            exact_rows[r] = full_rows;
            exact_bytes[r] = full_bytes;
            limit_rows[r] = r == OFFSETS_REGION ? full_rows
                                                : (full_bytes + result.failing_bytes + ROW_BYTES - 1) / ROW_BYTES;
          end
          CHECK_LOOSE: begin
            exact_rows[r] = 0;
            exact_bytes[r] = 0;
            limit_rows[r] = full_rows;
          end
          default: begin
            exact_rows[r] = 0;
            exact_bytes[r] = 0;
            limit_rows[r] = 0;
          end
        endcase
      end
      active = 1;
    endfunction

    function void abort();
      active = 0;
    endfunction

    function int find_region(longint unsigned row);
      for (int r = 0; r < REGIONS; r++) begin
        if (row >= first_row[r] && row < first_row[r] + limit_rows[r]) return r;
      end
      return -1;
    endfunction

    function row_t expected_row(int region, int unsigned k);
      row_t row;
      if (region == OFFSETS_REGION) return result.offsets_row(job, k);
      if (k < result.column_rows(region)) return result.column_row(job, region, k);
      row.address = job.column_base[region] + longint'(k) * ROW_BYTES;
      row.data = '0;
      row.strobe = '0;
      return row;
    endfunction

    // Check one W beat as the slave takes it
    function void write(longint unsigned address, logic [255:0] data, logic [31:0] strobe, bit first_beat);
      longint unsigned row = address >> 5;
      int region;
      int unsigned k;
      row_t wanted;
      logic [31:0] must;

      if (!active) begin
        fail($sformatf("write to %012h while no job is running", address));
        return;
      end
      region = find_region(row);
      if (region < 0) begin
        fail($sformatf("write to %012h outside the expected rows", address));
        return;
      end
      if (first_beat) burst_region = region;
      else if (region != burst_region) fail($sformatf("burst runs from %s into %s at %012h",
                                                      region_name(burst_region), region_name(region), address));
      if (seen_strobe.exists(row)) fail($sformatf("row %012h of %s written twice", address, region_name(region)));
      if (longint'(row) <= last_row[region]) fail($sformatf("row %012h of %s written after a higher row",
                                                            address, region_name(region)));
      last_row[region] = row;
      k = int'(row - first_row[region]);
      wanted = expected_row(region, k);

      // bytes that must be written and right
      must = '0;
      if (mode == CHECK_EXACT) must = wanted.strobe;
      else if (mode == CHECK_PREFIX && k < exact_rows[region]) begin
        int unsigned valid = exact_bytes[region] - k * ROW_BYTES;
        must = strobe_of(valid > ROW_BYTES ? ROW_BYTES : valid);
      end

      if (mode == CHECK_EXACT && strobe !== wanted.strobe) begin
        fail($sformatf("row %012h of %s has strobes %08h, expected %08h", address, region_name(region),
                       strobe, wanted.strobe));
      end else if ((strobe & must) !== must) begin
        fail($sformatf("row %012h of %s has strobes %08h, expected at least %08h", address, region_name(region),
                       strobe, must));
      end
      if (mode == CHECK_LOOSE && (strobe & ~wanted.strobe) != 0) begin
        fail($sformatf("row %012h of %s has strobes %08h beyond the column's bytes %08h", address,
                       region_name(region), strobe, wanted.strobe));
      end
      for (int i = 0; i < ROW_BYTES; i++) begin
        bit check = must[i] || (mode == CHECK_LOOSE && strobe[i]);
        if (check && data[8 * i +: 8] !== wanted.data[8 * i +: 8]) begin
          fail($sformatf("row %012h of %s byte %0d is %02h, expected %02h", address, region_name(region), i,
                         data[8 * i +: 8], wanted.data[8 * i +: 8]));
          break;
        end
      end

      seen_strobe[row] = strobe;
      written_rows[region]++;
      written_bytes[region] += popcount32(strobe);
    endfunction

    // Check the rows of the job once every response is in
    function void finish();
      for (int r = 0; r < REGIONS; r++) begin
        for (int unsigned k = 0; k < exact_rows[r]; k++) begin
          if (!seen_strobe.exists(first_row[r] + k)) begin
            fail($sformatf("row %012h of %s was never written", (first_row[r] + k) << 5, region_name(r)));
            break;
          end
        end
        // rows after an error still fill the column from its start without a gap
        if (mode == CHECK_PREFIX && written_rows[r] > 0) begin
          for (int unsigned k = 0; k < written_rows[r]; k++) begin
            longint unsigned row = first_row[r] + k;
            logic [31:0] strobe;
            if (!seen_strobe.exists(row)) begin
              fail($sformatf("%s has a gap at row %012h", region_name(r), row << 5));
              break;
            end
            strobe = seen_strobe[row];
            if ((k + 1 < written_rows[r] && strobe != '1) || keep_run(strobe) == 0) begin
              fail($sformatf("%s row %012h has strobes %08h inside the column", region_name(r), row << 5, strobe));
              break;
            end
          end
        end
      end
      active = 0;
    endfunction

    function int unsigned total_rows();
      int unsigned count = 0;
      for (int r = 0; r < REGIONS; r++) count += written_rows[r];
      return count;
    endfunction
  endclass

endpackage
