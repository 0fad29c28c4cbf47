// Smoke test of the whole unit on the main case.
module cdu_smoke_tb;

  localparam int FLASH_BEATS       = 6144;
  localparam int LINES             = 4320;
  localparam int FIRST_BEAT_CYCLES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic         fetch_req_valid;
  logic         fetch_req_ready;
  logic [16:0]  fetch_req_addr;
  logic         fetch_rsp_valid;
  logic         fetch_rsp_error;
  logic [255:0] fetch_rsp_data;
  logic         fill_arvalid;
  logic         fill_arready;
  logic [31:0]  fill_araddr;
  logic [7:0]   fill_arlen;
  logic         fill_rvalid;
  logic         fill_rready;
  logic [127:0] fill_rdata;
  logic [1:0]   fill_rresp;
  logic         fill_rlast;
  logic         cfg_in_valid;
  logic         cfg_in_ready;
  logic [31:0]  cfg_in_data;
  logic         cfg_out_valid;
  logic         cfg_out_ready;
  logic [31:0]  cfg_out_data;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  cdu dut (.*);

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CASE FILES
  logic [127:0] flash     [FLASH_BEATS];
  logic [255:0] lines     [LINES];
  logic [3:0]   line_error [LINES];
  logic [15:0]  dict_high [256];
  logic [15:0]  dict_low  [256];
  logic [31:0]  params    [14];
  string        folder;

  // WORKLOAD WINDOW
  int          window_first = -1;
  int          window_lines;
  int          window_start_cycle;
  int          window_end_cycle;
  logic        window_beats_open = 1'b0;
  int          gap_cycles;
  real         rate;

  // ---------------------------------------------------------------------------
  // FLASH
  // ---------------------------------------------------------------------------
  logic [27:0] burst_first [$];
  int          burst_beats [$];
  int          burst_due   [$];
  int          beat_in_burst;
  int          last_beat_cycle;
  int          first_beat_cycles = FIRST_BEAT_CYCLES;
  bit          errored_beats [logic [27:0]];       // answered with SLVERR

  // Bursts that cover one watched beat
  logic [27:0] watch_beat;
  bit          watch_on = 1'b0;
  int          watch_reads;

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_arready <= 1'b0;
      fill_rvalid  <= 1'b0;
      beat_in_burst = 0;
    end else begin
      if (fill_arvalid && fill_arready) begin
        burst_first.push_back(fill_araddr[31:4]);
        burst_beats.push_back(int'(fill_arlen) + 1);
        burst_due.push_back(cycle + first_beat_cycles);
        if (watch_on && fill_araddr[31:4] <= watch_beat && watch_beat <= fill_araddr[31:4] + 28'(fill_arlen)) begin
          watch_reads++;
        end
      end
      if (window_beats_open && !(fill_rvalid && fill_rready)) begin
        gap_cycles++;
      end
      if (fill_rvalid && fill_rready) begin
        last_beat_cycle = cycle;
        beat_in_burst++;
        if (beat_in_burst == burst_beats[0]) begin
          void'(burst_first.pop_front());
          void'(burst_beats.pop_front());
          void'(burst_due.pop_front());
          beat_in_burst = 0;
        end
      end
      fill_arready <= 1'b1;
      if (burst_first.size() != 0 && cycle + 1 >= burst_due[0]) begin
        automatic logic [27:0] beat = burst_first[0] + 28'(beat_in_burst);
        fill_rvalid <= 1'b1;
        fill_rdata  <= beat < FLASH_BEATS ? flash[beat] : '0;
        fill_rresp  <= beat >= FLASH_BEATS ? 2'b11 : errored_beats.exists(beat) ? 2'b10 : 2'b00;
        fill_rlast  <= beat_in_burst == burst_beats[0] - 1;
      end else begin
        fill_rvalid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // CONFIGURATION LINK
  // ---------------------------------------------------------------------------
  logic [31:0] cfg_words [$];
  logic [31:0] statuses  [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_in_valid  <= 1'b0;
      cfg_out_ready <= 1'b0;
    end else begin
      if (cfg_in_valid && cfg_in_ready) begin
        void'(cfg_words.pop_front());
      end
      cfg_in_valid <= cfg_words.size() != 0;
      if (cfg_words.size() != 0) begin
        cfg_in_data <= cfg_words[0];
      end
      if (cfg_out_valid && cfg_out_ready) begin
        statuses.push_back(cfg_out_data);
      end
      cfg_out_ready <= 1'b1;
    end
  end

  logic [31:0] no_data [];

  task automatic configure(input logic [31:0] word, input int data_words = 0, input logic [31:0] data [] = no_data);
    int expected;
    expected = statuses.size() + 1;
    cfg_words.push_back(word);
    for (int i = 0; i < data_words; i++) begin
      cfg_words.push_back(data[i]);
    end
    while (statuses.size() < expected) begin
      @(posedge clk);
    end
    if (statuses[$][27:26] != 2'd0) begin
      fail($sformatf("configuration word %h answered with %h", word, statuses[$]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // FETCH PORT
  // ---------------------------------------------------------------------------
  logic [16:0] requests   [$];
  int          accepted   [$];                     // accept cycle of each request in flight
  logic [16:0] in_flight  [$];
  int          responses;
  int          all_responses = 0;                   // across resets
  int          hit_latency;
  int          miss_latency;
  logic [16:0] last_line;
  logic        last_error;
  logic [255:0] last_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_req_valid <= 1'b0;
      responses       = 0;
    end else begin
      if (fetch_req_valid && fetch_req_ready) begin
        in_flight.push_back(fetch_req_addr);
        accepted.push_back(cycle);
        void'(requests.pop_front());
      end
      fetch_req_valid <= requests.size() != 0;
      if (requests.size() != 0) begin
        fetch_req_addr <= requests[0];
      end

      if (fetch_rsp_valid) begin
        if (in_flight.size() == 0) begin
          fail("response without a request");
        end else begin
          automatic logic [16:0] line = in_flight.pop_front();
          automatic int accept_cycle = accepted.pop_front();
          if (fetch_rsp_error != line_error[line][0]
              || (!fetch_rsp_error && fetch_rsp_data != lines[line])
              || (fetch_rsp_error && fetch_rsp_data != '0)) begin
            fail($sformatf("line %0d: error %b data %h", line, fetch_rsp_error, fetch_rsp_data[63:0]));
          end
          if (int'(line) == window_first) begin
            window_start_cycle = cycle;
            window_beats_open  = 1'b1;
          end
          if (int'(line) == window_first + window_lines - 1) begin
            window_end_cycle  = cycle;
            window_beats_open = 1'b0;
          end
          hit_latency  = cycle - accept_cycle;
          miss_latency = cycle - last_beat_cycle;
          last_line    = line;
          last_error   = fetch_rsp_error;
          last_data    = fetch_rsp_data;
        end
        responses++;
        all_responses++;
      end
    end
  end

  task automatic fetch(input logic [16:0] line);
    int expected;
    expected = responses + 1;
    requests.push_back(line);
    while (responses < expected) begin
      @(posedge clk);
    end
  endtask

  task automatic stream(input int first, input int count);
    for (int i = 0; i < count; i++) begin
      requests.push_back(17'(first + i));
    end
    while (requests.size() != 0 || in_flight.size() != 0) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_idle();
    int polls;
    polls = 0;
    do begin
      configure({4'h7, 28'd0});
      polls++;
    end while (!statuses[$][24] && polls < 500);
    if (!statuses[$][24]) begin
      fail($sformatf("not idle after %0d status words: status %h", polls, statuses[$]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // CLOSED FETCH PORT
  // ---------------------------------------------------------------------------
  // From the edge that loads DISABLE's status word until ENABLE's word, the
  // port must stay closed. A DISABLE meets the request limit when
  // fetch_req_ready is low at the edge that takes its word on the link and at
  // the edge after, where the unit carries it out.
  bit          port_closed;
  bit          closed_reported;
  bit          disable_arriving;
  logic        ready_at_take;
  int          disables_answered;
  int          limit_disables;
  int          open_after_disable;
  int          taken_after_disable;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_closed      = 1'b0;
      disable_arriving = 1'b0;
    end else begin
      if (disable_arriving) begin
        limit_disables   += int'(!ready_at_take && !fetch_req_ready);
        disable_arriving = 1'b0;
      end
      if (cfg_in_valid && cfg_in_ready && cfg_in_data[31:28] == 4'h2) begin
        disable_arriving = 1'b1;
        ready_at_take    = fetch_req_ready;
      end
      if (cfg_out_valid && cfg_out_ready) begin
        if (cfg_out_data[31:28] == 4'h2 && !port_closed) begin
          port_closed     = 1'b1;
          closed_reported = 1'b0;
          disables_answered++;
        end else if (cfg_out_data[31:28] == 4'h1 && cfg_out_data[27:26] == 2'd0) begin
          port_closed = 1'b0;
        end
      end
      if (port_closed && fetch_req_ready) begin
        open_after_disable++;
        if (fetch_req_valid) begin
          taken_after_disable++;
        end
        if (!closed_reported) begin
          fail($sformatf("cycle %0d: fetch_req_ready high after the edge that loaded DISABLE's status word%s",
                         cycle, fetch_req_valid ? $sformatf(", request for line %0d taken", fetch_req_addr) : ""));
          closed_reported = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FLASH LAYOUT
  // ---------------------------------------------------------------------------
  function automatic logic [127:0] entry_of(input int line);
    return flash[28'(params[0] >> 4) + 28'(line >> 4)];
  endfunction

  function automatic int line_length(input int line);
    logic [127:0] entry;
    entry = entry_of(line);
    return int'(entry[32 + 6 * (line % 16) +: 6]);
  endfunction

  function automatic int line_start(input int line);
    logic [127:0] entry;
    int           start;
    entry = entry_of(line);
    start = int'(entry[31:0]);
    for (int i = 0; i < line % 16; i++) begin
      start += int'(entry[32 + 6 * i +: 6]);
    end
    return start;
  endfunction

  function automatic logic [7:0] flash_byte(input int address);
    return flash[address >> 4][8 * (address % 16) +: 8];
  endfunction

  task automatic write_flash_byte(input int address, input logic [7:0] value);
    flash[address >> 4][8 * (address % 16) +: 8] = value;
  endtask

  // ---------------------------------------------------------------------------
  // QUIET UNIT
  // ---------------------------------------------------------------------------
  // Every clock gate and memory wrapper holds a quiet_check (bound below),
  // which counts gated clock edges or macro accesses inside the window. The
  // descriptor entry gates of the fill master and the miss group gates of the
  // translation are left out, because their enables are the queues' decoded
  // write pointers, so one gate of each queue stays open while it is empty.
  localparam int QUIET_CHECKS = 179 + 22;          // clock gates and macros

  bit    quiet_window = 1'b0;
  int    quiet_checks;
  int    quiet_events;
  string quiet_places [$];

  task automatic expect_quiet(input int cycles);
    quiet_events = 0;
    quiet_places.delete();
    @(negedge clk);
    quiet_window = 1'b1;
    repeat (cycles) @(negedge clk);
    quiet_window = 1'b0;
    if (quiet_checks != QUIET_CHECKS) begin
      fail($sformatf("%0d clock gates and macros watched, expected %0d", quiet_checks, QUIET_CHECKS));
    end
    if (quiet_events != 0) begin
      fail($sformatf("%0d gated clock edges or macro accesses in %0d quiet cycles, first at %s", quiet_events,
                     cycles, quiet_places[0]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // KEPT FILL BEAT
  // ---------------------------------------------------------------------------
  // Line A's last beat holds the start of line B. After A is read the port is
  // closed and B's bytes are changed in flash, or the shared beat is made to
  // answer OKAY where it gave SLVERR. The flush at ENABLE (and a FLUSH before
  // it) restarts the fill stream, so B must read the shared beat again and
  // decode the flash as it now is. Line C, of B's length, gives B's new bytes.
  task automatic kept_beat(input int search_from, input bit flush_first, input bit error_first);
    string       name;
    int          a;
    int          b;
    int          c;
    int          start_b;
    int          start_c;
    int          length_b;
    int          head_bytes;
    logic [27:0] shared;
    logic [7:0]  saved [34];
    logic [255:0] saved_line;
    bit          differs;

    name = flush_first ? "kept beat (FLUSH, ENABLE" : "kept beat (ENABLE";
    name = {name, error_first ? ", SLVERR before)" : ", bytes rewritten)"};

    // LINES A, B AND C
    a = -1;
    for (int line = search_from; line < 2190 && a < 0; line++) begin
      if (line % 16 < 14 && line_start(line + 1) % 16 != 0 && !line_error[line][0] && !line_error[line + 1][0]) begin
        a = line;
      end
    end
    b          = a + 1;
    start_b    = line_start(b);
    length_b   = line_length(b);
    shared     = 28'(start_b >> 4);
    head_bytes = 16 - start_b % 16;
    c = -1;
    for (int line = 1024; line < 2190 && c < 0 && !error_first; line++) begin
      if (line % 16 != 15 && line != a && line != b && !line_error[line][0] && line_length(line) == length_b
          && lines[line] != lines[b]) begin
        differs = 1'b0;
        for (int i = 0; i < head_bytes; i++) begin
          differs |= flash_byte(line_start(line) + i) != flash_byte(start_b + i);
        end
        if (differs) begin
          c = line;
        end
      end
    end
    if (a < 0 || (!error_first && c < 0)) begin
      fail($sformatf("%s: no lines found", name));
      return;
    end
    $display("%s: line %0d ends in beat %h, where line %0d starts at byte %h (%0d bytes)%s", name, a, shared, b,
             start_b, length_b, error_first ? "" : $sformatf(", rewritten with the bytes of line %0d", c));

    // LINE A READ WITH THE OLD BEAT
    if (error_first) begin
      errored_beats[shared] = 1'b1;
      line_error[a]         = 4'd1;
    end
    configure({4'h1, 28'd0});
    fetch(17'(a));
    if (last_error != error_first) begin
      fail($sformatf("%s: line %0d answered with error %b, expected %b", name, a, last_error, error_first));
    end
    configure({4'h2, 28'd0});
    wait_idle();

    // FLASH CHANGED WHILE DISABLED
    if (error_first) begin
      errored_beats.delete(shared);
      line_error[a] = 4'd0;
    end else begin
      start_c    = line_start(c);
      saved_line = lines[b];
      for (int i = 0; i < length_b; i++) begin
        saved[i] = flash_byte(start_b + i);
        write_flash_byte(start_b + i, flash_byte(start_c + i));
      end
      lines[b] = lines[c];
    end
    if (flush_first) begin
      configure({4'h3, 28'd0});
    end
    configure({4'h1, 28'd0});

    // LINE B
    watch_beat  = shared;
    watch_reads = 0;
    watch_on    = 1'b1;
    fetch(17'(b));
    watch_on = 1'b0;
    if (watch_reads == 0) begin
      fail($sformatf("%s: line %0d was fetched without reading its first beat %h again", name, b, shared));
    end
    if (last_line != 17'(b) || last_error || last_data != lines[b]) begin
      fail($sformatf("%s: line %0d answered with error %b and data %h, expected the decode of the flash as it now is, %h",
                     name, b, last_error, last_data[63:0], lines[b][63:0]));
    end
    configure({4'h2, 28'd0});
    wait_idle();

    if (!error_first) begin
      for (int i = 0; i < length_b; i++) begin
        write_flash_byte(start_b + i, saved[i]);
      end
      lines[b] = saved_line;
    end
  endtask

  // ---------------------------------------------------------------------------
  // DISABLE AT THE REQUEST LIMIT
  // ---------------------------------------------------------------------------
  // Slow misses keep 32 requests in flight while the core requests in every
  // cycle, and DISABLE arrives one cycle later in each try, so that some tries
  // meet a response that frees a slot at the edge that takes DISABLE.
  localparam int LIMIT_TRIES      = 32;
  localparam int SLOW_FIRST_BEAT  = 12;

  task automatic disable_at_limit();
    int waited;
    int open_before;
    int failed_tries;
    first_beat_cycles   = SLOW_FIRST_BEAT;
    disables_answered   = 0;
    limit_disables      = 0;
    open_after_disable  = 0;
    taken_after_disable = 0;
    failed_tries        = 0;
    for (int try_index = 0; try_index < LIMIT_TRIES; try_index++) begin
      configure({4'h1, 28'd0});
      for (int i = 0; i < 160; i++) begin
        requests.push_back(17'(1024 + (160 * try_index + i) % 1168));
      end
      waited = 0;
      while (in_flight.size() < 32 && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      if (in_flight.size() < 32) begin
        fail($sformatf("DISABLE at the limit, try %0d: only %0d requests in flight", try_index, in_flight.size()));
      end
      repeat (try_index) @(posedge clk);
      open_before = open_after_disable;
      configure({4'h2, 28'd0});
      while (in_flight.size() != 0) begin
        @(posedge clk);
      end
      wait_idle();
      requests.delete();
      repeat (2) @(posedge clk);
      failed_tries += int'(open_after_disable != open_before);
    end
    first_beat_cycles = FIRST_BEAT_CYCLES;
    $display("DISABLE at the limit: %0d tries, %0d at the limit, %0d with the port open after DISABLE's word (%0d cycles, %0d requests taken)",
             LIMIT_TRIES, limit_disables, failed_tries, open_after_disable, taken_after_disable);
    if (disables_answered != LIMIT_TRIES) begin
      fail($sformatf("DISABLE at the limit: %0d DISABLE words seen for %0d tries", disables_answered, LIMIT_TRIES));
    end
    if (limit_disables == 0) begin
      fail("DISABLE at the limit: no try answered DISABLE while the request limit held the port closed");
    end
  endtask

  // ---------------------------------------------------------------------------
  // MEMORY TEST STATUS
  // ---------------------------------------------------------------------------
  // BIST_START is followed by STATUS words back to back. Before the first
  // test since reset ends, a word shows running alone, and after it finished
  // and passed alone. A word is loaded about every third cycle, so each run
  // starts its STATUS words one cycle later after BIST_START's word, and the
  // words meet the end of the test in every phase.
  localparam int BIST_PHASES = 4;

  task automatic bist_status(input int phase);
    int       first;
    int       running_words;
    int       finished_words;
    int       waited;
    logic [31:0] word;
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    first          = statuses.size();
    running_words  = 0;
    finished_words = 0;
    waited         = 0;
    cfg_words.push_back({4'h6, 28'd0});
    while (statuses.size() == first) begin
      @(posedge clk);
    end
    repeat (phase) @(posedge clk);
    cfg_words.push_back({4'h7, 28'd0});
    while (finished_words < 3 && waited < 5000) begin
      if (cfg_words.size() < 2) begin
        cfg_words.push_back({4'h7, 28'd0});
      end
      @(posedge clk);
      waited++;
      while (first < statuses.size()) begin
        word = statuses[first];
        first++;
        if (word[31:28] == 4'h6) begin
          if (word != 32'h6080_0000) begin
            fail($sformatf("memory test, phase %0d: BIST_START answered with %h, expected 60800000", phase, word));
          end
        end else if (word == 32'h7080_0000 && finished_words == 0) begin
          running_words++;
        end else if (word == 32'h7160_0000) begin
          finished_words++;
        end else begin
          fail($sformatf("memory test, phase %0d: status word %h after %0d running and %0d finished words, expected %s",
                         phase, word, running_words, finished_words, finished_words == 0 ? "70800000 or 71600000"
                                                                                            : "71600000"));
        end
      end
    end
    while (cfg_words.size() != 0 || cfg_in_valid) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (finished_words == 0) begin
      fail($sformatf("memory test, phase %0d: no finished status word after %0d cycles", phase, waited));
    end
    $display("memory test, phase %0d: %0d running and %0d finished status words", phase, running_words,
             finished_words);
  endtask

  // ---------------------------------------------------------------------------
  // SEQUENCE
  // ---------------------------------------------------------------------------
  logic [31:0] words [];

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/main";
    end
    $readmemh({folder, "/flash.hex"}, flash);
    $readmemh({folder, "/lines.hex"}, lines);
    $readmemh({folder, "/errors.hex"}, line_error);
    $readmemh({folder, "/dict_high.hex"}, dict_high);
    $readmemh({folder, "/dict_low.hex"}, dict_low);
    $readmemh({folder, "/params.hex"}, params);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // CONFIGURATION
    words = new [256];
    configure({4'h4, 28'd0}, 1, '{params[0]});
    for (int i = 0; i < 256; i++) begin
      words[i] = 32'(dict_high[i]);
    end
    configure({4'h5, 28'd0}, 256, words);
    for (int i = 0; i < 256; i++) begin
      words[i] = 32'(dict_low[i]);
    end
    configure({4'h5, 28'd1}, 256, words);
    configure({4'h1, 28'd0});

    // MISS, THEN HIT
    fetch(17'd5);
    $display("miss of line 5: %0d cycles from its last fill beat", miss_latency);
    if (miss_latency > 11) begin
      fail($sformatf("miss latency %0d", miss_latency));
    end
    fetch(17'd5);
    $display("hit of line 5: %0d cycles from its accept edge", hit_latency);
    if (hit_latency > 5) begin
      fail($sformatf("hit latency %0d", hit_latency));
    end

    // ERRORS: ERASED ENTRY, LENGTH OUT OF RANGE, LINE 15 AT THE END OF FLASH
    fetch(17'd4160);
    fetch(17'd4297);
    fetch(17'd4296);
    fetch(17'd4159);

    // DR-9
    stream(0, 0);
    requests.push_back(17'(params[8]));
    requests.push_back(17'(params[9]));
    requests.push_back(17'(params[10]));
    requests.push_back(17'(params[11]));
    stream(0, 0);

    // WORKLOAD RUN TWICE, THE SECOND TIME WITH ITS TRANSLATIONS CACHED
    // The rate is taken over the window of the second run.
    stream(int'(params[2]), int'(params[6]));
    window_first = int'(params[3]);
    window_lines = int'(params[4]);
    gap_cycles   = 0;
    stream(int'(params[2]), int'(params[6]));
    rate = 100.0 * real'(window_lines) / real'(window_end_cycle - window_start_cycle + 1);
    $display("window of %0d lines: %0d cycles, %.1f lines per 100 cycles, %0d cycles without a fill beat",
             window_lines, window_end_cycle - window_start_cycle + 1, rate, gap_cycles);
    if (rate < 83.0) begin
      fail($sformatf("window rate %.1f lines per 100 cycles is below 83", rate));
    end

    // QUIET WHILE ENABLED
    // Nothing is in flight, so no bank loads and no macro is accessed.
    repeat (20) @(posedge clk);
    expect_quiet(20);

    // DISABLE AND IDLE
    configure({4'h2, 28'd0});
    repeat (5) @(posedge clk);
    configure({4'h7, 28'd0});
    if (!statuses[$][24]) begin
      fail($sformatf("not idle after disable: status %h", statuses[$]));
    end

    // KEPT FILL BEAT ACROSS ENABLE AND FLUSH
    kept_beat(1030, 1'b0, 1'b0);
    kept_beat(1130, 1'b1, 1'b0);
    kept_beat(1230, 1'b0, 1'b1);
    kept_beat(1330, 1'b1, 1'b1);

    // DISABLE AT THE REQUEST LIMIT
    disable_at_limit();

    // MEMORY TEST STATUS, THE FIRST TEST SINCE EACH RESET
    // The test leaves the dictionaries unloaded, so this comes last.
    for (int phase = 0; phase < BIST_PHASES; phase++) begin
      bist_status(phase);
    end

    $display("cdu_smoke_tb: %0d responses", all_responses);
    if (errors == 0) begin
      $display("cdu_smoke_tb: PASS");
    end else begin
      $display("cdu_smoke_tb: %0d errors: FAIL", errors);
    end
    $finish;
  end

  initial begin
    #3000000;
    fail("watchdog");
    $display("cdu_smoke_tb: watchdog: FAIL");
    $finish;
  end

endmodule

module quiet_check (
  input logic clk,
  input logic active
);

  string path;
  bit    pointer_gate;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    cdu_smoke_tb.quiet_checks++;
    path = $sformatf("%m");
    pointer_gate = contains(path, ".u_desc_gate.") || contains(path, ".u_miss_data_gate.");
  end

  always @(posedge clk) begin
    if (cdu_smoke_tb.quiet_window && active && !pointer_gate) begin
      cdu_smoke_tb.quiet_events++;
      cdu_smoke_tb.quiet_places.push_back(path);
    end
  end

endmodule

bind clock_gate quiet_check u_quiet_check (
  .clk    (gated_clk),
  .active (1'b1)
);

bind sram_dictionary quiet_check u_quiet_check (
  .clk    (clk),
  .active (read_enable | write_enable | bist_read | bist_write)
);

bind sram_translation quiet_check u_quiet_check (
  .clk    (clk),
  .active (read_enable | write_enable | bist_read | bist_write)
);

bind sram_line quiet_check u_quiet_check (
  .clk    (clk),
  .active (read_enable | write_enable | bist_read | bist_write)
);
