--- a/tb/r2c_scoreboard_pkg.sv
+++ b/tb/r2c_scoreboard_pkg.sv
@@ -150,6 +150,16 @@
         must = strobe_of(valid > ROW_BYTES ? ROW_BYTES : valid);
       end
 
+      // Check an offsets row whole in every mode, because the block writes it with all strobes. Past the six
+      // end offsets its bytes must be zero.
+      if (region == OFFSETS_REGION) begin
+        must = '1;
+        if (data[255:32 * COLUMNS] !== '0) begin
+          fail($sformatf("offsets row %012h has bytes %0d to 31 of %h, expected zero", address, 4 * COLUMNS,
+                         data[255:32 * COLUMNS]));
+        end
+      end
+
       if (mode == CHECK_EXACT && strobe !== wanted.strobe) begin
         fail($sformatf("row %012h of %s has strobes %08h, expected %08h", address, region_name(region),
                        strobe, wanted.strobe));
--- a/tb/r2c_tests_pkg.sv
+++ b/tb/r2c_tests_pkg.sv
@@ -363,6 +363,33 @@
       if (data !== value) fail($sformatf("%s (%03h) reads %08h, expected %08h", what, address, data, value));
     endtask
 
+    // FIELDS as read, with the column count in bits 11:8
+    function logic [31:0] fields_read(logic [31:0] value);
+      return (value & FIELDS_MASK) | FIELDS_COLUMNS;
+    endfunction
+
+    function logic [31:0] read_value(logic [11:0] address, logic [31:0] value);
+      return address == REG_FIELDS ? fields_read(value) : value;
+    endfunction
+
+    // The column registers of columns 6 and 7 read 0 with OKAY
+    task check_unused_columns(string when);
+      for (int c = COLUMNS; c < COLUMN_SLOTS; c++) begin
+        reg_expect(REG_COLUMN_BASE + 12'(8 * c), 32'h0, $sformatf("COLUMN_BASE_LO[%0d] %s", c, when));
+        reg_expect(REG_COLUMN_BASE + 12'(8 * c + 4), 32'h0, $sformatf("COLUMN_BASE_HI[%0d] %s", c, when));
+        reg_expect(REG_COLUMN_BYTES + 12'(4 * c), 32'h0, $sformatf("COLUMN_BYTES[%0d] %s", c, when));
+      end
+    endtask
+
+    // Write every column register of columns 6 and 7, which answers OKAY and changes nothing
+    task write_unused_columns();
+      for (int c = COLUMNS; c < COLUMN_SLOTS; c++) begin
+        reg_write(REG_COLUMN_BASE + 12'(8 * c) | 12'(random.below(4)), random.next(), random.between(1, 15));
+        reg_write(REG_COLUMN_BASE + 12'(8 * c + 4), 32'hffff_ffff);
+        reg_write(REG_COLUMN_BYTES + 12'(4 * c), random.next());
+      end
+    endtask
+
     // Read the ID, naming an earlier release's value
     task check_id(string when);
       logic [31:0] data;
@@ -370,6 +397,7 @@
       reg_read(REG_ID, data);
       if (data === ID_RELEASE_1_1) earlier = ", the value of release 1.1";
       else if (data === ID_RELEASE_1_2) earlier = ", the value of release 1.2";
+      else if (data === ID_ECO_2) earlier = ", the value of the eight-column ECO 2";
       if (data !== ID_VALUE) fail($sformatf("ID reads %08h %s%s, expected %08h", data, when, earlier, ID_VALUE));
     endtask
 
@@ -582,6 +610,11 @@
         check_column_total(c, value, result, mode);
       end
 
+      // columns 6 and 7 count nothing
+      for (int c = COLUMNS; c < COLUMN_SLOTS; c++) begin
+        reg_expect(REG_COLUMN_BYTES + 12'(4 * c), 32'h0, $sformatf("COLUMN_BYTES[%0d] after a job", c));
+      end
+
       if (check_irq && irq_known && irq_level(irq_status, irq_enable) !== vif.irq) begin
         fail($sformatf("irq is %b after the handler, with IRQ_STATUS %0h and IRQ_ENABLE %0h", vif.irq, irq_status,
                        irq_enable));
@@ -777,7 +810,7 @@
     // runs
 
     task run_workload();
-      r2c_job job = new_job(8);
+      r2c_job job = new_job(COLUMNS);
       r2c_stream stream = new;
       r2c_result result;
       longint unsigned measured;
@@ -789,6 +822,11 @@
       set_traffic(GAP_NONE, 0, 100, 0);
       run_job(job, stream, "full load");
 
+      // the offsets pair holds 256 rows, so the load must run past record 256 to wrap it
+      if (result.records <= 256) begin
+        fail($sformatf("full load of %0d records does not wrap the offsets pair", result.records));
+      end
+
       measured = slave.last_response_cycle - source.first_cycle + 1;
       permille = 1000 * longint'(result.ideal_cycles()) / measured;
       $display("[%0d] ingress %0d cycles, %0d write beats, ideal %0d, measured %0d", vif.cycle, result.ingress_cycles,
@@ -817,7 +855,7 @@
       vif.gates_idle = 0;
       if (slave.write_beats != 0 || slave.bursts != 0) fail("writes while idle");
       if (source.accepted != 0) fail("beats taken while idle");
-      for (int c = 0; c < COLUMNS; c++) reg_expect(REG_COLUMN_BYTES + 12'(4 * c), 32'h0, "COLUMN_BYTES in idle");
+      for (int c = 0; c < COLUMN_SLOTS; c++) reg_expect(REG_COLUMN_BYTES + 12'(4 * c), 32'h0, "COLUMN_BYTES in idle");
       irq_must_be_low = 0;
     endtask
 
@@ -831,7 +869,7 @@
     endtask
 
     task run_backpressure();
-      int unsigned order[16] = '{3, 8, 1, 6, 2, 7, 4, 5, 8, 1, 5, 2, 7, 3, 6, 4};
+      int unsigned order[16] = '{3, 6, 1, 5, 2, 6, 4, 5, 6, 1, 5, 2, 4, 3, 6, 4};
       for (int j = 0; j < 16; j++) begin
         r2c_job job = new_job(order[j]);
         r2c_stream stream = new;
@@ -884,12 +922,16 @@
       stream.pack();
       run_job(job, stream, "16-byte records");
 
-      // header-only records, every field empty
-      job = new_job(7);
+      // records of the longest header and two bytes, the other fields empty
+      job = new_job(COLUMNS);
       stream = new;
-      repeat (200) stream.add_record(repeated(0, 7), random);
+      repeat (200) begin
+        length_queue_t list = repeated(0, COLUMNS);
+        list[random.below(COLUMNS)] = 2;
+        stream.add_record(list, random);
+      end
       stream.pack();
-      run_job(job, stream, "16-byte records with empty fields");
+      run_job(job, stream, "16-byte records with five empty fields");
 
       // short records of three fields
       job = new_job(3);
@@ -902,12 +944,12 @@
       // jobs of a single TLAST beat
       set_traffic(GAP_NONE, 0, 100, 0);
       for (int k = 0; k < 3; k++) begin
-        job = new_job(k == 0 ? 1 : k == 1 ? 2 : 8);
+        job = new_job(k == 0 ? 1 : k == 1 ? 2 : COLUMNS);
         stream = new;
         case (k)
           0: stream.add_record(lengths(16), random);
           1: repeat (2) stream.add_record(lengths(4, 6), random);
-          default: stream.add_record('{1, 2, 3, 0, 4, 1, 2, 1}, random);
+          default: stream.add_record('{1, 2, 3, 0, 4, 8}, random);
         endcase
         stream.pack();
         if (stream.beats.size() != 1) fail($sformatf("one-beat job %0d packed into %0d beats", k, stream.beats.size()));
@@ -1000,26 +1042,64 @@
       set_traffic(GAP_RANDOM, 10, 90, 2);
       run_job(job, stream, "long fields in four columns");
 
-      job = new_job(8);
+      job = new_job(COLUMNS);
       stream = new;
-      add_uniform(stream, 12, 8, 1500, 3000, random);
+      add_uniform(stream, 12, COLUMNS, 1500, 3000, random);
       stream.pack();
       set_traffic(GAP_NONE, 0, 100, 0);
-      run_job(job, stream, "long fields in eight columns");
+      run_job(job, stream, "long fields in six columns");
     endtask
 
     // A short good job, to show that an error leaves nothing behind
     task clean_job(string name);
-      r2c_job job = new_job(random.between(1, 8));
+      r2c_job job = new_job(random.between(1, COLUMNS));
       r2c_stream stream = new;
       add_uniform(stream, 12, job.fields, 16, 200, random);
       stream.pack();
       run_job(job, stream, name);
     endtask
 
+    // A job whose last record starts at a lane and is cut by TLAST a number of bytes after its start. Its
+    // field lengths do not add up, which counts only once the whole header has arrived.
+    task run_cut_record(int unsigned fields, int unsigned room, int unsigned lane);
+      r2c_job job = new_job(fields);
+      r2c_stream stream = new;
+      r2c_result result;
+      int unsigned header = 2 + 2 * fields;
+      int unsigned pad;
+      int unsigned wanted = room < header ? ERROR_LAST : ERROR_FIELD_SUM;
+
+      add_uniform(stream, 3, fields, 20, 80, random);
+      pad = 32 + (lane + 32 - stream.bytes.size() % 32) % 32;
+      stream.add_record(split_body(pad - header, fields, random), random);
+      if (stream.bytes.size() % 32 != lane) fail($sformatf("cut record placed at lane %0d", stream.bytes.size() % 32));
+      stream.add_header(40 + room, repeated(1, fields));
+      if (room < header) repeat (header - room) void'(stream.bytes.pop_back());
+      else stream.add_random(room - header, random);
+      stream.pack();
+
+      result = r2c_model::run(job, stream);
+      if (result.error_code != wanted || result.records != 4) begin
+        fail($sformatf("model gives code %0d and %0d records for a cut record, expected code %0d and 4",
+                       result.error_code, result.records, wanted));
+      end
+      run_job(job, stream, $sformatf("TLAST %0d bytes into a record at lane %0d with a header of %0d", room, lane,
+                                     header));
+    endtask
+
     task run_errors();
       r2c_job job;
       r2c_stream stream;
+      int unsigned config_fields[4] = '{0, 7, 8, 15};
+
+      // FIELDS, bytes from the header's start to the end of TKEEP, and the header's lane. The byte counts set in
+      // turn each bit that decides whether the header was cut, and five cases start the header in the beat
+      // before the TLAST beat.
+      int unsigned cut_cases[22][3] = '{'{1, 5, 0}, '{1, 7, 20}, '{2, 6, 9}, '{2, 7, 0}, '{3, 12, 3}, '{3, 15, 17},
+                                        '{4, 10, 0}, '{4, 11, 21}, '{5, 13, 6}, '{6, 14, 0}, '{6, 15, 12},
+                                        '{6, 18, 14}, '{1, 19, 13}, '{6, 20, 28}, '{3, 9, 27}, '{6, 6, 28},
+                                        '{6, 13, 19}, '{6, 12, 0}, '{4, 9, 25}, '{6, 10, 30}, '{5, 3, 29},
+                                        '{6, 1, 31}};
       set_traffic(GAP_RANDOM, 10, 90, 2);
 
       // code 1 from a 15-byte record
@@ -1033,25 +1113,28 @@
       run_job(job, stream, "record of 15 bytes");
       clean_job("after code 1");
 
-      // codes 1, 2 and 3 in one record, where the lowest is kept
-      job = new_job(8);
+      // codes 1, 3 and 5 in one record, where the lowest is kept: a record of 15 bytes whose header and fields
+      // add up to 20, cut by TLAST after its header
+      job = new_job(COLUMNS);
       stream = new;
-      add_uniform(stream, 4, 8, 30, 100, random);
-      stream.add_header(15, repeated(1, 8));
-      stream.add_random(60, random);
+      add_uniform(stream, 4, COLUMNS, 30, 100, random);
+      stream.add_header(15, repeated(1, COLUMNS));
       stream.pack();
       run_job(job, stream, "record breaking three rules");
       clean_job("after the three-rule record");
 
-      // code 2 from a record shorter than its header
-      job = new_job(8);
-      stream = new;
-      add_uniform(stream, 5, 8, 30, 120, random);
-      stream.add_header(17, repeated(0, 8));
-      stream.add_random(40, random);
-      stream.pack();
-      run_job(job, stream, "record shorter than its header");
-      clean_job("after code 2");
+      // a record shorter than its header ends with code 1, because code 2 cannot occur at six columns
+      for (int k = 0; k < 2; k++) begin
+        int unsigned length = k == 0 ? 13 : 15;
+        job = new_job(COLUMNS);
+        stream = new;
+        add_uniform(stream, 5, COLUMNS, 30, 120, random);
+        stream.add_header(length, repeated(0, COLUMNS));
+        stream.add_random(40, random);
+        stream.pack();
+        run_job(job, stream, $sformatf("record of %0d bytes with a header of %0d", length, HEADER_MAX_BYTES));
+        clean_job($sformatf("after a record of %0d bytes", length));
+      end
 
       // code 3 from a field sum, with a later bad TKEEP that must not replace it
       job = new_job(3);
@@ -1157,6 +1240,10 @@
       run_job(job, stream, "TLAST inside a header");
       clean_job("after code 5 in a header");
 
+      // TLAST a given number of bytes after the last header's start, inside the header for code 5 or after it in a
+      // record whose field sum is wrong, where code 3 must win
+      foreach (cut_cases[i]) run_cut_record(cut_cases[i][0], cut_cases[i][1], cut_cases[i][2]);
+
       // code 6 from a write response error
       job = new_job(4);
       stream = new;
@@ -1176,14 +1263,16 @@
       job_irq_enable = 2;
       irq_keep_bits = IRQ_BITS;
       for (int k = 0; k < 2; k++) begin
-        string name = k == 0 ? "SLVERR on the last burst" : "SLVERR on the only burst";
-        job = new_job(k == 0 ? 5 : 7);
+        string name = k == 0 ? "SLVERR on the last burst" : "SLVERR on the second of two bursts";
+        job = new_job(k == 0 ? 5 : COLUMNS);
         stream = new;
         if (k == 0) begin
           add_uniform(stream, 20, 5, 40, 200, random);
         end else begin
-          // one header-only record writes a single offsets row, so its burst is the first and the last
-          stream.add_record(repeated(0, 7), random);
+          // one 16-byte record writes a column row and an offsets row, the smallest job at six columns
+          length_queue_t list = repeated(0, COLUMNS);
+          list[COLUMNS - 1] = 2;
+          stream.add_record(list, random);
         end
         stream.pack();
         run_job(job, stream, name, .error_last(1));
@@ -1200,19 +1289,15 @@
       job_irq_enable = -1;
       set_traffic(GAP_RANDOM, 10, 90, 2);
 
-      // code 7 from START with FIELDS 0 and 9
-      job = new_job(0);
-      stream = new;
-      add_uniform(stream, 4, 2, 30, 60, random);
-      stream.pack();
-      run_job(job, stream, "FIELDS 0");
-      clean_job("after code 7 with FIELDS 0");
-      job = new_job(9);
-      stream = new;
-      add_uniform(stream, 4, 2, 30, 60, random);
-      stream.pack();
-      run_job(job, stream, "FIELDS 9");
-      clean_job("after code 7 with FIELDS 9");
+      // code 7 from START with FIELDS 0, 7 and 8, which the eight-column level takes, and 15
+      foreach (config_fields[i]) begin
+        job = new_job(config_fields[i]);
+        stream = new;
+        add_uniform(stream, 4, 2, 30, 60, random);
+        stream.pack();
+        run_job(job, stream, $sformatf("FIELDS %0d", config_fields[i]));
+        clean_job($sformatf("after code 7 with FIELDS %0d", config_fields[i]));
+      end
 
       // every IRQ_ENABLE value met jobs with and without an error
       for (int e = 0; e < 4; e++) begin
@@ -1469,7 +1554,7 @@
       r2c_result result;
 
       // register table
-      rw.push_back('{REG_FIELDS, 32'h0000_000f, "FIELDS"});
+      rw.push_back('{REG_FIELDS, FIELDS_MASK, "FIELDS"});
       rw.push_back('{REG_IRQ_ENABLE, IRQ_BITS, "IRQ_ENABLE"});
       rw.push_back('{REG_OFFSET_BASE_LO, 32'hffff_ffe0, "OFFSET_BASE_LO"});
       rw.push_back('{REG_OFFSET_BASE_HI, 32'h0000_ffff, "OFFSET_BASE_HI"});
@@ -1487,11 +1572,12 @@
       reg_expect(REG_ID | 12'h3, ID_VALUE, "ID at a misaligned address");
       reg_expect(REG_CONTROL, 32'h0, "CONTROL");
       reg_expect(REG_STATUS, 32'h0, "STATUS");
-      reg_expect(REG_FIELDS | 12'h1, 32'h8, "FIELDS");
+      reg_expect(REG_FIELDS | 12'h1, fields_read(FIELDS_RESET), "FIELDS");
       reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS");
       foreach (rw[i]) if (rw[i].address != REG_FIELDS) reg_expect(rw[i].address, 32'h0, rw[i].name);
       foreach (read_only[i]) if (read_only[i] != REG_ID) reg_expect(read_only[i], 32'h0, "counter");
-      foreach (rw[i]) model[rw[i].address] = rw[i].address == REG_FIELDS ? 32'h8 : 32'h0;
+      check_unused_columns("at reset");
+      foreach (rw[i]) model[rw[i].address] = rw[i].address == REG_FIELDS ? FIELDS_RESET : 32'h0;
 
       // byte strobes on every writable register
       $display("[%0d] writes with byte strobes", vif.cycle);
@@ -1504,9 +1590,19 @@
           reg_write(address, data, strobe);
           model[rw[i].address] = (model[rw[i].address] & ~(bytes & rw[i].mask)) | (data & bytes & rw[i].mask);
         end
-        foreach (rw[i]) reg_expect(rw[i].address, model[rw[i].address], rw[i].name);
+        foreach (rw[i]) reg_expect(rw[i].address, read_value(rw[i].address, model[rw[i].address]), rw[i].name);
       end
 
+      // FIELDS bits 11:8 hold the column count, whatever is written to them
+      $display("[%0d] column count in FIELDS", vif.cycle);
+      reg_write(REG_FIELDS, 32'h0000_0002);
+      reg_expect(REG_FIELDS, fields_read(2), "FIELDS after a write of 0 to bits 11:8");
+      reg_write(REG_FIELDS, 32'h0000_0f0c, 4'h2);
+      reg_expect(REG_FIELDS, fields_read(2), "FIELDS after a write of bits 11:8 alone");
+      reg_write(REG_FIELDS, 32'hffff_ffff);
+      reg_expect(REG_FIELDS, fields_read(15), "FIELDS after a write of all ones");
+      reg_write(REG_FIELDS, model[REG_FIELDS]);
+
       // read-only registers take writes with OKAY and keep their value
       $display("[%0d] read-only and unmapped addresses", vif.cycle);
       foreach (read_only[i]) reg_write(read_only[i], 32'hffff_ffff);
@@ -1518,7 +1614,11 @@
         reg_read(holes[i], value, SLVERR);
         reg_write(holes[i], 32'hffff_ffff, 4'hf, SLVERR);
       end
-      foreach (rw[i]) reg_expect(rw[i].address, model[rw[i].address], rw[i].name);
+
+      // the column registers of columns 6 and 7 answer OKAY, read 0 and change no other register
+      write_unused_columns();
+      check_unused_columns("after a write");
+      foreach (rw[i]) reg_expect(rw[i].address, read_value(rw[i].address, model[rw[i].address]), rw[i].name);
 
       // START needs WSTRB[0]
       reg_write(REG_CONTROL, 32'h1, 4'he);
@@ -1539,7 +1639,7 @@
         if (lite.response_of[write_id] != OKAY || lite.response_of[read_id] != OKAY) begin
           fail("write and read in one cycle not both answered OKAY");
         end
-        if (lite.data_of[read_id] !== 32'h5) begin
+        if (lite.data_of[read_id] !== fields_read(5)) begin
           fail($sformatf("read beside a write of FIELDS returned %08h, expected the new 5", lite.data_of[read_id]));
         end
         model[REG_FIELDS] = 32'h5;
@@ -1602,9 +1702,24 @@
       reg_write(REG_OFFSET_BASE_LO, 32'h0000_0040, 4'hf, SLVERR);
       reg_write(REG_COLUMN_BASE + 12'h1c, 32'h0000_0077, 4'hf, SLVERR);
       reg_write(REG_CONTROL, 32'h1, 4'hf, SLVERR);
-      reg_expect(REG_FIELDS, 32'h3, "FIELDS after a write while BUSY");
+      for (int c = 0; c < COLUMNS; c++) begin
+        reg_write(REG_COLUMN_BASE + 12'(8 * c), 32'hffff_ffe0, 4'hf, SLVERR);
+        reg_write(REG_COLUMN_BASE + 12'(8 * c + 4), 32'h0000_ffff, 4'hf, SLVERR);
+      end
+
+      // the column registers of columns 6 and 7 take writes with OKAY while BUSY too
+      write_unused_columns();
+      check_unused_columns("while BUSY");
+      reg_expect(REG_STATUS, STATUS_BUSY, "STATUS after writes while BUSY");
+      reg_expect(REG_FIELDS, fields_read(3), "FIELDS after a write while BUSY");
       reg_expect(REG_OFFSET_BASE_LO, job.offset_base[31:0], "OFFSET_BASE_LO after a write while BUSY");
       reg_expect(REG_COLUMN_BASE + 12'h1c, {16'h0, job.column_base[3][47:32]}, "COLUMN_BASE_HI[3] while BUSY");
+      for (int c = 0; c < COLUMNS; c++) begin
+        reg_expect(REG_COLUMN_BASE + 12'(8 * c), job.column_base[c][31:0],
+                   $sformatf("COLUMN_BASE_LO[%0d] while BUSY", c));
+        reg_expect(REG_COLUMN_BASE + 12'(8 * c + 4), {16'h0, job.column_base[c][47:32]},
+                   $sformatf("COLUMN_BASE_HI[%0d] while BUSY", c));
+      end
       reg_expect(REG_BEATS_IN, 32'h0, "BEATS_IN before any beat");
       reg_read(REG_JOB_CYCLES, value);
       begin
@@ -1699,7 +1814,7 @@
     task check_reset_values(string when, bit skip_irq_enable = 0);
       check_id(when);
       reg_expect(REG_STATUS, 32'h0, {"STATUS ", when});
-      reg_expect(REG_FIELDS, 32'h8, {"FIELDS ", when});
+      reg_expect(REG_FIELDS, fields_read(FIELDS_RESET), {"FIELDS ", when});
       if (!skip_irq_enable) reg_expect(REG_IRQ_ENABLE, 32'h0, {"IRQ_ENABLE ", when});
       reg_expect(REG_IRQ_STATUS, 32'h0, {"IRQ_STATUS ", when});
       reg_expect(REG_OFFSET_BASE_LO, 32'h0, {"OFFSET_BASE_LO ", when});
@@ -1709,6 +1824,7 @@
         reg_expect(REG_COLUMN_BASE + 12'(8 * c + 4), 32'h0, {"COLUMN_BASE_HI ", when});
         reg_expect(REG_COLUMN_BYTES + 12'(4 * c), 32'h0, {"COLUMN_BYTES ", when});
       end
+      check_unused_columns(when);
       reg_expect(REG_RECORDS, 32'h0, {"RECORDS ", when});
       reg_expect(REG_BEATS_IN, 32'h0, {"BEATS_IN ", when});
       reg_expect(REG_WRITE_BEATS, 32'h0, {"WRITE_BEATS ", when});
@@ -1855,9 +1971,10 @@
       longint unsigned waited;
       int unsigned gap_cycles[2] = '{20, 400};
       int unsigned reset_delay[2] = '{3, 300};
+      logic [31:0] sweep_fields[6] = '{1, 2, 3, 4, 5, 7};
 
       // core reset in mid-burst, with register accesses through it
-      job = new_job(8);
+      job = new_job(COLUMNS);
       stream = new;
       add_full_load(stream, 80, random);
       stream.pack();
@@ -1895,7 +2012,7 @@
       irq_sync();
       if (vif.tready !== 1'b0) fail("TREADY high after the core reset");
       set_traffic(GAP_NONE, 0, 100, 0);
-      job = new_job(8);
+      job = new_job(COLUMNS);
       stream = new;
       add_full_load(stream, 60, random);
       stream.pack();
@@ -1925,7 +2042,7 @@
         int write_id;
         int read_id;
         longint unsigned rise;
-        logic [31:0] value = 32'(1 + k % 7);
+        logic [31:0] value = sweep_fields[k % 6];
         lite_edge();
         write_id = lite.post_write(REG_FIELDS, value);
         repeat (k) @(negedge vif.core_clk);
@@ -1937,13 +2054,13 @@
         if (lite.response_of[read_id] != OKAY) fail($sformatf("read after the core reset (offset %0d) not OKAY", k));
         if (lite.accept_cycle_of[write_id] > rise) begin
           if (lite.response_of[write_id] != OKAY) fail("write taken after the core reset not OKAY");
-          if (lite.data_of[read_id] !== value) begin
-            fail($sformatf("FIELDS reads %0d after a write taken after the core reset, expected %0d",
-                           lite.data_of[read_id], value));
+          if (lite.data_of[read_id] !== fields_read(value)) begin
+            fail($sformatf("FIELDS reads %0h after a write taken after the core reset, expected %0h",
+                           lite.data_of[read_id], fields_read(value)));
           end
-        end else if (lite.data_of[read_id] !== 32'h8) begin
-          fail($sformatf("FIELDS reads %0d after a core reset at offset %0d, expected the reset value 8",
-                         lite.data_of[read_id], k));
+        end else if (lite.data_of[read_id] !== fields_read(FIELDS_RESET)) begin
+          fail($sformatf("FIELDS reads %0h after a core reset at offset %0d, expected the reset value %0h",
+                         lite.data_of[read_id], k, fields_read(FIELDS_RESET)));
         end
       end
       for (int unsigned k = 0; k <= access_cycles + 4; k++) begin
@@ -1976,7 +2093,7 @@
       // a job after a long idle period
       poll_status(4000, status_value(0), "after a job");
       set_traffic(GAP_NONE, 0, 100, 0);
-      job = new_job(8);
+      job = new_job(COLUMNS);
       stream = new;
       add_full_load(stream, 40, random);
       stream.pack();
@@ -1990,7 +2107,7 @@
       repeat (4) @(negedge vif.core_clk);
       check_reset_values("after a core reset in idle");
       if (vif.tready !== 1'b0) fail("TREADY high after a core reset in idle");
-      job = new_job(8);
+      job = new_job(COLUMNS);
       stream = new;
       add_full_load(stream, 40, random);
       stream.pack();
@@ -2052,7 +2169,7 @@
         wait_for(id);
       end
       reg_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after a lite reset");
-      reg_expect(REG_FIELDS, 32'h5, "FIELDS after a lite reset");
+      reg_expect(REG_FIELDS, fields_read(5), "FIELDS after a lite reset");
       wait_done(trace, 40000);
       check_job(job, result, 0, CHECK_EXACT, trace);
 
@@ -2078,6 +2195,7 @@
       measure_access(access_cycles);
       $display("[%0d] lite reset swept over a register write and a read", vif.cycle);
       reg_read(REG_FIELDS, fields_now);
+      fields_now &= FIELDS_MASK;
       for (int unsigned k = 0; k <= access_cycles + 4; k++) begin
         int write_id;
         int read_id;
@@ -2093,14 +2211,14 @@
         if (lite.response_of[write_id] != OKAY && lite.response_of[write_id] != CANCELLED) begin
           fail($sformatf("write cut by a lite reset answered %0d", lite.response_of[write_id]));
         end
-        if (lite.response_of[write_id] == OKAY && lite.data_of[read_id] !== value) begin
-          fail($sformatf("FIELDS reads %0d after an answered write of %0d", lite.data_of[read_id], value));
+        if (lite.response_of[write_id] == OKAY && lite.data_of[read_id] !== fields_read(value)) begin
+          fail($sformatf("FIELDS reads %0h after an answered write of %0d", lite.data_of[read_id], value));
         end
-        if (lite.data_of[read_id] !== value && lite.data_of[read_id] !== fields_now) begin
-          fail($sformatf("FIELDS reads %0d after a lite reset at offset %0d, expected %0d or %0d",
-                         lite.data_of[read_id], k, fields_now, value));
+        if (lite.data_of[read_id] !== fields_read(value) && lite.data_of[read_id] !== fields_read(fields_now)) begin
+          fail($sformatf("FIELDS reads %0h after a lite reset at offset %0d, expected %0h or %0h",
+                         lite.data_of[read_id], k, fields_read(fields_now), fields_read(value)));
         end
-        fields_now = lite.data_of[read_id];
+        fields_now = lite.data_of[read_id] & FIELDS_MASK;
       end
       for (int unsigned k = 0; k <= access_cycles + 4; k++) begin
         int read_id;
@@ -2134,8 +2252,8 @@
         read_id = lite.post_read(REG_FIELDS);
         wait_for(write_id);
         wait_for(read_id);
-        if (lite.response_of[read_id] != OKAY || lite.data_of[read_id] !== 32'h8) begin
-          fail($sformatf("FIELDS reads %0d (response %0d) after both resets at offset %0d",
+        if (lite.response_of[read_id] != OKAY || lite.data_of[read_id] !== fields_read(FIELDS_RESET)) begin
+          fail($sformatf("FIELDS reads %0h (response %0d) after both resets at offset %0d",
                          lite.data_of[read_id], lite.response_of[read_id], k));
         end
       end
