// Saponite-R2C reference model

package r2c_model_pkg;

  localparam int COLUMNS = 8;
  localparam int ROW_BYTES = 32;
  localparam int BEAT_BYTES = 32;
  localparam int MIN_RECORD_BYTES = 16;
  localparam int MAX_RECORD_BYTES = 65535;

  localparam int ERROR_NONE = 0;
  localparam int ERROR_RECORD_SHORT = 1;
  localparam int ERROR_RECORD_HEADER = 2;
  localparam int ERROR_FIELD_SUM = 3;
  localparam int ERROR_KEEP = 4;
  localparam int ERROR_LAST = 5;
  localparam int ERROR_WRITE_RESPONSE = 6;
  localparam int ERROR_CONFIG = 7;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
  } beat_t;

  typedef struct {
    longint unsigned address;
    logic [255:0]    data;
    logic [31:0]     strobe;
  } row_t;

  typedef int unsigned length_queue_t[$];

  // Bytes of a TKEEP that is a non-empty run from byte 0, else 0
  function automatic int unsigned keep_run(logic [31:0] keep);
    for (int n = 1; n <= 32; n++) begin
      if (keep == 32'(({33'd1} << n) - 1)) return n;
    end
    return 0;
  endfunction

  function automatic logic [31:0] strobe_of(int unsigned bytes);
    return bytes >= 32 ? 32'hffff_ffff : 32'(({33'd1} << bytes) - 1);
  endfunction

  // xorshift64* generator, so that a seed gives the same stimulus in every simulator
  class r2c_random;
    longint unsigned state;

    function new(longint unsigned seed = 1);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int unsigned below(int unsigned bound);
      longint unsigned value = next() >> 32;
      if (bound == 0) return 0;
      return int'(value % longint'(bound));
    endfunction

    function int unsigned between(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function byte unsigned next_byte();
      return byte'(next() >> 56);
    endfunction
  endclass

  // Job settings as written to the registers
  class r2c_job;
    int unsigned     fields;
    longint unsigned offset_base;
    longint unsigned column_base[COLUMNS];

    function new(int unsigned fields = 8);
      this.fields = fields;
      offset_base = 0;
      foreach (column_base[c]) column_base[c] = 0;
    endfunction

    // Place the offsets and each column 64 MB apart from an 8 GB-aligned origin, each at its own lane of a
    // 4 KB page, and one column just below the next 4 GB line so that its rows carry into address bit 32
    function void spread(longint unsigned origin, r2c_random random);
      longint unsigned span = 64'h400_0000;
      int unsigned straddle = random.below(COLUMNS);
      offset_base = origin + longint'(random.below(128)) * 32;
      for (int c = 0; c < COLUMNS; c++) begin
        column_base[c] = origin + longint'(c + 1) * span + longint'(random.below(128)) * 32;
      end
      column_base[straddle] = origin + 64'h1_0000_0000 - longint'(random.between(1, 64)) * 32;
    endfunction
  endclass

  // Stream builder, records as bytes and then beats
  class r2c_stream;
    byte unsigned bytes[$];
    beat_t        beats[$];
    int unsigned  records;

    function new();
      records = 0;
    endfunction

    function void add_u16(int unsigned value);
      bytes.push_back(byte'(value));
      bytes.push_back(byte'(value >> 8));
    endfunction

    function void add_header(int unsigned length, length_queue_t field_length);
      add_u16(length);
      foreach (field_length[f]) add_u16(field_length[f]);
    endfunction

    function void add_random(int unsigned count, r2c_random random);
      repeat (count) bytes.push_back(random.next_byte());
    endfunction

    // Add a well-formed record with the given field lengths
    function void add_record(length_queue_t field_length, r2c_random random);
      int unsigned body = 0;
      foreach (field_length[f]) body += field_length[f];
      add_header(2 + 2 * field_length.size() + body, field_length);
      add_random(body, random);
      records++;
    endfunction

    // Pack the bytes into beats, TLAST and a short TKEEP on the last one
    function void pack();
      int unsigned total = bytes.size();
      int unsigned count = (total + BEAT_BYTES - 1) / BEAT_BYTES;
      beats.delete();
      for (int unsigned b = 0; b < count; b++) begin
        beat_t beat;
        int unsigned used = (b == count - 1) ? total - b * BEAT_BYTES : BEAT_BYTES;
        beat.data = '0;
        for (int unsigned i = 0; i < used; i++) beat.data[8 * i +: 8] = bytes[b * BEAT_BYTES + i];
        beat.keep = strobe_of(used);
        beat.last = (b == count - 1);
        beats.push_back(beat);
      end
    endfunction
  endclass

  // Field lengths that split a body at cut points drawn uniformly over it
  function automatic length_queue_t split_body(int unsigned body, int unsigned fields, r2c_random random);
    int unsigned cut[$];
    length_queue_t length;
    int unsigned previous = 0;
    for (int f = 1; f < fields; f++) cut.push_back(random.between(0, body));
    cut.sort();
    cut.push_back(body);
    foreach (cut[i]) begin
      length.push_back(cut[i] - previous);
      previous = cut[i];
    end
    return length;
  endfunction

  // Full load of eight fields, record lengths uniform over 64 to 512 bytes
  function automatic void add_full_load(r2c_stream stream, int unsigned records, r2c_random random);
    repeat (records) begin
      int unsigned length = random.between(64, 512);
      stream.add_record(split_body(length - 18, 8, random), random);
    end
  endfunction

  // Records of a fixed field count and lengths between two bounds
  function automatic void add_uniform(r2c_stream stream, int unsigned records, int unsigned fields,
                                      int unsigned low, int unsigned high, r2c_random random);
    repeat (records) begin
      int unsigned header = 2 + 2 * fields;
      int unsigned length = random.between(low > header ? low : header, high);
      stream.add_record(split_body(length - header, fields, random), random);
    end
  endfunction

  // What the block must produce for one job
  class r2c_result;
    int unsigned  fields;
    int unsigned  error_code;
    int unsigned  records;
    int unsigned  beats_in;
    byte unsigned column[COLUMNS][$];
    logic [255:0] offsets[$];
    // bytes of the failing record that the block may still have written, per column at most
    int unsigned  failing_bytes;
    // sum of each column's field lengths over the records that ended without error
    int unsigned  field_bytes[COLUMNS];
    int unsigned  ingress_cycles;
    int unsigned  write_beats;

    function int unsigned column_bytes(int c);
      return column[c].size();
    endfunction

    function int unsigned column_rows(int c);
      return (column[c].size() + ROW_BYTES - 1) / ROW_BYTES;
    endfunction

    function int unsigned ideal_cycles();
      return ingress_cycles > write_beats ? ingress_cycles : write_beats;
    endfunction

    function row_t column_row(r2c_job job, int c, int unsigned k);
      row_t row;
      int unsigned first = k * ROW_BYTES;
      int unsigned size = column[c].size();
      int unsigned valid = size - first < ROW_BYTES ? size - first : ROW_BYTES;
      row.address = job.column_base[c] + longint'(k) * ROW_BYTES;
      row.data = '0;
      for (int unsigned i = 0; i < valid; i++) row.data[8 * i +: 8] = column[c][first + i];
      row.strobe = strobe_of(valid);
      return row;
    endfunction

    function row_t offsets_row(r2c_job job, int unsigned r);
      row_t row;
      row.address = job.offset_base + longint'(r) * ROW_BYTES;
      row.data = offsets[r];
      row.strobe = '1;
      return row;
    endfunction

    // Every row that a job without error writes
    function void rows(r2c_job job, ref row_t list[$]);
      list.delete();
      for (int c = 0; c < COLUMNS; c++) begin
        for (int unsigned k = 0; k < column_rows(c); k++) list.push_back(column_row(job, c, k));
      end
      for (int unsigned r = 0; r < offsets.size(); r++) list.push_back(offsets_row(job, r));
    endfunction
  endclass

  class r2c_model;

    static function byte unsigned byte_at(r2c_stream stream, int unsigned position);
      return stream.beats[position / BEAT_BYTES].data[8 * (position % BEAT_BYTES) +: 8];
    endfunction

    static function int unsigned u16_at(r2c_stream stream, int unsigned position);
      return {byte_at(stream, position + 1), byte_at(stream, position)};
    endfunction

    // Run one job from its settings and stream to the expected outputs
    static function r2c_result run(r2c_job job, r2c_stream stream);
      r2c_result result = new;
      int unsigned header = 2 + 2 * job.fields;
      int unsigned available = 0;
      int unsigned start = 0;
      int unsigned total = 0;
      int unsigned starts[$];
      bit stopped = 0;

      result.fields = job.fields;
      result.error_code = ERROR_NONE;
      result.records = 0;
      result.beats_in = stream.beats.size();
      result.failing_bytes = 0;
      foreach (result.field_bytes[c]) result.field_bytes[c] = 0;

      // stream bytes as the beats give them, a bad TKEEP counting all 32
      foreach (stream.beats[b]) begin
        int unsigned run = keep_run(stream.beats[b].keep);
        total += (stream.beats[b].last && run != 0) ? run : BEAT_BYTES;
      end

      if (job.fields == 0 || job.fields > COLUMNS) begin
        result.error_code = ERROR_CONFIG;
        result.ingress_cycles = stream.beats.size();
        result.write_beats = 0;
        return result;
      end

      foreach (stream.beats[b]) begin
        beat_t beat = stream.beats[b];
        int unsigned run = keep_run(beat.keep);

        // check TKEEP before the beat's bytes are used
        if ((!beat.last && beat.keep != '1) || (beat.last && run == 0)) begin
          result.error_code = ERROR_KEEP;
          stopped = 1;
          break;
        end
        available += beat.last ? run : BEAT_BYTES;

        // take every record whose bytes have all arrived
        while (available - start >= 2) begin
          int unsigned length = u16_at(stream, start);
          int unsigned sum = header;
          if (length < MIN_RECORD_BYTES) begin
            result.error_code = ERROR_RECORD_SHORT;
            stopped = 1;
            break;
          end
          if (length < header) begin
            result.error_code = ERROR_RECORD_HEADER;
            stopped = 1;
            break;
          end
          if (available - start < header) break;
          for (int f = 0; f < job.fields; f++) sum += u16_at(stream, start + 2 + 2 * f);
          if (sum != length) begin
            result.error_code = ERROR_FIELD_SUM;
            stopped = 1;
            break;
          end
          if (available - start < length) break;

          // scatter the fields and write the offsets row
          begin
            int unsigned position = start + header;
            logic [255:0] row = '0;
            for (int f = 0; f < job.fields; f++) begin
              int unsigned size = u16_at(stream, start + 2 + 2 * f);
              for (int unsigned i = 0; i < size; i++) result.column[f].push_back(byte_at(stream, position + i));
              position += size;
              result.field_bytes[f] += size;
            end
            for (int c = 0; c < COLUMNS; c++) row[32 * c +: 32] = result.field_bytes[c];
            result.offsets.push_back(row);
          end
          starts.push_back(start);
          start += length;
          result.records++;
        end
        if (stopped) break;

        if (beat.last && available > start) begin
          result.error_code = ERROR_LAST;
          stopped = 1;
          break;
        end
      end

      if (stopped) result.failing_bytes = total - start;

      // one cycle per beat, and one more for each header that starts after the beat's first byte and ends in it
      result.ingress_cycles = 0;
      begin
        int unsigned next = 0;
        foreach (stream.beats[b]) begin
          int unsigned first = b * BEAT_BYTES;
          int unsigned count = 1;
          while (next < starts.size() && starts[next] < first + BEAT_BYTES) begin
            if (starts[next] > first && starts[next] + header <= first + BEAT_BYTES) count++;
            next++;
          end
          result.ingress_cycles += count;
        end
      end

      result.write_beats = result.offsets.size();
      for (int c = 0; c < COLUMNS; c++) result.write_beats += result.column_rows(c);
      return result;
    endfunction
  endclass

endpackage
