// Self-checking test of the translation unit.
module translation_tb;

  localparam logic [27:0] TABLE_BASE = 28'h0000_100;   // byte address 0x1000

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = !clk;

  logic         test_enable = 1'b0;
  logic         flush = 1'b0;
  logic [27:0]  table_base = TABLE_BASE;
  logic         miss_valid = 1'b0;
  logic [16:0]  miss_addr = '0;
  logic [5:0]   miss_entry = '0;
  logic         request_valid;
  logic         request_ready = 1'b0;
  logic         request_entry_read;
  logic [5:0]   request_entry;
  logic [31:0]  request_address;
  logic [5:0]   request_length;
  logic         request_length_known;
  logic         entry_beat_valid = 1'b0;
  logic [127:0] entry_beat_data = '0;
  logic         entry_beat_error = 1'b0;
  logic         line_fail_valid;
  logic [5:0]   line_fail_entry;
  logic         bist_enable = 1'b0;
  logic         bist_write = 1'b0;
  logic         bist_read = 1'b0;
  logic [7:0]   bist_address = '0;
  logic         bist_pattern = 1'b0;
  logic         bist_clear = 1'b0;
  logic [1:0]   bist_fail;
  logic         quiet;

  translation u_translation (.*);

  int errors = 0;
  int cycle = 0;
  int unsigned random_state = 11;
  int stall_percent = 0;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // TABLE AND REFERENCE
  // ---------------------------------------------------------------------------
  logic [127:0] table_entry    [logic [12:0]];
  int           error_answers  [logic [12:0]];     // entry reads still to answer with SLVERR
  logic [12:0]  installed      [logic [7:0]];

  function automatic logic [127:0] entry_of(input logic [12:0] group);
    return table_entry.exists(group) ? table_entry[group] : '1;
  endfunction

  function automatic logic [127:0] make_entry(input logic [31:0] base, input int lengths [15]);
    logic [127:0] entry;
    entry = 128'(base);
    for (int j = 0; j < 15; j++) begin
      entry[32 + 6 * j +: 6] = 6'(lengths[j]);
    end
    return entry;
  endfunction

  function automatic logic legal(input logic [5:0] length);
    return length >= 6'd18 && length <= 6'd34;
  endfunction

  function automatic logic next_installed(input logic [12:0] group);
    logic [12:0] next;
    next = group + 13'd1;
    return installed.exists(next[7:0]) && installed[next[7:0]] == next;
  endfunction

  // ---------------------------------------------------------------------------
  // FILL MASTER MODEL
  // ---------------------------------------------------------------------------
  logic [16:0] pending_addr  [$];
  logic [5:0]  pending_entry [$];
  logic        entry_error_seen;
  logic [12:0] answer_group [$];
  int          answer_due   [$];
  int          lines_out;
  int          fails_out;
  int          entry_reads;
  int          answered;

  task automatic check_line(input logic [16:0] address, input logic [5:0] entry);
    logic [12:0]  group;
    int           line;
    logic [127:0] fields;
    logic [31:0]  start;
    logic [31:0]  distance;
    logic         lengths_legal;
    group  = address[16:4];
    line   = int'(address[3:0]);
    fields = entry_of(group);
    start  = fields[31:0];
    lengths_legal = 1'b1;
    for (int j = 0; j < 15; j++) begin
      if (j < line) begin
        start += 32'(fields[32 + 6 * j +: 6]);
      end
      if (j <= line && !legal(fields[32 + 6 * j +: 6])) begin
        lengths_legal = 1'b0;
      end
    end
    if (entry != request_entry) begin
      fail($sformatf("line %h: entry %0d, expected %0d", address, request_entry, entry));
    end
    if (!lengths_legal || entry_error_seen) begin
      fail($sformatf("line %h was read, expected a failure", address));
      return;
    end
    if (request_address != start) begin
      fail($sformatf("line %h: start %h, expected %h", address, request_address, start));
    end
    if (line < 15) begin
      if (!request_length_known || request_length != fields[32 + 6 * line +: 6]) begin
        fail($sformatf("line %h: length %0d known %b", address, request_length, request_length_known));
      end
      return;
    end
    distance = 32'(entry_of(group + 13'd1)) - start;
    if (request_length_known) begin
      if (!(distance >= 18 && distance <= 34) || 32'(request_length) != distance) begin
        fail($sformatf("line %h: length %0d from the next base, distance %0d", address, request_length, distance));
      end
    end else begin
      if (request_length != 6'd34) begin
        fail($sformatf("line %h: unknown length given as %0d", address, request_length));
      end
      if (next_installed(group) && distance >= 18 && distance <= 34) begin
        fail($sformatf("line %h: next group cached %0d bytes on, length not taken", address, distance));
      end
    end
  endtask

  always @(posedge clk) begin
    if (reset) begin
      request_ready    <= 1'b0;
      entry_beat_valid <= 1'b0;
      lines_out        = 0;
      fails_out        = 0;
      entry_reads      = 0;
      answered         = 0;
      entry_error_seen = 1'b0;
    end else begin
      if (request_valid && request_ready) begin
        if (pending_addr.size() == 0) begin
          fail("read without a miss");
        end else if (request_entry_read) begin
          entry_reads++;
          if (request_address != {TABLE_BASE + 28'(pending_addr[0][16:4]), 4'd0}) begin
            fail($sformatf("entry read at %h for line %h", request_address, pending_addr[0]));
          end
          answer_group.push_back(pending_addr[0][16:4]);
          answer_due.push_back(cycle + 3 + int'(next_random() % 8));
        end else begin
          check_line(pending_addr[0], pending_entry[0]);
          void'(pending_addr.pop_front());
          void'(pending_entry.pop_front());
          entry_error_seen = 1'b0;
          lines_out++;
        end
      end

      if (line_fail_valid) begin
        if (pending_addr.size() == 0) begin
          fail("failure without a miss");
        end else begin
          if (line_fail_entry != pending_entry[0]) begin
            fail($sformatf("failure of entry %0d, expected %0d", line_fail_entry, pending_entry[0]));
          end
          void'(pending_addr.pop_front());
          void'(pending_entry.pop_front());
          entry_error_seen = 1'b0;
          fails_out++;
        end
      end

      if (answer_group.size() != 0 && cycle >= answer_due[0]) begin
        entry_beat_valid <= 1'b1;
        entry_beat_data  <= entry_of(answer_group[0]);
        if (error_answers.exists(answer_group[0]) && error_answers[answer_group[0]] > 0) begin
          entry_beat_error <= 1'b1;
          error_answers[answer_group[0]]--;
          entry_error_seen = 1'b1;
        end else begin
          entry_beat_error <= 1'b0;
          installed[answer_group[0][7:0]] = answer_group[0];
        end
        void'(answer_group.pop_front());
        void'(answer_due.pop_front());
        answered++;
      end else begin
        entry_beat_valid <= 1'b0;
      end

      request_ready <= stall_percent == 0 || next_random() % 100 >= stall_percent;
    end
  end

  // ---------------------------------------------------------------------------
  // MISS DRIVER
  // ---------------------------------------------------------------------------
  logic [16:0] misses [$];
  int          pushed;

  always @(posedge clk) begin
    if (reset) begin
      miss_valid <= 1'b0;
      pushed     = 0;
    end else begin
      if (miss_valid) begin
        pending_addr.push_back(miss_addr);
        pending_entry.push_back(miss_entry);
      end
      if (pushed < misses.size() && pending_addr.size() < 31) begin
        miss_valid <= 1'b1;
        miss_addr  <= misses[pushed];
        miss_entry <= 6'(pushed);
        pushed++;
      end else begin
        miss_valid <= 1'b0;
      end
    end
  end

  task automatic run(input string step, input int limit = 4000);
    int waited;
    waited = 0;
    while (!(pushed == misses.size() && !miss_valid && pending_addr.size() == 0 && quiet) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited == limit) begin
      fail($sformatf("%s: %0d misses unanswered after %0d cycles", step, pending_addr.size(), limit));
    end
  endtask

  // ---------------------------------------------------------------------------
  // SEQUENCE
  // ---------------------------------------------------------------------------
  int          lengths [15];
  logic [31:0] base;
  int          start_cycle;
  int          start_lines;

  initial begin
    // Groups 0 to 39 back to back from 0x8000, except that groups 8, 13 and
    // 15 start 100, 36 and 17 bytes after line 15 of the group before.
    base = 32'h0000_8000;
    for (int group = 0; group < 40; group++) begin
      int line15;
      for (int j = 0; j < 15; j++) begin
        lengths[j] = 18 + (group * 7 + j * 5) % 17;
      end
      line15 = 18 + group % 17;
      table_entry[13'(group)] = make_entry(base, lengths);
      base += 32'(line15);
      for (int j = 0; j < 15; j++) begin
        base += 32'(lengths[j]);
      end
      if (group == 7) begin
        base += 32'd100;
      end
      // Next bases just out of range: 36 bytes after line 15 and 17 bytes after it.
      if (group == 12) begin
        base = base - 32'(line15) + 32'd36;
      end
      if (group == 14) begin
        base = base - 32'(line15) + 32'd17;
      end
    end

    // Erased, zero and out-of-range entries.
    table_entry[13'd50] = '1;
    table_entry[13'd51] = '0;
    for (int j = 0; j < 15; j++) begin
      lengths[j] = 20;
    end
    lengths[9] = 35;
    table_entry[13'd52] = make_entry(32'h0001_0000, lengths);
    lengths[9]  = 20;
    lengths[14] = 17;
    table_entry[13'd53] = make_entry(32'h0001_1000, lengths);
    lengths[14] = 20;
    table_entry[13'd54] = make_entry(32'h0001_2000, lengths);
    table_entry[13'd257] = make_entry(32'h0001_3000, lengths);
    error_answers[13'd54] = 1;

    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (3) @(posedge clk);

    // EVERY LINE OF GROUPS 0 TO 15, IN ORDER
    for (int i = 0; i < 256; i++) begin
      misses.push_back(17'(i));
    end
    run("first pass");

    // THE SAME GROUPS AGAIN, CACHED, AT FULL RATE
    start_cycle = cycle;
    start_lines = lines_out;
    for (int i = 0; i < 256; i++) begin
      misses.push_back(17'(i));
    end
    run("cached pass");
    $display("cached pass: %0d lines in %0d cycles", lines_out - start_lines, cycle - start_cycle);
    if (100 * (lines_out - start_lines) < 85 * (cycle - start_cycle - 12)) begin
      fail("cached lines came slower than 85 in 100 cycles");
    end

    // LINES 15 OUT OF ORDER AND RANDOM LINES
    for (int i = 0; i < 200; i++) begin
      misses.push_back(17'(next_random() % 640));
    end
    misses.push_back(17'h0007f);
    misses.push_back(17'h0008f);
    run("random lines");

    // ILLEGAL LENGTHS
    for (int i = 0; i < 16; i++) begin
      misses.push_back(17'(50 * 16 + i));
      misses.push_back(17'(51 * 16 + i));
      misses.push_back(17'(52 * 16 + i));
      misses.push_back(17'(53 * 16 + i));
    end
    run("illegal lengths");

    // ENTRY READ WITH AN ERROR, THEN READ AGAIN
    misses.push_back(17'(54 * 16 + 3));
    misses.push_back(17'(54 * 16 + 4));
    run("entry error");

    // SET SHARED WITH GROUP 1
    misses.push_back(17'(257 * 16 + 2));
    misses.push_back(17'(1 * 16 + 2));
    misses.push_back(17'(257 * 16 + 5));
    run("shared set");

    // FLUSH
    @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    installed.delete();
    begin
      int reads_before;
      reads_before = entry_reads;
      misses.push_back(17'h00003);
      run("after flush");
      if (entry_reads != reads_before + 1) begin
        fail("a lookup after flush did not read its entry again");
      end
    end

    // RATE WITH STALLS
    stall_percent = 30;
    for (int i = 0; i < 100; i++) begin
      misses.push_back(17'(next_random() % 640));
    end
    run("stalls");

    $display("translation_tb: %0d lines, %0d failures, %0d entry reads", lines_out, fails_out, entry_reads);
    if (fails_out != 16 + 16 + 7 + 2 + 1) begin
      fail($sformatf("%0d failures, expected 42", fails_out));
    end
    if (errors == 0) begin
      $display("translation_tb: PASS");
    end else begin
      $display("translation_tb: %0d errors: FAIL", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    fail("watchdog");
    $display("translation_tb: watchdog: FAIL");
    $finish;
  end

endmodule
