// Self-checking test of the configuration unit.
module config_unit_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic test_enable = 1'b0;

  always #5 clk = !clk;

  logic        cfg_in_valid = 1'b0;
  logic        cfg_in_ready;
  logic [31:0] cfg_in_data = '0;
  logic        cfg_out_valid;
  logic        cfg_out_ready = 1'b0;
  logic [31:0] cfg_out_data;
  logic        enabled;
  logic        flush;
  logic [27:0] table_base;
  logic        fetch_open = 1'b0;
  logic        traffic_quiet = 1'b1;
  logic        dict_write_valid;
  logic        dict_write_select;
  logic [7:0]  dict_write_address;
  logic [15:0] dict_write_data;
  logic        bist_start;
  logic        bist_running = 1'b0;
  logic        bist_finished = 1'b0;
  logic [21:0] bist_failures = '0;
  logic        fill_error_beat = 1'b0;

  config_unit u_config_unit (.*);

  localparam logic [3:0] ENABLE      = 4'h1;
  localparam logic [3:0] DISABLE     = 4'h2;
  localparam logic [3:0] FLUSH       = 4'h3;
  localparam logic [3:0] TABLE_BASE  = 4'h4;
  localparam logic [3:0] DICT_LOAD   = 4'h5;
  localparam logic [3:0] BIST_START  = 4'h6;
  localparam logic [3:0] STATUS      = 4'h7;
  localparam logic [3:0] BIST_RESULT = 4'h8;

  // Status fields as a mask over [27:19]: result, enabled, idle, running, finished, passed, loaded high, low
  localparam logic [31:0] RESULT_MASK = 32'h0c00_0000;

  int errors = 0;
  int cycle = 0;
  int unsigned random_state = 3;
  int ready_percent = 100;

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
  // LINK DRIVER AND STATUS CHECK
  // ---------------------------------------------------------------------------
  logic [31:0] words [$];
  logic [31:0] expected_value [$];
  logic [31:0] expected_mask  [$];
  logic [31:0] last_status;
  int          statuses;

  always @(posedge clk) begin
    if (reset) begin
      cfg_in_valid <= 1'b0;
    end else begin
      if (cfg_in_valid && cfg_in_ready) begin
        void'(words.pop_front());
      end
      if (words.size() > 0) begin
        cfg_in_valid <= 1'b1;
        cfg_in_data  <= words[0];
      end else begin
        cfg_in_valid <= 1'b0;
      end
    end
  end

  // FILL ERROR FLAG MODEL
  // An errored beat sampled at an edge sets the flag at that edge, and a
  // FLUSH that is carried out clears it at the edge that loads its status
  // word, unless a beat is sampled at the same edge. The model runs an edge
  // behind, because a FLUSH is only known to be carried out once its word
  // appears.
  logic        flag_model;
  logic        beat_before;
  logic        out_waiting;
  logic        word_flag;
  int          word_load_cycle;
  int          flush_load_cycle;
  logic [31:0] flush_status;
  int          words_loaded;

  always @(posedge clk) begin
    if (reset) begin
      flag_model  = 1'b0;
      beat_before = 1'b0;
      out_waiting = 1'b0;
    end else begin
      if (cfg_out_valid && !out_waiting) begin
        flag_model = beat_before || flag_model && !(cfg_out_data[31:26] == {FLUSH, 2'd0});
        word_flag       = flag_model;
        word_load_cycle = cycle - 1;
        if (cfg_out_data[31:28] == FLUSH) begin
          flush_load_cycle = cycle - 1;
          flush_status     = cfg_out_data;
        end
        if (cfg_out_data[31:28] == BIST_RESULT ? cfg_out_data[18] !== bist_failures[18]
                                               : cfg_out_data[18] !== word_flag) begin
          fail($sformatf("status %h loaded at cycle %0d: bit 18 is %b, expected %b", cfg_out_data,
                         word_load_cycle, cfg_out_data[18],
                         cfg_out_data[31:28] == BIST_RESULT ? bist_failures[18] : word_flag));
        end
        words_loaded++;
      end else begin
        flag_model = beat_before || flag_model;
      end
      beat_before = fill_error_beat;
      out_waiting = cfg_out_valid && !cfg_out_ready;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      cfg_out_ready <= 1'b0;
      statuses      = 0;
    end else begin
      if (cfg_out_valid && cfg_out_ready) begin
        last_status = cfg_out_data;
        if (expected_value.size() == 0) begin
          fail($sformatf("status %h not expected", cfg_out_data));
        end else begin
          if ((cfg_out_data & expected_mask[0]) != expected_value[0]) begin
            fail($sformatf("status %0d: %h, expected %h under mask %h", statuses, cfg_out_data, expected_value[0],
                           expected_mask[0]));
          end
          void'(expected_value.pop_front());
          void'(expected_mask.pop_front());
        end
        statuses++;
      end
      if (cfg_out_valid && cfg_in_ready) begin
        fail("cfg_in_ready high while a status word waits");
      end
      cfg_out_ready <= next_random() % 100 < ready_percent;
    end
  end

  // DICTIONARY WRITE CHECK
  int          dict_writes;
  int          dict_gaps;
  int          last_write_cycle;
  logic        expect_select;

  always @(posedge clk) begin
    if (reset) begin
      dict_writes = 0;
      dict_gaps   = 0;
    end else if (dict_write_valid) begin
      if (dict_write_select != expect_select || dict_write_address != 8'(dict_writes)
          || dict_write_data != 16'(dict_writes * 3 + 1)) begin
        fail($sformatf("dictionary write %0d: select %b address %0d data %h", dict_writes, dict_write_select,
                       dict_write_address, dict_write_data));
      end
      if (dict_writes != 0 && cycle != last_write_cycle + 1) begin
        dict_gaps++;
      end
      last_write_cycle = cycle;
      dict_writes++;
    end
  end

  // FETCH PORT MODEL
  // The fetch port's ready follows the enable two cycles late.
  logic enabled_late;

  always @(posedge clk) begin
    enabled_late <= enabled;
    fetch_open   <= enabled_late;
  end

  // A DISABLE status word must be loaded in a cycle where the port is closed.
  int   disable_answered_open;
  logic out_valid_before;
  logic open_before;

  always @(posedge clk) begin
    if (reset) begin
      disable_answered_open = 0;
      out_valid_before      = 1'b0;
      open_before           = 1'b0;
    end else begin
      if (cfg_out_valid && !out_valid_before && cfg_out_data[31:28] == DISABLE && open_before) begin
        disable_answered_open++;
      end
      out_valid_before = cfg_out_valid && !cfg_out_ready;
      open_before      = fetch_open;
    end
  end

  int flushes;

  always @(posedge clk) begin
    if (reset) begin
      flushes = 0;
    end else if (flush) begin
      flushes++;
    end
  end

  // MEMORY TEST MODEL
  int bist_left;

  always @(posedge clk) begin
    if (reset) begin
      bist_running  <= 1'b0;
      bist_finished <= 1'b0;
      bist_left     = 0;
    end else if (bist_start) begin
      bist_running <= 1'b1;
      bist_left    = 40;
    end else if (bist_left > 0) begin
      bist_left--;
      if (bist_left == 0) begin
        bist_running  <= 1'b0;
        bist_finished <= 1'b1;
        bist_failures <= 22'h04_0081;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // PACKETS
  // ---------------------------------------------------------------------------
  // Expect a status word: command, result, then the state bits [25:19] as
  // given, where a negative value leaves them unchecked.
  task automatic packet(input logic [3:0] code, input logic [1:0] result, input int state = -1,
                        input int data_words = 0, input logic [27:0] argument = '0, input logic [31:0] data = '0,
                        input int flag = -1);
    logic [31:0] mask;
    logic [31:0] value;
    words.push_back({code, argument});
    for (int i = 0; i < data_words; i++) begin
      words.push_back(code == DICT_LOAD ? 32'(i * 3 + 1) | 32'hdead_0000 : data);
    end
    mask  = 32'hfc00_0000;
    value = {code, result, 26'd0};
    if (state >= 0) begin
      mask  |= 32'h03f8_0000;
      value |= 32'(state) << 19;
    end
    if (flag >= 0) begin
      mask  |= 32'h0004_0000;
      value |= 32'(flag) << 18;
    end
    expected_value.push_back(value);
    expected_mask.push_back(mask);
  endtask

  task automatic settle(input int limit = 2000);
    int waited;
    waited = 0;
    while ((words.size() != 0 || expected_value.size() != 0 || cfg_in_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited == limit) begin
      fail($sformatf("%0d words and %0d status words left", words.size(), expected_value.size()));
    end
    repeat (3) @(posedge clk);
  endtask

  // One errored beat, sampled at the next edge.
  task automatic error_beat();
    @(negedge clk);
    fill_error_beat = 1'b1;
    @(negedge clk);
    fill_error_beat = 1'b0;
  endtask

  // A FLUSH whose command word is taken with a beat sampled at the edge
  // that loads its status word, or an edge either side of it. Only the beat
  // at that edge survives the FLUSH.
  task automatic flush_against_beat(input int offset);
    int accept_cycle;
    int beat_cycle;
    words.push_back({FLUSH, 28'd0});
    expected_value.push_back({FLUSH, 2'd0, 26'd0});
    expected_mask.push_back(32'hfc00_0000);
    while (!(cfg_in_valid && cfg_in_ready && cfg_in_data[31:28] == FLUSH)) begin
      @(negedge clk);
    end
    accept_cycle = cycle;
    // The word is taken at the next edge and its status word loaded at the one after.
    repeat (1 + offset) @(negedge clk);
    fill_error_beat = 1'b1;
    beat_cycle = cycle;
    @(negedge clk);
    fill_error_beat = 1'b0;
    settle();
    if (flush_load_cycle != beat_cycle - offset) begin
      fail($sformatf("FLUSH taken at cycle %0d loaded its status word at %0d, expected %0d", accept_cycle,
                     flush_load_cycle, beat_cycle - offset));
    end
    if (flush_status[18] !== (offset == 0)) begin
      fail($sformatf("FLUSH with a beat %0d edges after its word: bit 18 is %b", offset, flush_status[18]));
    end
    packet(STATUS, 2'd0, -1, 0, '0, '0, offset >= 0);
    settle();
  endtask

  // State bits [25:19]: enabled, idle, running, finished, passed, loaded high, loaded low.
  function automatic int state_bits(input logic enabled_bit, input logic idle_bit, input logic running_bit,
                                    input logic finished_bit, input logic passed_bit, input logic high_bit,
                                    input logic low_bit);
    return int'({enabled_bit, idle_bit, running_bit, finished_bit, passed_bit, high_bit, low_bit});
  endfunction

  initial begin
    repeat (4) @(posedge clk);
    if (cfg_in_ready || cfg_out_valid) begin
      fail("ready or valid high during reset");
    end
    // The unit registers its reset input once, so it leaves reset on the
    // second edge after the input falls and is ready in the cycle after it.
    @(negedge clk);
    reset = 1'b0;
    repeat (2) begin
      @(posedge clk);
      if (cfg_in_ready) begin
        fail("cfg_in_ready high before the unit left reset");
      end
    end
    @(posedge clk);
    if (!cfg_in_ready) begin
      fail("cfg_in_ready low in the first cycle after reset");
    end

    // AFTER RESET
    packet(STATUS, 2'd0, state_bits(0, 1, 0, 0, 0, 0, 0));
    packet(ENABLE, 2'd1, state_bits(0, 1, 0, 0, 0, 0, 0));
    settle();

    // DICTIONARY LOADS AT ONE WORD A CYCLE
    expect_select = 1'b0;
    packet(DICT_LOAD, 2'd0, state_bits(0, 1, 0, 0, 0, 1, 0), 256, 28'd0);
    settle();
    if (dict_writes != 256 || dict_gaps != 0) begin
      fail($sformatf("high load: %0d writes with %0d gaps", dict_writes, dict_gaps));
    end
    dict_writes   = 0;
    expect_select = 1'b1;
    packet(DICT_LOAD, 2'd0, state_bits(0, 1, 0, 0, 0, 1, 1), 256, 28'd1);
    packet(TABLE_BASE, 2'd0, -1, 1, '0, 32'h1234_5678);
    settle();
    if (dict_writes != 256 || table_base != 28'h123_4567) begin
      fail($sformatf("low load: %0d writes, table base %h", dict_writes, table_base));
    end

    // ENABLE, THEN EVERY REFUSAL WHILE ENABLED
    packet(ENABLE, 2'd0, state_bits(1, 0, 0, 0, 0, 1, 1));
    settle();
    if (!enabled || flushes != 1) begin
      fail($sformatf("enable: enabled %b, %0d flushes", enabled, flushes));
    end
    dict_writes = 0;
    packet(FLUSH, 2'd1, state_bits(1, 0, 0, 0, 0, 1, 1));
    packet(TABLE_BASE, 2'd1, -1, 1, '0, 32'h0000_0100);
    packet(DICT_LOAD, 2'd1, state_bits(1, 0, 0, 0, 0, 1, 1), 256, 28'd0);
    packet(BIST_START, 2'd1, state_bits(1, 0, 0, 0, 0, 1, 1));
    packet(ENABLE, 2'd1, state_bits(1, 0, 0, 0, 0, 1, 1));
    packet(4'h0, 2'd2);
    packet(4'hf, 2'd2);
    settle();
    if (dict_writes != 0 || table_base != 28'h123_4567 || flushes != 1) begin
      fail($sformatf("refused packets acted: %0d writes, table base %h, %0d flushes", dict_writes, table_base,
                     flushes));
    end

    // DISABLE WHILE TRAFFIC DRAINS
    traffic_quiet = 1'b0;
    packet(DISABLE, 2'd0, state_bits(0, 0, 0, 0, 0, 1, 1));
    packet(FLUSH, 2'd1, state_bits(0, 0, 0, 0, 0, 1, 1));
    settle();
    traffic_quiet = 1'b1;
    if (disable_answered_open != 0) begin
      fail("DISABLE answered while the fetch port was still open");
    end
    packet(STATUS, 2'd0, state_bits(0, 1, 0, 0, 0, 1, 1));
    packet(FLUSH, 2'd0, state_bits(0, 1, 0, 0, 0, 1, 1));
    settle();
    if (flushes != 2) begin
      fail($sformatf("%0d flushes after the idle FLUSH, expected 2", flushes));
    end

    // FILL ERROR FLAG: SET, THEN KEPT BY EVERY PACKET BUT A FLUSH CARRIED OUT
    packet(STATUS, 2'd0, state_bits(0, 1, 0, 0, 0, 1, 1), 0, '0, '0, 0);
    settle();
    error_beat();
    repeat (2) error_beat();
    packet(STATUS, 2'd0, state_bits(0, 1, 0, 0, 0, 1, 1), 0, '0, '0, 1);
    packet(TABLE_BASE, 2'd0, -1, 1, '0, 32'h1234_5678, 1);
    packet(4'h9, 2'd2, -1, 0, '0, '0, 1);
    packet(BIST_RESULT, 2'd0, -1, 0, '0, '0, 0);
    packet(ENABLE, 2'd0, state_bits(1, 0, 0, 0, 0, 1, 1), 0, '0, '0, 1);
    packet(FLUSH, 2'd1, state_bits(1, 0, 0, 0, 0, 1, 1), 0, '0, '0, 1);
    packet(STATUS, 2'd0, state_bits(1, 0, 0, 0, 0, 1, 1), 0, '0, '0, 1);
    packet(DISABLE, 2'd0, state_bits(0, 1, 0, 0, 0, 1, 1), 0, '0, '0, 1);
    settle();
    if (flushes != 3) begin
      fail($sformatf("%0d flushes after the second ENABLE, expected 3", flushes));
    end
    dict_writes   = 0;
    expect_select = 1'b0;
    packet(DICT_LOAD, 2'd0, state_bits(0, 1, 0, 0, 0, 1, 1), 256, 28'd0, '0, 1);
    packet(STATUS, 2'd0, state_bits(0, 1, 0, 0, 0, 1, 1), 0, '0, '0, 1);
    settle();

    // MEMORY TEST
    packet(BIST_START, 2'd0, state_bits(0, 0, 1, 0, 0, 0, 0));
    packet(STATUS, 2'd0, state_bits(0, 0, 1, 0, 0, 0, 0));
    packet(ENABLE, 2'd1, state_bits(0, 0, 1, 0, 0, 0, 0));
    packet(DICT_LOAD, 2'd1, -1, 256, 28'd0);
    settle();
    repeat (60) @(posedge clk);
    packet(BIST_RESULT, 2'd0, state_bits(0, 1, 0, 1, 0, 0, 0));
    packet(STATUS, 2'd0, state_bits(0, 1, 0, 1, 0, 0, 0));
    packet(ENABLE, 2'd1, state_bits(0, 1, 0, 1, 0, 0, 0));
    settle();

    // FILL ERROR FLAG: CLEARED BY A FLUSH CARRIED OUT
    packet(STATUS, 2'd0, -1, 0, '0, '0, 1);
    packet(FLUSH, 2'd0, state_bits(0, 1, 0, 1, 0, 0, 0), 0, '0, '0, 0);
    packet(STATUS, 2'd0, -1, 0, '0, '0, 0);
    packet(BIST_RESULT, 2'd0, -1, 0, '0, '0, 1);
    settle();
    if (flushes != 4) begin
      fail($sformatf("%0d flushes after the FLUSH that clears the flag, expected 4", flushes));
    end

    // FILL ERROR FLAG: A BEAT AGAINST A FLUSH
    for (int offset = -1; offset <= 1; offset++) begin
      error_beat();
      flush_against_beat(offset);
    end
    packet(FLUSH, 2'd0, -1, 0, '0, '0, 0);
    settle();

    // BACK-PRESSURE ON THE STATUS WORDS
    ready_percent = 20;
    for (int i = 0; i < 20; i++) begin
      packet(STATUS, 2'd0, state_bits(0, 1, 0, 1, 0, 0, 0));
      packet(BIST_RESULT, 2'd0);
    end
    settle();
    if (last_status[21:0] != 22'h04_0081) begin
      fail($sformatf("BIST_RESULT reported %h", last_status[21:0]));
    end

    // FILL ERROR FLAG: CLEARED BY RESET
    error_beat();
    packet(STATUS, 2'd0, -1, 0, '0, '0, 1);
    settle();
    @(negedge clk);
    reset = 1'b1;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    repeat (3) @(posedge clk);
    if (!cfg_in_ready) begin
      fail("cfg_in_ready low in the first cycle after the second reset");
    end
    packet(STATUS, 2'd0, state_bits(0, 1, 0, 0, 0, 0, 0), 0, '0, '0, 0);
    settle();

    $display("config_unit_tb: %0d status words", words_loaded);
    if (errors == 0) begin
      $display("config_unit_tb: PASS");
    end else begin
      $display("config_unit_tb: %0d errors: FAIL", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    fail("watchdog");
    $display("config_unit_tb: watchdog: FAIL");
    $finish;
  end

endmodule
