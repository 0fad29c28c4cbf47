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

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_arready <= 1'b0;
      fill_rvalid  <= 1'b0;
      beat_in_burst = 0;
    end else begin
      if (fill_arvalid && fill_arready) begin
        burst_first.push_back(fill_araddr[31:4]);
        burst_beats.push_back(int'(fill_arlen) + 1);
        burst_due.push_back(cycle + FIRST_BEAT_CYCLES);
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
        fill_rresp  <= beat < FLASH_BEATS ? 2'b00 : 2'b11;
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
  int          hit_latency;
  int          miss_latency;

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
        end
        responses++;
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

    $display("cdu_smoke_tb: %0d responses", responses);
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
