// Self-checking test of the fill master against a pipelined flash model.
module fill_master_tb;

  localparam int FIRST_BEAT_CYCLES = 8;
  localparam int MAX_READS         = 4;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic test_enable = 1'b0;

  always #5 clk = !clk;

  // DUT SIGNALS
  logic         fill_arvalid;
  logic         fill_arready;
  logic [31:0]  fill_araddr;
  logic [7:0]   fill_arlen;
  logic         fill_rvalid;
  logic         fill_rready;
  logic [127:0] fill_rdata;
  logic [1:0]   fill_rresp;
  logic         fill_rlast;
  logic         request_valid;
  logic         request_ready;
  logic         request_entry_read;
  logic [5:0]   request_entry;
  logic [31:0]  request_address;
  logic [5:0]   request_length;
  logic         request_length_known;
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         beat_error;
  logic         line_desc_valid;
  logic         line_desc_ready;
  logic [5:0]   line_desc_entry;
  logic         line_desc_contiguous;
  logic [3:0]   line_desc_offset;
  logic [5:0]   line_desc_length;
  logic         line_desc_length_known;
  logic         entry_beat_valid;
  logic [127:0] entry_beat_data;
  logic         entry_beat_error;
  logic         quiet;
  logic         error_beat;

  fill_master u_fill_master (.*);

  // TEST CONTROL
  int unsigned random_state;
  int          stall_percent;
  int          cycle;
  int          errors;
  int          desc_read_start;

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

  function automatic logic stall();
    return stall_percent != 0 && next_random() % 100 < stall_percent;
  endfunction

  function automatic logic [127:0] beat_pattern(input logic [27:0] beat);
    return {32'(beat) * 32'h9e3779b1, 32'(beat) + 32'h1111, ~32'(beat), 32'(beat)};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // FLASH MODEL
  // ---------------------------------------------------------------------------
  logic [27:0] burst_first [$];
  int          burst_beats [$];
  int          burst_due   [$];
  bit          errored_beats [logic [27:0]];
  int          beat_in_burst;
  int          outstanding;
  int          most_outstanding;
  int          bursts_issued;
  int          beats_sent;

  always @(posedge clk) begin
    if (reset) begin
      fill_arready     <= 1'b0;
      fill_rvalid      <= 1'b0;
      beat_in_burst    = 0;
      outstanding      = 0;
      most_outstanding = 0;
      bursts_issued    = 0;
      beats_sent       = 0;
    end else begin
      if (fill_arvalid && fill_arready) begin
        if (fill_arlen > 8'd15 || 32'(fill_araddr[11:4]) + 32'(fill_arlen) > 255) begin
          fail($sformatf("burst at %h with arlen %0d crosses 4 KB or is too long", fill_araddr, fill_arlen));
        end
        burst_first.push_back(fill_araddr[31:4]);
        burst_beats.push_back(int'(fill_arlen) + 1);
        burst_due.push_back(cycle + FIRST_BEAT_CYCLES);
        outstanding++;
        bursts_issued++;
        if (outstanding > most_outstanding) begin
          most_outstanding = outstanding;
        end
      end

      if (fill_rvalid && fill_rready) begin
        beats_sent++;
        beat_in_burst++;
        if (beat_in_burst == burst_beats[0]) begin
          void'(burst_first.pop_front());
          void'(burst_beats.pop_front());
          void'(burst_due.pop_front());
          beat_in_burst = 0;
          outstanding--;
        end
      end

      fill_arready <= !stall();

      if (burst_first.size() != 0 && cycle + 1 >= burst_due[0] && !stall()) begin
        fill_rvalid <= 1'b1;
        fill_rdata  <= beat_pattern(burst_first[0] + 28'(beat_in_burst));
        fill_rresp  <= errored_beats.exists(burst_first[0] + 28'(beat_in_burst)) ? 2'b10 : 2'b00;
        fill_rlast  <= beat_in_burst == burst_beats[0] - 1;
      end else begin
        fill_rvalid <= 1'b0;
      end
    end
  end

  // ERROR BEAT OUTPUT
  // error_beat is high in the cycle after an errored beat is taken, and
  // stays high only while the port register holds that beat.
  logic last_taken_errored;
  logic taken_before;
  int   error_beats_taken;

  always @(posedge clk) begin
    if (reset) begin
      last_taken_errored = 1'b0;
      taken_before       = 1'b0;
      error_beats_taken  = 0;
    end else begin
      if (taken_before && last_taken_errored && error_beat !== 1'b1) begin
        fail("error_beat low in the cycle after an errored beat was taken");
      end
      if (error_beat !== 1'b0 && !last_taken_errored) begin
        fail($sformatf("error_beat is %b, but the last beat taken had no error", error_beat));
      end
      taken_before = fill_rvalid && fill_rready;
      if (taken_before) begin
        last_taken_errored = fill_rresp[1];
        error_beats_taken += int'(fill_rresp[1]);
      end
    end
  end

  always @(posedge clk) begin
    if (!reset && outstanding > MAX_READS) begin
      fail($sformatf("%0d reads outstanding", outstanding));
    end
  end

  // ---------------------------------------------------------------------------
  // EXPECTED STREAM
  // ---------------------------------------------------------------------------
  // The rule of the interface: a line that starts where the last line ended,
  // with a known length, continues the stream after its last requested beat.
  typedef struct packed {
    logic        entry_read;
    logic [5:0]  entry;
    logic [31:0] address;
    logic [5:0]  length;
    logic        known;
  } request_t;

  request_t    requests [$];
  logic [27:0] expected_beats [$];
  logic [27:0] expected_entry_beats [$];
  logic [17:0] expected_descriptors [$];
  int          deliveries [logic [27:0]];

  logic        model_valid;
  logic        model_known;
  logic [31:0] model_end;
  logic [27:0] model_next;

  task automatic expect_request(input request_t request);
    logic        contiguous;
    logic [27:0] first;
    logic [27:0] last;
    if (request.entry_read) begin
      expected_entry_beats.push_back(request.address[31:4]);
      return;
    end
    contiguous = model_valid && model_known && request.address == model_end;
    first      = contiguous ? model_next : request.address[31:4];
    last       = 28'((request.address + 32'(request.length) - 1) >> 4);
    for (logic [27:0] beat = first; beat <= last; beat++) begin
      expected_beats.push_back(beat);
    end
    expected_descriptors.push_back({request.entry, contiguous, request.address[3:0], request.length, request.known});
    model_valid = 1'b1;
    model_known = request.known;
    model_end   = request.address + 32'(request.length);
    model_next  = last + 28'd1;
  endtask

  // ---------------------------------------------------------------------------
  // REQUEST DRIVER
  // ---------------------------------------------------------------------------
  int sent;

  always @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      sent          = 0;
      model_valid   = 1'b0;
    end else begin
      if (request_valid && request_ready) begin
        expect_request(requests[sent]);
        sent++;
      end
      if (!request_valid || request_ready) begin
        if (sent < requests.size() && !stall()) begin
          request_valid        <= 1'b1;
          request_entry_read   <= requests[sent].entry_read;
          request_entry        <= requests[sent].entry;
          request_address      <= requests[sent].address;
          request_length       <= requests[sent].length;
          request_length_known <= requests[sent].known;
        end else begin
          request_valid <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // BEAT AND DESCRIPTOR CHECKS
  // ---------------------------------------------------------------------------
  int line_beats;
  int first_beat_cycle;
  int last_beat_cycle;
  int descriptors_taken;
  bit hold_descriptors;

  always @(posedge clk) begin
    if (reset) begin
      beat_ready        <= 1'b0;
      line_desc_ready   <= 1'b0;
      line_beats        = 0;
      descriptors_taken = 0;
    end else begin
      if (beat_valid && beat_ready) begin
        if (expected_beats.size() == 0) begin
          fail($sformatf("line beat %h not expected", beat_data[31:0]));
        end else begin
          if (beat_data != beat_pattern(expected_beats[0])) begin
            fail($sformatf("line beat %0d: data of beat %h, expected beat %h", line_beats, beat_data[31:0], expected_beats[0]));
          end
          if (beat_error != errored_beats.exists(expected_beats[0])) begin
            fail($sformatf("line beat %h: error bit %b", expected_beats[0], beat_error));
          end
          if (deliveries.exists(expected_beats[0])) begin
            deliveries[expected_beats[0]]++;
          end else begin
            deliveries[expected_beats[0]] = 1;
          end
          void'(expected_beats.pop_front());
        end
        if (line_beats == 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
        line_beats++;
      end

      if (entry_beat_valid) begin
        if (expected_entry_beats.size() == 0 || entry_beat_data != beat_pattern(expected_entry_beats[0])) begin
          fail($sformatf("entry beat %h not expected", entry_beat_data[31:0]));
        end else begin
          if (entry_beat_error != errored_beats.exists(expected_entry_beats[0])) begin
            fail($sformatf("entry beat %h: error bit %b", expected_entry_beats[0], entry_beat_error));
          end
          void'(expected_entry_beats.pop_front());
        end
      end

      if (line_desc_valid && line_desc_ready) begin
        if (expected_descriptors.size() == 0) begin
          fail("descriptor not expected");
        end else begin
          if ({line_desc_entry, line_desc_contiguous, line_desc_offset, line_desc_length, line_desc_length_known}
              !== expected_descriptors[0]) begin
            fail($sformatf("descriptor %0d: %h, expected %h", descriptors_taken,
                   {line_desc_entry, line_desc_contiguous, line_desc_offset, line_desc_length, line_desc_length_known},
                   expected_descriptors[0]));
          end
          void'(expected_descriptors.pop_front());
        end
        descriptors_taken++;
      end

      beat_ready      <= !stall();
      line_desc_ready <= !stall() && !hold_descriptors;
    end
  end

  // IDLE
  // The unit is idle only with no fill read outstanding, so quiet must stay
  // low until every taken request has delivered its beats and descriptor.
  always @(negedge clk) begin
    if (!reset && quiet
        && (expected_beats.size() != 0 || expected_entry_beats.size() != 0 || expected_descriptors.size() != 0)) begin
      fail($sformatf("quiet with %0d beats, %0d entry beats and %0d descriptors due", expected_beats.size(),
             expected_entry_beats.size(), expected_descriptors.size()));
    end
  end

  // ---------------------------------------------------------------------------
  // SEQUENCES
  // ---------------------------------------------------------------------------
  function automatic request_t line_request(input int entry, input logic [31:0] address, input int length,
                                            input logic known = 1'b1);
    request_t request;
    request.entry_read = 1'b0;
    request.entry      = 6'(entry);
    request.address    = address;
    request.length     = 6'(length);
    request.known      = known;
    return request;
  endfunction

  function automatic request_t entry_request(input logic [31:0] address);
    request_t request;
    request            = '0;
    request.entry_read = 1'b1;
    request.address    = address;
    return request;
  endfunction

  // Lengths cycle through a pattern that averages exactly 19.2 bytes.
  function automatic int stream_length(input int line);
    int pattern [5] = '{18, 19, 18, 20, 21};
    return pattern[line % 5];
  endfunction

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (!(sent == requests.size() && quiet && expected_beats.size() == 0 && expected_entry_beats.size() == 0
             && expected_descriptors.size() == 0 && !request_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited == limit) begin
      fail($sformatf("not drained after %0d cycles: %0d beats and %0d descriptors left", limit,
             expected_beats.size(), expected_descriptors.size()));
    end
  endtask

  logic [31:0] address;
  logic [31:0] group_g_line_3;
  int          stream_bursts;
  int          stream_lines;

  initial begin
    if (!$value$plusargs("stalls=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 1;
    end
    errors = 0;
    cycle  = 0;

    // EMPTY QUEUE WITH POINTERS APART
    // Forced after the reset has reached the unit, so that only the reset of the pointers can undo it. A zero
    // count keeps the queue's valid low, which leaves the pointer gate to the reset alone.
    repeat (2) @(posedge clk);
    if ($value$plusargs("desc_read_start=%d", desc_read_start)) begin
      @(negedge clk);
      force u_fill_master.desc_count = '0;
      force u_fill_master.desc_write = '0;
      force u_fill_master.desc_read  = 5'(desc_read_start);
      #1;
      release u_fill_master.desc_count;
      release u_fill_master.desc_write;
      release u_fill_master.desc_read;
    end
    repeat (2) @(posedge clk);
    reset <= 1'b0;
    repeat (3) @(posedge clk);

    // STREAM ACROSS 4 KB
    // 600 contiguous lines from just below 0x11000, with entry reads between.
    address = 32'h0001_0e05;
    for (int line = 0; line < 600; line++) begin
      requests.push_back(line_request(line % 64, address, stream_length(line)));
      address += 32'(stream_length(line));
      if (line == 300) begin
        requests.push_back(entry_request(32'h0000_2340));
      end
    end
    wait_drained(5000);
    stream_bursts = bursts_issued;
    stream_lines  = 600;
    if (stall_percent == 0) begin
      $display("stream: %0d beats in %0d cycles, %0d bursts, at most %0d reads outstanding",
               line_beats, last_beat_cycle - first_beat_cycle + 1, bursts_issued, most_outstanding);
      if (100 * line_beats < 97 * (last_beat_cycle - first_beat_cycle + 1)) begin
        fail("stream took a beat in fewer than 97 of 100 cycles");
      end
      if (most_outstanding != MAX_READS) begin
        fail($sformatf("the stream never had %0d reads outstanding", MAX_READS));
      end
    end
    if (stream_bursts * 3 > stream_lines) begin
      fail($sformatf("%0d bursts for %0d lines: lines were not merged", stream_bursts, stream_lines));
    end

    // LINE 15 READ AS 34 BYTES, THEN THE NEXT GROUP
    address = 32'h0002_0007;
    requests.push_back(line_request(1, address, 20));
    requests.push_back(line_request(2, address + 20, 34, 1'b0));
    requests.push_back(line_request(3, address + 40, 18));
    requests.push_back(line_request(4, address + 58, 19));
    wait_drained(500);

    // DR-9: G:3, H:0, G:3 (a hit, no read), G:4
    group_g_line_3 = 32'h0003_0109;
    requests.push_back(line_request(10, group_g_line_3, 21));
    requests.push_back(line_request(11, 32'h0000_4000, 18));
    requests.push_back(line_request(12, group_g_line_3 + 21, 20));
    wait_drained(500);
    if (deliveries[28'((group_g_line_3 + 20) >> 4)] != 2) begin
      fail($sformatf("DR-9: the beat shared by G:3 and G:4 was delivered %0d times, expected 2",
             deliveries[28'((group_g_line_3 + 20) >> 4)]));
    end

    // ERRORED BEATS
    errored_beats[28'h0004_010] = 1'b1;
    errored_beats[28'h0000_235] = 1'b1;
    requests.push_back(line_request(20, 32'h0004_00f8, 19));
    requests.push_back(line_request(21, 32'h0004_010b, 18));
    requests.push_back(entry_request(32'h0000_2350));
    requests.push_back(line_request(22, 32'h0004_011d, 30));
    wait_drained(500);

    repeat (10) @(posedge clk);
    if (error_beats_taken < 2) begin
      fail($sformatf("%0d errored beats taken, expected the line beat and the entry beat", error_beats_taken));
    end

    // ENTRY READ ALONE
    requests.push_back(entry_request(32'h0000_2360));
    wait_drained(500);

    // FULL DESCRIPTOR QUEUE
    // The queue fills with no descriptor taken, then gives one at a time, so
    // that a full queue holds its head on each of the 32 entries in turn.
    hold_descriptors = 1'b1;
    address = 32'h0005_0003;
    for (int line = 0; line < 64; line++) begin
      requests.push_back(line_request(line % 64, address, 20 + line % 4));
      address += 32'(20 + line % 4);
    end
    repeat (200) @(posedge clk);
    if (expected_descriptors.size() != 32 || request_ready) begin
      fail($sformatf("%0d descriptors queued, expected a full queue of 32", expected_descriptors.size()));
    end
    for (int pop = 0; pop < 32; pop++) begin
      @(negedge clk);
      hold_descriptors = 1'b0;
      @(negedge clk);
      hold_descriptors = 1'b1;
      repeat (8) @(posedge clk);
    end
    hold_descriptors = 1'b0;
    wait_drained(1000);
    if (errors == 0) begin
      $display("fill_master_tb: %0d requests, %0d bursts, stalls %0d%%: PASS", requests.size(), bursts_issued,
               stall_percent);
    end else begin
      $display("fill_master_tb: %0d errors: FAIL", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    fail("watchdog");
    $display("fill_master_tb: watchdog: FAIL");
    $finish;
  end

endmodule
