// Self-checking top-level testbench of the code decompression unit.
`timescale 1ns/1ps
module cdu_tb;
  import cdu_tb_pkg::*;

  // CLOCK AND RESET
  real         period_ns;
  logic        clk;
  logic        rst_n = 1'b0;
  int unsigned cycle = 0;
  logic [2:0]  reset_history = 3'b111;              // rst_n at the last three edges, newest in bit 0
  logic        live;
  int          quiet_edges = 0;
  logic        quiet;
  int unsigned release_cycle = 0;

  // DUT PORTS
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

  // BENCH LINKS
  logic        beat_taken;
  logic [31:0] beat_address;
  int          flash_outstanding;
  int          core_in_flight;
  int unsigned core_oldest_accept;
  logic        port_may_be_open;

  // CASE DATA
  string       test_name;
  string       case_folder;
  logic [31:0] params [0:15];
  logic [15:0] dict_high [256];
  logic [15:0] dict_low [256];
  logic [31:0] table_base;
  int unsigned line_count;
  bit          tests_finished = 1'b0;

  cdu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_error (fetch_rsp_error),
    .fetch_rsp_data  (fetch_rsp_data),
    .fill_arvalid    (fill_arvalid),
    .fill_arready    (fill_arready),
    .fill_araddr     (fill_araddr),
    .fill_arlen      (fill_arlen),
    .fill_rvalid     (fill_rvalid),
    .fill_rready     (fill_rready),
    .fill_rdata      (fill_rdata),
    .fill_rresp      (fill_rresp),
    .fill_rlast      (fill_rlast),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_in_data     (cfg_in_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_ready   (cfg_out_ready),
    .cfg_out_data    (cfg_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  flash_model flash (
    .clk          (clk),
    .rst_n        (rst_n),
    .live         (live),
    .cycle        (cycle),
    .fill_arvalid (fill_arvalid),
    .fill_arready (fill_arready),
    .fill_araddr  (fill_araddr),
    .fill_arlen   (fill_arlen),
    .fill_rvalid  (fill_rvalid),
    .fill_rready  (fill_rready),
    .fill_rdata   (fill_rdata),
    .fill_rresp   (fill_rresp),
    .fill_rlast   (fill_rlast),
    .beat_taken   (beat_taken),
    .beat_address (beat_address),
    .outstanding  (flash_outstanding)
  );

  core_model core (
    .clk               (clk),
    .rst_n             (rst_n),
    .live              (live),
    .cycle             (cycle),
    .fetch_req_valid   (fetch_req_valid),
    .fetch_req_ready   (fetch_req_ready),
    .fetch_req_addr    (fetch_req_addr),
    .fetch_rsp_valid   (fetch_rsp_valid),
    .fetch_rsp_error   (fetch_rsp_error),
    .fetch_rsp_data    (fetch_rsp_data),
    .beat_taken        (beat_taken),
    .beat_address      (beat_address),
    .flash_outstanding (flash_outstanding),
    .port_may_be_open  (port_may_be_open),
    .in_flight         (core_in_flight),
    .oldest_accept_cycle (core_oldest_accept)
  );

  cfg_driver cfg (
    .clk              (clk),
    .rst_n            (rst_n),
    .live             (live),
    .cycle            (cycle),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_ready     (cfg_in_ready),
    .cfg_in_data      (cfg_in_data),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_ready    (cfg_out_ready),
    .cfg_out_data     (cfg_out_data),
    .quiet            (quiet),
    .error_beat       (beat_taken && fill_rresp[1]),
    .core_in_flight   (core_in_flight),
    .core_oldest_accept (core_oldest_accept),
    .port_may_be_open (port_may_be_open)
  );

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.25;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle         <= cycle + 1;
    reset_history <= {reset_history[1:0], rst_n};
  end

  // Control state leaves reset on the second edge after rst_n is sampled
  // high, so outputs are judged from the third edge on.
  assign live  = rst_n && reset_history == 3'b111;
  assign quiet = quiet_edges >= 32;

  always @(posedge clk) begin
    if (!live)
      quiet_edges <= 32;
    else if (core_in_flight != 0 || flash_outstanding != 0)
      quiet_edges <= 0;
    else if (quiet_edges < 32)
      quiet_edges <= quiet_edges + 1;
  end

  // OUTPUTS DURING RESET
  // Control state is reset on the second edge after rst_n is sampled low, so
  // an output seen at an edge is a reset value when rst_n was low three edges
  // before.
  always @(posedge clk) begin
    if (!reset_history[2]) begin
      if (fetch_req_ready || fetch_rsp_valid || fill_arvalid || fill_rready || cfg_in_ready || cfg_out_valid)
        fail($sformatf("ready or valid output high in reset: fetch_req_ready %0b fetch_rsp_valid %0b fill_arvalid %0b fill_rready %0b cfg_in_ready %0b cfg_out_valid %0b",
                       fetch_req_ready, fetch_rsp_valid, fill_arvalid, fill_rready, cfg_in_ready, cfg_out_valid));
    end else if (live) begin
      if ($isunknown({fetch_req_ready, fetch_rsp_valid, fill_arvalid, fill_rready, cfg_in_ready, cfg_out_valid}))
        fail("ready or valid output unknown after reset");
    end
  end

  // WATCHDOG
  int unsigned cycle_limit;

  initial begin
    if (!$value$plusargs("max_cycles=%d", cycle_limit))
      cycle_limit = 200000;
  end

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      $finish;
    end
  end

  // VERDICT
  final begin
    if (!tests_finished && failures == 0)
      $display("BENCH FAIL: run ended before its tests finished");
    else if (failures != 0)
      $display("BENCH FAIL: %0d failed checks", failures);
    else
      $display("BENCH PASS");
  end

  // CASE FILES
  task automatic load_case();
    int unsigned size_bytes;
    for (int i = 0; i < 16; i++)
      params[i] = '0;
    $readmemh({case_folder, "/params.hex"}, params);
    $readmemh({case_folder, "/dict_high.hex"}, dict_high);
    $readmemh({case_folder, "/dict_low.hex"}, dict_low);
    table_base = params[0];
    line_count = params[1];
    size_bytes = params[5];
    flash.load(case_folder, size_bytes, table_base, line_count / 16);
    core.load(case_folder, line_count, table_base, size_bytes);
    $display("case %s: %0d lines, table at %08h, %0d bytes of flash", case_folder, line_count, table_base, size_bytes);
  endtask

  // WORKLOAD WINDOW
  typedef enum int {WINDOW_OFF, WINDOW_ARMED, WINDOW_ACTIVE, WINDOW_DONE} window_t;
  localparam int WINDOW_MIN_CYCLES = 500;

  window_t     window_state = WINDOW_OFF;
  bit          window_request = 1'b0;
  logic [31:0] window_first_beat = '0;
  logic [31:0] window_last_beat = '0;
  int unsigned window_start_cycle = 0;
  int unsigned window_end_cycle = 0;
  int unsigned window_beats = 0;
  logic [31:0] window_next_beat = '0;

  // Decode must keep up with the fill port, so inside the window a beat is
  // taken in every cycle. The window's lines go out back to back, so every
  // beat is read once and in address order, groups joined included.
  always @(posedge clk) begin
    case (window_state)
      WINDOW_OFF:
        if (window_request)
          window_state <= WINDOW_ARMED;
      WINDOW_ARMED:
        if (beat_taken && beat_address == window_first_beat) begin
          window_state       <= WINDOW_ACTIVE;
          window_start_cycle <= cycle;
          window_beats       <= 1;
          window_next_beat   <= beat_address + BEAT_BYTES;
        end
      WINDOW_ACTIVE: begin
        assert (beat_taken)
          else $error("workload window: no fill beat taken at cycle %0d", cycle);
        if (beat_taken) begin
          window_beats     <= window_beats + 1;
          window_next_beat <= beat_address + BEAT_BYTES;
          if (beat_address != window_next_beat)
            fail($sformatf("workload window: beat %08h taken where %08h was next", beat_address, window_next_beat));
        end
        if (beat_taken && beat_address == window_last_beat) begin
          window_state     <= WINDOW_DONE;
          window_end_cycle <= cycle;
        end
      end
      default: ;
    endcase
  end

  // HIT LOOP WINDOW
  // Opens at the first accept of the loop, with nothing in flight before it,
  // and closes at the response of its last request.
  window_t     loop_state = WINDOW_OFF;
  bit          loop_request = 1'b0;
  int unsigned loop_requests = 0;
  int unsigned loop_accepts = 0;
  int unsigned loop_responses = 0;
  int unsigned loop_ready_low = 0;
  int unsigned loop_start_cycle = 0;
  int unsigned loop_end_cycle = 0;
  real         loop_start_ns = 0.0;
  real         loop_end_ns = 0.0;

  always @(posedge clk) begin
    case (loop_state)
      WINDOW_OFF:
        if (loop_request && fetch_req_valid && fetch_req_ready) begin
          loop_state       <= WINDOW_ACTIVE;
          loop_start_cycle <= cycle;
          loop_start_ns    <= $realtime;
          loop_accepts     <= 1;
        end
      WINDOW_ACTIVE: begin
        if (beat_taken)
          fail($sformatf("hit loop window: fill beat %08h read at cycle %0d", beat_address, cycle));
        if (fetch_rsp_valid && fetch_rsp_error)
          fail($sformatf("hit loop window: response at cycle %0d carries the error", cycle));
        if (loop_accepts < loop_requests) begin
          if (!fetch_req_valid)
            fail($sformatf("hit loop window: no request offered at cycle %0d", cycle));
          if (!fetch_req_ready)
            loop_ready_low <= loop_ready_low + 1;
        end
        if (fetch_req_valid && fetch_req_ready)
          loop_accepts <= loop_accepts + 1;
        if (fetch_rsp_valid) begin
          loop_responses <= loop_responses + 1;
          if (loop_responses + 1 == loop_requests) begin
            loop_state     <= WINDOW_DONE;
            loop_end_cycle <= cycle;
            loop_end_ns    <= $realtime;
          end
        end
      end
      default: ;
    endcase
  end

  // QUIET WINDOW
  // The data outputs, fill_rready and scan_out are free while nothing is asked
  // of the unit, so only transfers and rising valid outputs are judged. Each
  // edge after the opening one is judged, the rise against the edge before.
  window_t     quiet_state = WINDOW_OFF;
  bit          quiet_request = 1'b0;
  int unsigned quiet_length = 0;
  int unsigned quiet_start_cycle = 0;
  int unsigned quiet_end_cycle = 0;
  real         quiet_start_ns = 0.0;
  real         quiet_end_ns = 0.0;
  logic [2:0]  quiet_valids = '0;                   // fetch_rsp_valid, fill_arvalid, cfg_out_valid

  always @(posedge clk) begin
    case (quiet_state)
      WINDOW_OFF:
        if (quiet_request) begin
          quiet_state       <= WINDOW_ACTIVE;
          quiet_start_cycle <= cycle;
          quiet_start_ns    <= $realtime;
          quiet_valids      <= {fetch_rsp_valid, fill_arvalid, cfg_out_valid};
        end
      WINDOW_ACTIVE: begin
        if (fetch_req_valid && fetch_req_ready)
          fail($sformatf("quiet window: fetch request taken at cycle %0d", cycle));
        if (fetch_rsp_valid)
          fail($sformatf("quiet window: fetch response at cycle %0d", cycle));
        if (fill_arvalid && fill_arready)
          fail($sformatf("quiet window: read address %08h taken at cycle %0d", fill_araddr, cycle));
        if (fill_rvalid && fill_rready)
          fail($sformatf("quiet window: fill beat taken at cycle %0d", cycle));
        if (cfg_in_valid && cfg_in_ready)
          fail($sformatf("quiet window: configuration word taken at cycle %0d", cycle));
        if (cfg_out_valid && cfg_out_ready)
          fail($sformatf("quiet window: status word taken at cycle %0d", cycle));
        if ({fetch_rsp_valid, fill_arvalid, cfg_out_valid} & ~quiet_valids)
          fail($sformatf("quiet window: valid output rose at cycle %0d: fetch_rsp_valid %0b fill_arvalid %0b cfg_out_valid %0b",
                         cycle, fetch_rsp_valid, fill_arvalid, cfg_out_valid));
        quiet_valids <= {fetch_rsp_valid, fill_arvalid, cfg_out_valid};
        if (cycle - quiet_start_cycle == quiet_length) begin
          quiet_state     <= WINDOW_DONE;
          quiet_end_cycle <= cycle;
          quiet_end_ns    <= $realtime;
        end
      end
      default: ;
    endcase
  end

  // TEST PROGRAM
  // Tests run as class methods, which the simulator compiles once each
  // instead of copying a task body into every call site.
  class test_program;

    // PRIMITIVES
    function logic [16:0] line_of(input int group, input int line);
      return 17'(16 * group + line);
    endfunction

    function void fetch(input logic [16:0] line, input expect_t expect_kind = EXPECT_ANY);
      core.fetch(line, expect_kind);
    endfunction

    function void fetch_checked(input logic [16:0] line, input check_t check, input logic [16:0] data_line = '0);
      core.fetch_checked(line, check, data_line);
    endfunction

    task wait_done(input int unsigned limit = 20000);
      core.wait_done(limit);
    endtask

    task single(input logic [16:0] line, input expect_t expect_kind = EXPECT_ANY);
      core.single(line, expect_kind);
    endtask

    function logic [31:0] line_start(input logic [16:0] line);
      return core.line_start(line);
    endfunction

    function int line_length(input logic [16:0] line);
      return core.line_length(line);
    endfunction

    function logic [31:0] first_beat(input logic [16:0] line);
      return core.first_beat(line);
    endfunction

    function logic [31:0] last_beat(input logic [16:0] line);
      return core.last_beat(line);
    endfunction

    function logic [31:0] entry_address(input logic [16:0] line);
      return core.entry_address(line);
    endfunction

    function logic [127:0] entry_of(input logic [16:0] line);
      return core.entry_of(line);
    endfunction

    function int send(input logic [3:0] code, input logic [27:0] argument = '0, input int expected = RESULT_EITHER);
      return cfg.send(code, argument, expected);
    endfunction

    function int send_words(input logic [3:0] code, input logic [27:0] argument, input logic [31:0] data[$],
                            input int expected = RESULT_EITHER);
      return cfg.send_words(code, argument, data, expected);
    endfunction

    function int send_dictionary(input bit select, input logic [15:0] entries[256], input bit command_like = 1'b0,
                                 input int expected = RESULT_EITHER);
      return cfg.send_dictionary(select, entries, command_like, expected);
    endfunction

    task wait_status(input int id, output logic [31:0] status);
      cfg.wait_status(id, status);
    endtask

    task wait_all();
      cfg.wait_all();
    endtask

    task command(input logic [3:0] code, input logic [27:0] argument, input int expected, output logic [31:0] status);
      int id = send(code, argument, expected);
      wait_status(id, status);
    endtask

    // RESET
    task apply_reset(input int cycles);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (cycles) @(negedge clk);
      rst_n = 1'b1;
      release_cycle = cycle;
    endtask

    // The first packet after reset must be taken in the first cycle after the
    // unit leaves reset, three edges after rst_n is sampled high.
    logic [31:0] after_reset_status;

    task check_after_reset();
      logic [31:0] status;
      int          id;
      id = send(CMD_STATUS, '0, RESULT_DONE);
      wait_status(id, status);
      after_reset_status = status;
      if (cfg.command_cycles[id] != release_cycle + 3)
        fail($sformatf("first packet after reset taken at cycle %0d, expected %0d",
                       cfg.command_cycles[id], release_cycle + 3));
      if (status[BIT_IDLE] !== 1'b1 || status[BIT_ENABLED] !== 1'b0)
        fail($sformatf("status after reset is %08h, expected disabled and idle", status));
      command(CMD_BIST_RESULT, '0, RESULT_DONE, status);
    endtask

    // CONFIGURATION
    task load_dictionaries(input bit command_like = 1'b0);
      logic [31:0] status;
      int          id;
      id = send_dictionary(1'b0, dict_high, command_like, RESULT_DONE);
      wait_status(id, status);
      id = send_dictionary(1'b1, dict_low, command_like, RESULT_DONE);
      wait_status(id, status);
    endtask

    task set_table_base(input logic [31:0] base, input int expected = RESULT_DONE);
      logic [31:0] status;
      logic [31:0] data[$];
      int          id;
      data.push_back(base);
      id = send_words(CMD_TABLE_BASE, '0, data, expected);
      wait_status(id, status);
    endtask

    task enable(input int expected = RESULT_DONE);
      logic [31:0] status;
      command(CMD_ENABLE, '0, expected, status);
    endtask

    task configure(input bit open_port = 1'b1, input bit command_like = 1'b0);
      set_table_base(table_base);
      load_dictionaries(command_like);
      if (open_port)
        enable();
    endtask

    task wait_idle(input int unsigned limit = 20000);
      logic [31:0] status;
      int unsigned start = cycle;
      forever begin
        command(CMD_STATUS, '0, RESULT_DONE, status);
        if (status[BIT_IDLE])
          break;
        if (cycle - start > limit) begin
          fail($sformatf("unit not idle %0d cycles after DISABLE", limit));
          $finish;
        end
        repeat (8) @(negedge clk);
      end
    endtask

    task quiesce();
      logic [31:0] status;
      wait_done();
      command(CMD_DISABLE, '0, RESULT_DONE, status);
      wait_idle();
    endtask

    task wait_bist_done();
      logic [31:0] status;
      int unsigned start = cycle;
      forever begin
        repeat (64) @(negedge clk);
        command(CMD_STATUS, '0, RESULT_DONE, status);
        if (!status[BIT_BIST_RUNNING])
          break;
        if (cycle - start > 2 * BIST_MAX_CYCLES) begin
          fail("memory test never finished");
          $finish;
        end
      end
      $display("memory test finished between cycles %0d and %0d after its start",
               cfg.bist_finish_cycle - cfg.bist_start_cycle - 64, cfg.bist_finish_cycle - cfg.bist_start_cycle);
    endtask

    // Beat errors are armed while the unit is disabled, and the next ENABLE
    // flushes the tags, so no line that uses an armed beat is in the buffer.
    task arm_beat(input logic [31:0] address, input logic [1:0] response);
      flash.arm_error(address, response);
      core.arm(address);
    endtask

    task clear_arms();
      flash.clear_faults();
      core.disarm();
    endtask

    task expect_reads(input logic [31:0] address, input int unsigned count, input string what);
      if (flash.reads_of(address) != count)
        fail($sformatf("%s: beat %08h read %0d times, expected %0d", what, address, flash.reads_of(address), count));
    endtask

    // BASIC: ENABLE, HITS, MISSES AND LATENCY
    task test_basic();
      logic [31:0] status;
      logic [16:0] line;

      apply_reset(5);
      check_after_reset();
      configure();

      // One request at a time
      for (int group = 30; group < 38; group++) begin
        single(line_of(group, 2), EXPECT_MISS);
        single(line_of(group, 2), EXPECT_HIT);
        single(line_of(group, 5), EXPECT_MISS);
        single(line_of(group, 5), EXPECT_HIT);
        single(line_of(group, 14), EXPECT_MISS);
        single(line_of(group, 15), EXPECT_MISS);
        single(line_of(group, 15), EXPECT_HIT);
        single(line_of(group, 2), EXPECT_HIT);
      end
      if (params[13] != 32'hFFFF_FFFF) begin
        single(17'(params[13]), EXPECT_MISS);
        single(17'(params[13]), EXPECT_HIT);
      end

      // Back to back, with hits among the misses
      for (int i = 0; i < 48; i++)
        fetch(line_of(40, i));
      for (int i = 0; i < 48; i += 3)
        fetch(line_of(40, i));
      wait_done();

      // A request for a line whose fill is in flight shares that fill
      flash.clear_log();
      line = line_of(45, 6);
      fetch(line);
      fetch(line);
      fetch(line);
      wait_done();
      for (logic [31:0] beat = first_beat(line); beat <= last_beat(line); beat += BEAT_BYTES)
        expect_reads(beat, 1, "line requested three times while its fill was in flight");
      expect_reads(entry_address(line), 1, "entry of a line requested three times");

      // Thirty-two in flight with the flash held
      flash.hold_data = 1'b1;
      for (int i = 0; i < 40; i++)
        fetch(line_of(50, 3 * i));
      repeat (200) @(negedge clk);
      if (core.in_flight != MAX_IN_FLIGHT)
        fail($sformatf("%0d requests in flight with the flash held, expected %0d", core.in_flight, MAX_IN_FLIGHT));
      command(CMD_STATUS, '0, RESULT_DONE, status);
      flash.hold_data = 1'b0;
      wait_done();

      // Replacement after the flush of ENABLE, one request at a time. The
      // pool holds every other line of groups 60 to 71, so no two of its
      // lines share a beat.
      quiesce();
      enable();
      replacement_clear();
      for (int i = 0; i < 64; i++)
        replacement_single(line_of(60, 2 * i));
      for (int i = 0; i < 300; i++)
        replacement_single(line_of(60, 2 * $urandom_range(95)));

      // Replacement with requests in flight. The first request of a round
      // misses and the flash is held, so the whole round stays in flight and
      // its entries may not be victims. Requests are spaced a few cycles
      // apart, so that each lookup sees the tree and the entries in flight
      // of the one before.
      for (int round = 0; round < 30; round++) begin
        flash.hold_data = 1'b1;
        do
          line = line_of(60, 2 * $urandom_range(95));
        while (replacement_holds(line));
        for (int i = 0; i < 8 + round % 12; i++) begin
          fetch(line, replacement_access(line) ? EXPECT_HIT : EXPECT_MISS);
          entry_held[last_entry] = 1'b1;
          repeat (4) @(negedge clk);
          do
            line = line_of(60, 2 * $urandom_range(95));
          while (replacement_holds(line) && entry_held[replacement_entry(line)]);
        end
        flash.hold_data = 1'b0;
        wait_done();
        foreach (entry_held[i])
          entry_held[i] = 1'b0;
      end

      replacement_back_to_back();

      // Close the port
      quiesce();
      command(CMD_BIST_RESULT, '0, RESULT_DONE, status);
    endtask

    // TREE PSEUDO-LRU MODEL
    // After a flush the tree bits are unknown, but any tree state is a
    // relabeling of the all-zero one, so the hits and misses that the model
    // predicts for an empty buffer hold whatever the bits are. Node n points
    // to child 2n + 1 when set.
    bit          tree_node  [1:63];
    bit          entry_used [64];
    bit          entry_held [64];                  // a request in flight refers to it
    logic [16:0] entry_line [64];
    int          last_entry;

    function void replacement_clear();
      foreach (tree_node[n])
        tree_node[n] = 1'b0;
      foreach (entry_used[i]) begin
        entry_used[i] = 1'b0;
        entry_held[i] = 1'b0;
      end
    endfunction

    function int replacement_entry(input logic [16:0] line);
      foreach (entry_used[i])
        if (entry_used[i] && entry_line[i] == line)
          return i;
      return -1;
    endfunction

    function bit replacement_holds(input logic [16:0] line);
      return replacement_entry(line) >= 0;
    endfunction

    function bit open_below(input int node);
      if (node >= 64)
        return !entry_held[node - 64];
      return open_below(2 * node) || open_below(2 * node + 1);
    endfunction

    function bit replacement_access(input logic [16:0] line);
      int entry = replacement_entry(line);
      int node;
      replacement_access = entry >= 0;
      if (entry < 0) begin
        node = 1;
        while (node < 64)
          node = 2 * node + int'(open_below(2 * node + 1) && (tree_node[node] || !open_below(2 * node)));
        entry = node - 64;
        entry_used[entry] = 1'b1;
        entry_line[entry] = line;
      end
      for (node = entry + 64; node > 1; node /= 2)
        tree_node[node / 2] = node % 2 == 0;
      last_entry = entry;
    endfunction

    task replacement_single(input logic [16:0] line);
      single(line, replacement_access(line) ? EXPECT_HIT : EXPECT_MISS);
    endtask

    // A line goes into the given entry, as a miss that took it would.
    function void replacement_place(input logic [16:0] line, input int entry);
      entry_used[entry] = 1'b1;
      entry_line[entry] = line;
      for (int node = entry + 64; node > 1; node /= 2)
        tree_node[node / 2] = node % 2 == 0;
    endfunction

    // Hit on an entry below the other child of the node above node, which
    // turns that node towards node.
    task replacement_turn(input int node);
      int sibling = node ^ 1;
      while (sibling < 64)
        sibling = 2 * sibling;
      replacement_single(entry_line[sibling - 64]);
    endtask

    // A HIT FOLLOWED AT ONCE BY A MISS
    // Hits set the tree so that entry x ^ 1 is the pseudo-LRU entry, x the
    // next, and x ^ 32 the first of the other half. Then x is hit and a new
    // line misses in the next cycle. The request for x is in flight, so x
    // must survive. The documents leave open whether the miss sees the tree
    // update of the hit, so its victim may be x ^ 1 (not seen) or x ^ 32
    // (seen). A request for the line in x ^ 1 tells them apart, and the model
    // goes on with the one that it shows. Every x is tried, so every entry
    // takes each part whatever the tree held after the last flush.
    task replacement_back_to_back();
      logic [16:0] hit_line;
      logic [16:0] new_line;
      logic [16:0] first_line;
      logic [16:0] other_line;
      int          first;
      int          other;
      bit          first_evicted;
      int          seen_first = 0;

      for (int x = 0; x < 64; x++) begin
        first = x ^ 1;
        other = x ^ 32;

        // Tree towards x ^ 1 in the half of x, towards x ^ 32 in the other half
        replacement_single(entry_line[x]);
        for (int level = 2; level < 6; level++)
          replacement_turn((x + 64) >> (level - 1));
        replacement_single(entry_line[other ^ 1]);
        for (int level = 2; level < 6; level++)
          replacement_turn((other + 64) >> (level - 1));

        hit_line   = entry_line[x];
        first_line = entry_line[first];
        other_line = entry_line[other];
        do
          new_line = line_of(60, 2 * $urandom_range(95));
        while (replacement_holds(new_line));

        fetch(hit_line, EXPECT_HIT);
        fetch(new_line, EXPECT_MISS);
        wait_done();
        void'(replacement_access(hit_line));

        flash.clear_log();
        single(first_line);
        first_evicted = flash.reads_of(first_beat(first_line)) != 0;
        replacement_place(new_line, first_evicted ? first : other);
        void'(replacement_access(first_line));
        seen_first += int'(first_evicted);

        replacement_single(hit_line);
        replacement_single(other_line);
      end
      $display("basic: 64 hits followed by a miss, victim the pseudo-LRU entry before the hit in %0d", seen_first);
    endtask

    // WORKLOAD: SEQUENTIAL MISS STREAM, THEN TAKEN BRANCHES
    task test_workload();
      int unsigned run_first    = params[2];
      int unsigned window_first = params[3];
      int unsigned window_count = params[4];
      int unsigned run_count    = params[6];
      int unsigned window_last  = window_first + window_count - 1;
      int unsigned span;
      real         rate;
      real         branch_start_ns;

      apply_reset(5);
      check_after_reset();
      configure();

      // Cache the translations of the run, then push those lines out of the
      // buffer with misses in other translation sets.
      for (int group = run_first / 16; group < (run_first + run_count) / 16; group++)
        fetch(line_of(group, 8));
      wait_done();
      for (int i = 0; i < 128; i++)
        fetch(line_of(140, i));
      wait_done();

      window_first_beat = first_beat(17'(window_first));
      window_last_beat  = last_beat(17'(window_last));
      window_request    = 1'b1;
      @(negedge clk);
      for (int i = 0; i < run_count; i++)
        fetch(17'(run_first + i));
      wait_done();

      if (window_state != WINDOW_DONE)
        fail("workload window never completed");
      span = core.response_cycle[17'(window_last)] - core.response_cycle[17'(window_first - 1)];
      rate = 100.0 * window_count / span;
      $display("workload: %0d lines of %0d bytes in %0d cycles, %0d beats in %0d cycles of fill",
               window_count, params[12], span, window_beats, window_end_cycle - window_start_cycle + 1);
      $display("FIGURE lines_per_100_cycles %0.2f", rate);
      check_stream(window_first, window_last, span);
      $display("FIGURE stream_start_ns %0.1f", core.response_time[17'(window_first - 1)]);
      $display("FIGURE stream_end_ns %0.1f", core.response_time[17'(window_last)]);

      // Taken branches to lines long gone from the buffer, translations cached.
      // A stride of 397 lines over the first 36 groups of the run never
      // repeats a line and never lands on the next line.
      branch_start_ns = $realtime;
      $display("FIGURE branch_miss_start_ns %0.1f", branch_start_ns);
      for (int i = 0; i < 128; i++)
        fetch(17'(run_first + (i * 397) % 576));
      wait_done();
      $display("FIGURE branch_miss_end_ns %0.1f", $realtime);
      $display("workload: 128 taken branches in %0.1f ns", $realtime - branch_start_ns);

      hit_loop(line_of(180, 0), 32, 20);
      quiet_window(600);
    endtask

    // The responses between the two edges that the throughput figure spans
    // must be exactly the window's lines, in order, and the lines must
    // compress to no better than 60%.
    function void check_stream(input int unsigned first, input int unsigned last, input int unsigned span);
      int unsigned previous = core.response_order[17'(first - 1)];
      int unsigned bytes = line_start(17'(last)) + line_length(17'(last)) - line_start(17'(first));
      int unsigned count = last - first + 1;

      if (span < WINDOW_MIN_CYCLES)
        fail($sformatf("stream window: %0d cycles, under %0d", span, WINDOW_MIN_CYCLES));
      for (int unsigned line = first; line <= last; line++) begin
        if (!core.response_order.exists(17'(line)) || core.response_order[17'(line)] != previous + line - first + 1) begin
          fail($sformatf("stream window: line %05h is not response %0d of the run", line, previous + line - first + 1));
          break;
        end
      end
      if (100 * bytes < 60 * 32 * count)
        fail($sformatf("stream window: %0d lines in %0d bytes, under 60%% of their expanded size", count, bytes));
      $display("stream window: responses %0d to %0d of the run, %0d lines in %0d bytes",
               previous + 1, previous + count, count, bytes);
    endfunction

    // HIT LOOP
    // Back-to-back misses may evict each other, so the loop's lines are first
    // fetched in passes, with nothing else in flight, until a whole pass reads
    // no fill beat.
    task hit_loop(input logic [16:0] first, input int lines, input int passes);
      int unsigned beats_before;
      int          priming = 0;

      do begin
        wait_done();
        while (flash_outstanding != 0)
          @(negedge clk);
        if (priming == 8) begin
          fail("hit loop window: loop lines still read from flash after 8 priming passes");
          return;
        end
        priming++;
        beats_before = flash.beat_count;
        for (int i = 0; i < lines; i++)
          fetch(first + 17'(i));
        wait_done();
        while (flash_outstanding != 0)
          @(negedge clk);
      end while (flash.beat_count != beats_before);

      loop_requests = lines * passes;
      loop_request  = 1'b1;
      for (int pass = 0; pass < passes; pass++)
        for (int i = 0; i < lines; i++)
          fetch(first + 17'(i), EXPECT_HIT);
      wait_done();

      if (loop_state != WINDOW_DONE)
        fail("hit loop window never completed");
      else if (loop_end_cycle - loop_start_cycle < WINDOW_MIN_CYCLES)
        fail($sformatf("hit loop window: %0d cycles, under %0d", loop_end_cycle - loop_start_cycle, WINDOW_MIN_CYCLES));
      $display("hit loop: %0d lines primed in %0d passes, %0d requests in %0d cycles, fetch_req_ready low in %0d",
               lines, priming, loop_requests, loop_end_cycle - loop_start_cycle, loop_ready_low);
      $display("FIGURE hit_loop_start_ns %0.1f", loop_start_ns);
      $display("FIGURE hit_loop_end_ns %0.1f", loop_end_ns);
    endtask

    // QUIET
    // Enabled and warm, with no request, packet or read left. A STATUS first
    // confirms the port is open.
    task quiet_window(input int unsigned length);
      logic [31:0] status;

      wait_done();
      command(CMD_STATUS, '0, RESULT_DONE, status);
      wait_all();
      while (flash_outstanding != 0)
        @(negedge clk);
      if (!status[BIT_ENABLED])
        fail($sformatf("quiet window: status %08h shows the unit disabled", status));

      quiet_length  = length;
      quiet_request = 1'b1;
      while (quiet_state != WINDOW_DONE)
        @(negedge clk);
      if (quiet_length < WINDOW_MIN_CYCLES)
        fail($sformatf("quiet window: %0d cycles, under %0d", quiet_length, WINDOW_MIN_CYCLES));
      $display("quiet: %0d cycles without a transfer", quiet_end_cycle - quiet_start_cycle);
      $display("FIGURE quiet_start_ns %0.1f", quiet_start_ns);
      $display("FIGURE quiet_end_ns %0.1f", quiet_end_ns);
    endtask

    // RANDOM TRAFFIC WITH WAIT STATES
    task test_random();
      logic [31:0] status;
      logic [16:0] recent[$];
      logic [16:0] last;
      logic [16:0] address;
      int          data_lines = 16 * 260;
      int unsigned seed;
      int          choice;
      int          total;

      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      void'($urandom(seed));
      apply_reset(4);
      check_after_reset();
      configure(1'b0);

      // A few armed errors, on line beats and on one entry
      for (int i = 0; i < 3; i++) begin
        address = 17'($urandom_range(0, 16 * 256 - 1));
        arm_beat(last_beat(address), $urandom_range(1) != 0 ? RESP_SLVERR : RESP_DECERR);
      end
      arm_beat(entry_address(line_of($urandom_range(0, 255), 0)), RESP_SLVERR);
      enable();

      flash.ar_stall_percent = 25;
      flash.r_gap_percent    = 25;
      core.gap_percent       = 30;
      cfg.gap_percent        = 20;
      cfg.out_ready_percent  = 70;

      last  = '0;
      total = 0;
      while (total < 2400) begin
        choice = $urandom_range(99);
        if (choice < 40)
          address = (int'(last) + 1 < data_lines) ? last + 1 : '0;
        else if (choice < 60 && recent.size() != 0)
          address = recent[$urandom_range(recent.size() - 1)];
        else if (choice < 85)
          address = 17'($urandom_range(data_lines - 1));
        else if (choice < 93)
          address = line_of($urandom_range(3) + ($urandom_range(1) != 0 ? 256 : 0), $urandom_range(15));
        else
          address = 17'($urandom_range(16 * 260, line_count - 1));
        fetch(address);
        recent.push_back(address);
        if (recent.size() > 48)
          void'(recent.pop_front());
        last = address;
        total++;

        while (core.waiting.size() > 12)
          @(negedge clk);
        if ($urandom_range(99) < 5)
          repeat ($urandom_range(40)) @(negedge clk);

        if (total % 300 == 0) begin
          case ($urandom_range(3))
            0: void'(send(CMD_STATUS, '0, RESULT_DONE));
            1: void'(send(CMD_BIST_RESULT, '0, RESULT_DONE));
            2: begin
              void'(send(CMD_ENABLE, '0, RESULT_REFUSED));
              void'(send(CMD_FLUSH, '0, RESULT_REFUSED));
            end
            default: begin
              command(CMD_DISABLE, '0, RESULT_DONE, status);
              while (core.in_flight != 0)
                @(negedge clk);
              wait_idle();
              if ($urandom_range(1) != 0)
                command(CMD_FLUSH, '0, RESULT_DONE, status);
              enable();
            end
          endcase
        end
      end
      wait_done(50000);
      wait_all();
      flash.ar_stall_percent = 0;
      flash.r_gap_percent    = 0;
      cfg.out_ready_percent  = 100;
      quiesce();
    endtask

    // ERRORS ON BEATS, ENTRIES AND LENGTHS
    task test_errors();
      logic [31:0] status;
      logic [16:0] line;
      logic [31:0] beat;
      logic [31:0] start;
      logic [127:0] entry;
      int          length;
      int          found;
      int unsigned reads_before;
      int          picks[5] = '{0, 5, 9, 14, 15};

      apply_reset(5);
      check_after_reset();
      configure();

      // Erased, all-zero, too long and too short entries: no line read is made
      for (int group = 260; group < 270; group++)
        for (int k = 0; k < 16; k++)
          fetch(line_of(group, k));
      wait_done();
      quiesce();
      enable();
      for (int group = 260; group < 270; group++) begin
        foreach (picks[j]) begin
          line = line_of(group, picks[j]);
          if (core.line_errors[line]) begin
            flash.clear_log();
            single(line);
            if (flash.read_log.size() > 1
                || (flash.read_log.size() == 1 && flash.read_log[0].address != entry_address(line)))
              fail($sformatf("line %05h with an illegal entry length caused a line read", line));
          end
        end
      end

      // SLVERR on a beat shared by two lines
      found = 0;
      for (int k = 0; k < 14 && found == 0; k++)
        if (line_start(line_of(70, k + 1)) % BEAT_BYTES != 0)
          found = k + 1;
      if (found == 0)
        fail("no shared beat in group 70");
      quiesce();
      arm_beat(line_start(line_of(70, found)), RESP_SLVERR);
      enable();
      fetch(line_of(70, found - 1));
      fetch(line_of(70, found));
      wait_done();
      fetch(line_of(70, found - 1));
      fetch(line_of(200, 0));
      fetch(line_of(70, found));
      wait_done();
      for (int k = 0; k < 16; k++)
        fetch(line_of(70, k));
      wait_done();

      // SLVERR on an entry beat, then the entry is read again
      quiesce();
      clear_arms();
      arm_beat(entry_address(line_of(80, 0)), RESP_SLVERR);
      enable();
      fetch(line_of(80, 2));
      fetch(line_of(80, 2));
      fetch(line_of(80, 5));
      fetch(line_of(81, 5));
      wait_done();
      single(line_of(80, 9));
      clear_arms();
      reads_before = flash.reads_of(entry_address(line_of(80, 0)));
      single(line_of(80, 2), EXPECT_MISS);
      expect_reads(entry_address(line_of(80, 0)), reads_before + 1, "entry after an errored read");

      // Errors on a line with several waiting requests, and DECERR on a line beat
      quiesce();
      line = line_of(90, 6);
      arm_beat(first_beat(line) + BEAT_BYTES, RESP_SLVERR);
      arm_beat(last_beat(line_of(95, 3)), RESP_DECERR);
      enable();
      fetch(line);
      fetch(line);
      fetch(line_of(90, 7));
      fetch(line);
      fetch(line_of(95, 3));
      fetch(line);
      wait_done();
      single(line);

      // Error on a beat inside a merged stream, and on the beat that joins two groups
      quiesce();
      clear_arms();
      arm_beat(first_beat(line_of(100, 8)), RESP_SLVERR);
      if (line_start(line_of(101, 0)) % BEAT_BYTES != 0)
        arm_beat(line_start(line_of(101, 0)), RESP_SLVERR);
      else
        $display("group 101 starts on a beat boundary, so the joining beat is not tested");
      enable();
      for (int i = 0; i < 40; i++)
        fetch(line_of(100, i));
      wait_done();

      // Past the decoded end of line 15: DECERR at the end of flash, SLVERR elsewhere
      quiesce();
      clear_arms();
      found = -1;
      for (int group = 0; group < 63 && found < 0; group += 2) begin
        start  = line_start(line_of(group, 15));
        length = line_length(line_of(group, 15));
        beat   = last_beat(line_of(group, 15)) + BEAT_BYTES;
        if (beat < start + MAX_LINE_BYTES)
          found = group;
      end
      if (found < 0) begin
        fail("no line 15 with a whole beat in its over-read");
      end else begin
        arm_beat(last_beat(line_of(found, 15)) + BEAT_BYTES, RESP_SLVERR);
        $display("over-read error armed after line 15 of group %0d", found);
      end
      enable();
      single(17'(params[7]), EXPECT_MISS);
      if (found >= 0)
        single(line_of(found, 15), EXPECT_MISS);
      for (int i = 0; i < 8; i++)
        fetch(17'(params[7] - 7 + i));
      wait_done();

      // A stored length that differs from the decoded length
      quiesce();
      clear_arms();
      entry = entry_of(line_of(120, 0));
      length = int'(entry[32 + 6 * 5 +: 6]);
      entry[32 + 6 * 5 +: 6] = 6'(length < MAX_LINE_BYTES ? length + 1 : length - 1);
      flash.patch_beat(entry_address(line_of(120, 0)), entry);
      entry = entry_of(line_of(121, 0));
      length = int'(entry[32 + 6 * 7 +: 6]);
      entry[32 + 6 * 7 +: 6] = 6'(length > MIN_LINE_BYTES ? length - 1 : length + 1);
      flash.patch_beat(entry_address(line_of(121, 0)), entry);
      enable();
      for (int k = 0; k < 5; k++)
        fetch(line_of(120, k));
      fetch_checked(line_of(120, 5), CHECK_ERROR);
      for (int k = 6; k < 16; k++)
        fetch_checked(line_of(120, k), CHECK_NONE);
      for (int k = 0; k < 7; k++)
        fetch(line_of(121, k));
      fetch_checked(line_of(121, 7), CHECK_ERROR);
      wait_done();
      fetch_checked(line_of(120, 5), CHECK_ERROR);
      wait_done();
      quiesce();
      clear_arms();
      enable();
      single(line_of(120, 5), EXPECT_MISS);
      single(line_of(121, 7), EXPECT_MISS);

      length_against_every_end();
      failing_line_stream();
      quiesce();
    endtask

    // Each decoded length from 18 to 34 bytes meets a stored length one byte
    // off. Every line sits in a group of its own, so the lines before it keep
    // their starts.
    task length_against_every_end();
      logic [127:0] entry;
      logic [16:0]  chosen[$];
      bit           group_taken[int];
      bit           found;
      int           group;
      int           stored;
      int           used[11] = '{70, 80, 81, 90, 95, 100, 101, 110, 120, 121, 200};

      quiesce();
      clear_arms();
      foreach (used[i])
        group_taken[used[i]] = 1'b1;
      for (int length = MIN_LINE_BYTES; length <= MAX_LINE_BYTES; length++) begin
        found = 1'b0;
        for (int step = 0; step < 256 && !found; step++) begin
          group = (140 + step) % 256;
          if (group_taken.exists(group))
            continue;
          for (int k = 0; k < 15 && !found; k++) begin
            if (!core.line_errors[line_of(group, k)] && line_length(line_of(group, k)) == length) begin
              found = 1'b1;
              group_taken[group] = 1'b1;
              chosen.push_back(line_of(group, k));
              entry  = entry_of(line_of(group, k));
              stored = length < MAX_LINE_BYTES ? length + 1 : length - 1;
              entry[32 + 6 * k +: 6] = 6'(stored);
              flash.patch_beat(entry_address(line_of(group, k)), entry);
            end
          end
        end
        if (!found)
          fail($sformatf("no line of %0d bytes with a stored length in the case", length));
      end
      enable();
      foreach (chosen[i])
        fetch_checked(chosen[i], CHECK_ERROR);
      wait_done();
      quiesce();
      clear_arms();
      enable();
      $display("errors: %0d decoded lengths against a stored length one byte off", chosen.size());
    endtask

    // Thirty requests for one failing line in thirty cycles, so that one of
    // them is looked up in the cycle in which the line fails. Each round takes
    // a new victim, and the rounds move through the tree.
    task failing_line_stream();
      quiesce();
      clear_arms();
      arm_beat(first_beat(line_of(110, 6)) + BEAT_BYTES, RESP_SLVERR);
      enable();
      for (int round = 0; round < 8; round++) begin
        for (int i = 0; i < 30; i++)
          fetch(line_of(262, round));
        wait_done();
        for (int i = 0; i < 30; i++)
          fetch(line_of(110, 6));
        wait_done();
      end
    endtask

    // CONFIGURATION PACKETS IN MID-TRAFFIC
    task test_config();
      logic [31:0] status;
      logic [31:0] data[$];
      logic [16:0] line;
      logic [15:0] wrong[256];
      int          id;
      int unsigned reads_before;

      for (int i = 0; i < 256; i++)
        wrong[i] = ~dict_high[255 - i];

      apply_reset(5);
      check_after_reset();
      enable(RESULT_REFUSED);
      configure(1'b1, 1'b1);

      // DISABLE with requests in flight, and packets during the drain
      flash.hold_data = 1'b1;
      for (int i = 0; i < 40; i++)
        fetch(line_of(140, i));
      repeat (100) @(negedge clk);
      command(CMD_DISABLE, '0, RESULT_DONE, status);
      if (status[BIT_IDLE])
        fail("idle reported with requests in flight");
      void'(send(CMD_ENABLE, '0, RESULT_REFUSED));
      void'(send(CMD_FLUSH, '0, RESULT_REFUSED));
      data.push_back(32'h0000_3000);
      void'(send_words(CMD_TABLE_BASE, '0, data, RESULT_REFUSED));
      void'(send_dictionary(1'b0, wrong, 1'b1, RESULT_REFUSED));
      void'(send(CMD_BIST_START, '0, RESULT_REFUSED));
      void'(send(CMD_STATUS, '0, RESULT_DONE));
      void'(send(4'h0, 28'h123_4567, RESULT_UNKNOWN));
      wait_all();
      repeat (50) @(negedge clk);
      flash.hold_data = 1'b0;
      while (core.in_flight != 0)
        @(negedge clk);
      wait_idle();
      enable();
      wait_done();

      // While enabled: refused, and nothing flushed
      line = line_of(150, 4);
      single(line, EXPECT_MISS);
      enable(RESULT_REFUSED);
      single(line, EXPECT_HIT);
      command(CMD_FLUSH, '0, RESULT_REFUSED, status);
      single(line, EXPECT_HIT);
      set_table_base(32'h0000_3000, RESULT_REFUSED);
      id = send_dictionary(1'b1, wrong, 1'b1, RESULT_REFUSED);
      wait_status(id, status);
      command(CMD_BIST_START, '0, RESULT_REFUSED, status);
      command(4'h9, '0, RESULT_UNKNOWN, status);
      command(4'hF, 28'hFFF_FFFF, RESULT_UNKNOWN, status);
      single(line, EXPECT_HIT);

      // STATUS while lines stream
      for (int i = 0; i < 64; i++)
        fetch(line_of(160, i));
      repeat (20) @(negedge clk);
      command(CMD_STATUS, '0, RESULT_DONE, status);
      wait_done();

      // The refused packets left the table base and dictionaries alone
      quiesce();
      command(CMD_DISABLE, '0, RESULT_DONE, status);
      command(CMD_FLUSH, '0, RESULT_DONE, status);
      command(4'hA, '0, RESULT_UNKNOWN, status);
      set_table_base(table_base | 32'hB);
      enable();
      single(line, EXPECT_MISS);
      for (int i = 0; i < 32; i++)
        fetch(line_of(170, 2 * i));
      wait_done();

      // BIST_START, then packets before the test ends
      quiesce();
      void'(send(CMD_BIST_START, '0, RESULT_DONE));
      void'(send_dictionary(1'b0, dict_high, 1'b1, RESULT_REFUSED));
      void'(send(CMD_ENABLE, '0, RESULT_REFUSED));
      void'(send(CMD_FLUSH, '0, RESULT_REFUSED));
      void'(send_words(CMD_TABLE_BASE, '0, data, RESULT_REFUSED));
      void'(send(CMD_BIST_START, '0, RESULT_REFUSED));
      void'(send(CMD_STATUS, '0, RESULT_DONE));
      wait_all();
      wait_bist_done();
      enable(RESULT_REFUSED);
      id = send_dictionary(1'b0, dict_high, 1'b1, RESULT_DONE);
      wait_status(id, status);
      enable(RESULT_REFUSED);
      id = send_dictionary(1'b1, dict_low, 1'b1, RESULT_DONE);
      wait_status(id, status);
      enable();
      for (int i = 0; i < 24; i++)
        fetch(line_of(150, i));
      wait_done();

      // Status words held back by the peer
      cfg.out_hold = 1'b1;
      void'(send(CMD_STATUS, '0, RESULT_DONE));
      void'(send(CMD_BIST_RESULT, '0, RESULT_DONE));
      void'(send(CMD_STATUS, '0, RESULT_DONE));
      repeat (40) @(negedge clk);
      cfg.out_hold = 1'b0;
      wait_all();
      quiesce();
    endtask

    // MEMORY TEST
    task test_bist();
      logic [31:0] status;
      logic [21:0] fail_mask;

      if (!$value$plusargs("bist_fail_mask=%h", fail_mask))
        fail_mask = '0;
      cfg.bist_fail_expected = fail_mask;

      apply_reset(5);
      check_after_reset();
      command(CMD_BIST_START, '0, RESULT_DONE, status);
      wait_bist_done();
      command(CMD_BIST_RESULT, '0, RESULT_DONE, status);
      $display("memory test result %06h, expected %06h", status[21:0], fail_mask);
      if (fail_mask != '0)
        return;

      for (int round = 0; round < 2; round++) begin
        enable(RESULT_REFUSED);
        set_table_base(table_base);
        load_dictionaries();
        enable();
        for (int i = 0; i < 80; i++)
          fetch(line_of(20 + 7 * round, i));
        for (int i = 0; i < 80; i += 5)
          fetch(line_of(20 + 7 * round, i));
        wait_done();
        quiesce();
        if (round == 0) begin
          command(CMD_BIST_START, '0, RESULT_DONE, status);
          wait_bist_done();
          command(CMD_BIST_RESULT, '0, RESULT_DONE, status);
        end
      end
    endtask

    // RESET IN MID-TRAFFIC
    task restart(input string point);
      apply_reset(3);
      flash.hold_data        = 1'b0;
      flash.ar_stall_percent = 0;
      flash.r_gap_percent    = 0;
      cfg.out_hold           = 1'b0;
      core.gap_percent       = 0;
      check_after_reset();
      $display("reset at %s, released at cycle %0d", point, release_cycle);
    endtask

    // The first fetch is presented before ENABLE and must be taken as soon as
    // the port opens.
    task open_with_fetch(input logic [16:0] line, input logic [16:0] data_line = '1);
      logic [31:0] status;
      int          id;
      if (data_line == '1)
        fetch(line);
      else
        fetch_checked(line, CHECK_DATA_OF, data_line);
      repeat (4) @(negedge clk);
      id = send(CMD_ENABLE, '0, RESULT_DONE);
      wait_status(id, status);
      wait_done();
      if (core.last_accept_cycle > cfg.status_cycles[id] + 1)
        fail($sformatf("fetch waiting since before ENABLE taken at cycle %0d, status at cycle %0d",
                       core.last_accept_cycle, cfg.status_cycles[id]));
    endtask

    task stream(input int group, input int count);
      for (int i = 0; i < count; i++)
        fetch(line_of(group, i));
    endtask

    task test_reset();
      logic [31:0] status;
      int          id;
      int unsigned target;
      int unsigned limit;

      // First reset at the minimum length, from whatever state the unit starts in
      rst_n = 1'b0;
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      release_cycle = cycle;
      check_after_reset();

      // Table base is zero after reset: group 16 + x reads the entry of group x
      load_dictionaries();
      open_with_fetch(line_of(16 + 40, 3), line_of(40, 3));
      flash.clear_log();
      fetch_checked(line_of(16 + 41, 3), CHECK_DATA_OF, line_of(41, 3));
      fetch_checked(line_of(16 + 41, 9), CHECK_DATA_OF, line_of(41, 9));
      wait_done();
      if (flash.read_log.size() == 0 || flash.read_log[0].address != 32'(16 * (16 + 41)))
        fail("first read after reset is not the entry at table base zero");
      quiesce();
      set_table_base(table_base);
      open_with_fetch(line_of(41, 3));

      // In a fill burst
      stream(60, 48);
      limit = cycle + 2000;
      while (!(flash.bursts.size() != 0 && flash.bursts[0].beats > 2 && flash.bursts[0].next_beat == 1) && cycle < limit)
        @(negedge clk);
      if (cycle >= limit)
        fail("no fill burst of more than two beats to reset in");
      restart("a fill burst");
      configure(1'b0);
      open_with_fetch(line_of(60, 0));
      stream(60, 20);
      wait_done();

      // At a response
      stream(62, 40);
      target = core.response_count + 5;
      while (core.response_count < target)
        @(negedge clk);
      restart("a fetch response");
      configure(1'b0);
      open_with_fetch(line_of(62, 0));

      // With a read address waiting
      flash.ar_stall_percent = 100;
      stream(64, 8);
      while (!(fill_arvalid && live))
        @(negedge clk);
      repeat (3) @(negedge clk);
      restart("a waiting read address");
      configure(1'b0);
      open_with_fetch(line_of(64, 1));

      // In a dictionary load
      quiesce();
      id = send_dictionary(1'b0, dict_high, 1'b0, RESULT_DONE);
      while (cfg.words.size() >= 150)
        @(negedge clk);
      restart("a dictionary load");
      configure(1'b0);
      open_with_fetch(line_of(66, 2));

      // With a status word waiting
      cfg.out_hold = 1'b1;
      void'(send(CMD_STATUS, '0, RESULT_DONE));
      while (!(cfg_out_valid && live))
        @(negedge clk);
      repeat (2) @(negedge clk);
      restart("a waiting status word");

      // In a memory test
      command(CMD_BIST_START, '0, RESULT_DONE, status);
      repeat (1000) @(negedge clk);
      restart("a memory test");
      configure(1'b0);
      open_with_fetch(line_of(68, 5));

      // In a drain
      flash.hold_data = 1'b1;
      stream(70, 20);
      repeat (40) @(negedge clk);
      command(CMD_DISABLE, '0, RESULT_DONE, status);
      restart("a drain");
      configure(1'b0);

      // Between ENABLE and its status
      id = send(CMD_ENABLE, '0, RESULT_DONE);
      while (!cfg.command_cycles.exists(id))
        @(negedge clk);
      restart("an ENABLE");
      configure(1'b0);
      open_with_fetch(line_of(72, 5));

      // At random points of random traffic
      for (int round = 0; round < 4; round++) begin
        flash.ar_stall_percent = 20;
        flash.r_gap_percent    = 20;
        core.gap_percent       = 20;
        for (int i = 0; i < 30; i++)
          fetch(17'($urandom_range(16 * 256 - 1)));
        repeat ($urandom_range(10, 120)) @(negedge clk);
        restart("random traffic");
        configure(1'b0);
        open_with_fetch(line_of(74 + round, 0));
      end

      stream(80, 32);
      wait_done();
      quiesce();
    endtask

    // REQUESTS G:3, H:0, G:3, G:4 WITH G:3 AND G:4 SHARING A BEAT
    task dr9_sequence(input logic [16:0] first, input logic [16:0] other, input bit together);
      logic [16:0] second = first + 1;
      if (together) begin
        fetch(first);
        fetch(other);
        fetch(first);
        fetch(second);
        wait_done();
      end else begin
        single(first);
        single(other);
        single(first);
        single(second);
      end
    endtask

    task test_dr9();
      logic [16:0] first;
      logic [16:0] second;
      int          cases;

      apply_reset(5);
      check_after_reset();
      configure();

      // The case file's own sequence, together and one at a time
      if (params[8] + 1 != params[11] || params[8] != params[10])
        fail("case file's DR-9 sequence is not G:k, H, G:k, G:k+1");
      dr9_sequence(17'(params[8]), 17'(params[9]), 1'b1);
      quiesce();
      enable();
      dr9_sequence(17'(params[8]), 17'(params[9]), 1'b0);
      quiesce();
      enable();
      flash.r_gap_percent = 30;
      dr9_sequence(17'(params[8]), 17'(params[9]), 1'b1);
      flash.r_gap_percent = 0;

      // Other lines that start inside a beat
      cases = 0;
      for (int group = 151; group < 240 && cases < 12; group += 7) begin
        for (int k = 0; k < 14; k++) begin
          first = line_of(group, k);
          if (line_start(first + 1) % BEAT_BYTES != 0) begin
            dr9_sequence(first, line_of(group - 100, cases % 16), cases % 3 != 2);
            cases++;
            break;
          end
        end
      end
      $display("dr9: %0d further sequences", cases);

      // Lines apart in flash, the second starting 2^n beats past the beat
      // after the first, while a read of another page holds the address
      // channel. Neither burst may take in the other line's beats.
      quiesce();
      enable();
      single(line_of(230, 0));
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (!find_apart(bit_index, first, second)) begin
          fail($sformatf("no pair of lines %0d beats apart in groups 170 to 199", 1 << bit_index));
          continue;
        end
        single(line_of(int'(first[16:4]), 0));
        single(line_of(int'(second[16:4]), 0));
        flash.ar_stall_percent = 100;
        fetch(line_of(230, 1 + bit_index));
        fetch(first);
        repeat (12) @(negedge clk);
        fetch(second);
        repeat (30) @(negedge clk);
        flash.ar_stall_percent = 0;
        wait_done();
      end
      quiesce();

      lines_past_flash();
      held_streams();
    endtask

    // Two lines 2^n beats apart for n from 13 to 27, the one past the end of
    // flash a line 15 whose group's entry is patched to put it there. Every
    // beat of that line is answered with DECERR. The line in flash goes first
    // and the far one starts at the beat after its end plus 2^n, or the far
    // one goes first and ends at the beat before the near one's start plus
    // 2^n. The second is requested while the first waits for the address
    // channel.
    task lines_past_flash();
      logic [127:0] entry;
      logic [31:0]  start;
      logic [16:0]  near[2][28];
      logic [16:0]  far[2][28];

      for (int bit_index = 13; bit_index < 28; bit_index++) begin
        near[0][bit_index] = line_of(170 + bit_index - 13, 3);
        far[0][bit_index]  = line_of(241 + bit_index - 13, 15);
        near[1][bit_index] = line_of(185 + bit_index - 13, 5);
        far[1][bit_index]  = line_of(214 + bit_index - 13, 15);
        for (int order = 0; order < 2; order++) begin
          if (order == 0)
            start = last_beat(near[0][bit_index]) + BEAT_BYTES + (BEAT_BYTES << bit_index);
          else
            start = first_beat(near[1][bit_index]) + (BEAT_BYTES << bit_index) - MAX_LINE_BYTES;
          entry = entry_of(far[order][bit_index]);
          entry[31:0] = start - (line_start(far[order][bit_index]) - entry[31:0]);
          flash.patch_beat(entry_address(far[order][bit_index]), entry);
        end
      end
      enable();
      for (int bit_index = 13; bit_index < 28; bit_index++) begin
        for (int order = 0; order < 2; order++) begin
          single(near[order][bit_index] & ~17'hF);
          fetch_checked(far[order][bit_index] & ~17'hF, CHECK_ERROR);
          wait_done();
          flash.ar_stall_percent = 100;
          fetch(line_of(231 + order, bit_index - 13));
          if (order == 0)
            fetch(near[0][bit_index]);
          else
            fetch_checked(far[1][bit_index], CHECK_ERROR);
          repeat (12) @(negedge clk);
          if (order == 0)
            fetch_checked(far[0][bit_index], CHECK_ERROR);
          else
            fetch(near[1][bit_index]);
          repeat (30) @(negedge clk);
          flash.ar_stall_percent = 0;
          wait_done();
        end
      end
      quiesce();
      clear_arms();
    endtask

    // Whole groups whose entries are cached, requested while the address
    // channel is held, so that a burst grows to 16 beats and the next line
    // must start another.
    task held_streams();
      enable();
      for (int group = 137; group < 161; group++) begin
        single(line_of(group, 0));
        flash.ar_stall_percent = 100;
        for (int k = 1; k < 16; k++)
          fetch(line_of(group, k));
        repeat (60) @(negedge clk);
        flash.ar_stall_percent = 0;
        wait_done();
      end
      quiesce();
    endtask

    bit apart_used [int];

    function bit find_apart(input int bit_index, output logic [16:0] first, output logic [16:0] second);
      logic [31:0] next;
      logic [31:0] target;
      for (int a = 16 * 170; a < 16 * 200; a++) begin
        if (a % 16 == 0 || a % 16 == 15 || apart_used.exists(a))
          continue;
        next   = last_beat(17'(a)) + BEAT_BYTES;
        target = next + (BEAT_BYTES << bit_index);
        if (next[4 + bit_index] || target[31:12] != first_beat(17'(a))[31:12]
            || target[31:12] == first_beat(line_of(230, 1 + bit_index))[31:12])
          continue;
        for (int b = a + 2; b < a + 120; b++) begin
          if (b % 16 != 0 && b % 16 != 15 && !apart_used.exists(b) && first_beat(17'(b)) == target) begin
            first  = 17'(a);
            second = 17'(b);
            apart_used[a] = 1'b1;
            apart_used[b] = 1'b1;
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // TRANSLATION: SET CONFLICTS AND THE LINE 15 RULES
    task test_translation();
      int groups[10] = '{10, 11, 12, 13, 0, 1, 241, 242, 247, 258};
      int          joins;
      int          fillers[6] = '{5, 9, 11, 13, 1, 7};
      logic [16:0] line;

      apply_reset(5);
      check_after_reset();
      configure();

      // Groups G and G + 256 share a translation set
      for (int group = 0; group < 4; group++) begin
        single(line_of(group, 5), EXPECT_MISS);
        single(line_of(group + 256, 5), EXPECT_MISS);
        single(line_of(group, 6), EXPECT_MISS);
        single(line_of(group + 256, 6), EXPECT_MISS);
        single(line_of(group, 5), EXPECT_HIT);
        for (int k = 7; k < 12; k++) begin
          fetch(line_of(group, k));
          fetch(line_of(group + 256, k));
        end
        wait_done();
      end

      // Line 15 without and with the next group's entry cached
      foreach (groups[i]) begin
        int group = groups[i];
        quiesce();
        enable();
        single(line_of(group, 15), EXPECT_MISS);
        quiesce();
        enable();
        single(line_of(group + 1, 3), EXPECT_MISS);
        single(line_of(group, 15), EXPECT_MISS);
        single(line_of(group, 14), EXPECT_MISS);
      end

      // Line 15 at the end of flash, and the stream across group boundaries
      single(17'(params[7]), EXPECT_MISS);
      single(line_of(260, 0));
      single(17'(params[7] - 1), EXPECT_MISS);
      for (int i = 0; i < 5 * 16 + 6; i++)
        fetch(line_of(20, i));
      wait_done();
      for (int i = 0; i < 40; i++)
        fetch(line_of(244, i));
      wait_done();
      if (params[13] != 32'hFFFF_FFFF) begin
        for (int i = -3; i < 3; i++)
          fetch(17'(int'(params[13]) + i));
        wait_done();
      end

      // Line 15 held among the misses by a stalled address channel, with
      // line 0 of the next group queued behind it. The two still go out back
      // to back, so the beat that they share is read once. The number of
      // misses ahead of line 15 varies, so that it waits in every stage.
      quiesce();
      enable();
      joins = 0;
      for (int group = 70; group < 130 && joins < 6; group += 3) begin
        if (line_start(line_of(group + 1, 0)) % BEAT_BYTES == 0)
          continue;
        single(line_of(group, 3));
        single(line_of(group + 1, 3));
        flash.clear_log();
        flash.ar_stall_percent = 100;
        fetch(line_of(group + 1, 8));
        fetch(line_of(group + 1, 5));
        fetch(line_of(group + 1, 11));
        for (int i = 0; i <= joins; i++)
          fetch(line_of(group, fillers[i]));
        fetch(line_of(group, 15));
        fetch(line_of(group + 1, 0));
        repeat (40) @(negedge clk);
        flash.ar_stall_percent = 0;
        wait_done();
        expect_reads(first_beat(line_of(group + 1, 0)), 1, "beat joining a held line 15 to the next group");
        joins++;
      end
      if (joins < 6)
        fail($sformatf("only %0d groups of 70 to 129 join the next one inside a beat", joins));

      // An entry stays cached until another group takes its set. Groups
      // 256 + x take sets 0 to 13 from groups 0 to 13 and leave the other
      // groups alone. An illegal entry need not be kept, so only the sets of
      // groups 256 to 259 are checked for the entry read again.
      quiesce();
      enable();
      for (int x = 0; x < 14; x++)
        for (int block = 0; block < 8; block++)
          single(line_of(32 * block + x, 1));
      for (int x = 0; x < 14; x++)
        single(line_of(256 + x, 1));
      flash.clear_log();
      for (int x = 0; x < 14; x++) begin
        // Block 0 goes last, so that the other groups are looked up while
        // groups 256 to 269 still hold sets 0 to 13.
        for (int block = 7; block >= 0; block--) begin
          line = line_of(32 * block + x, 2);
          single(line, EXPECT_MISS);
          if (block != 0)
            expect_reads(entry_address(line), 0, "entry whose set no other group took");
          else if (x < 4)
            expect_reads(entry_address(line), 1, "entry whose set group 256 + x took");
        end
      end

      every_set_kept();
      own_set_written();
      line_15_from_cached_entry();
      quiesce();
    endtask

    // Groups 0 to 255 take one set each, and a second line of each group
    // reads no entry.
    task every_set_kept();
      quiesce();
      enable();
      for (int group = 0; group < 256; group++)
        fetch(line_of(group, 1));
      wait_done();
      flash.clear_log();
      for (int group = 0; group < 256; group++)
        fetch(line_of(group, 2));
      wait_done();
      for (int group = 0; group < 256; group++)
        expect_reads(entry_address(line_of(group, 0)), 0, "entry of a group whose set no other group took");
    endtask

    // A tag write changes its own set only. With the table base at zero,
    // group 16 + x reads the entry of group x, and groups 256 + 32b + 9 for b
    // from 1 to 7 read erased flash, which is patched with copies of other
    // groups' entries. In every bank a group of tag 0 and then one of tag 1
    // go in, and the first must still be cached.
    task own_set_written();
      logic [16:0] first;
      logic [16:0] second;
      logic [16:0] second_data;

      quiesce();
      for (int bank = 1; bank < 8; bank++)
        flash.patch_beat(32'(16 * (256 + 32 * bank + 9)), entry_of(line_of(150 + bank, 0)));
      set_table_base('0);
      enable();
      for (int bank = 0; bank < 8; bank++) begin
        first       = line_of(32 * bank + 20, 3);
        second      = line_of(256 + 32 * bank + 9, 6);
        second_data = bank == 0 ? line_of(249, 6) : line_of(150 + bank, 6);
        single_checked(first, line_of(32 * bank + 4, 3));
        single_checked(second, second_data);
        flash.clear_log();
        single_checked(first + 1, line_of(32 * bank + 4, 4));
        expect_reads(32'(16 * (32 * bank + 20)), 0, $sformatf("entry of tag 0 in bank %0d after a write of tag 1", bank));
      end
      quiesce();
      clear_arms();
      set_table_base(table_base);
    endtask

    task single_checked(input logic [16:0] line, input logic [16:0] data_line);
      wait_done();
      while (flash_outstanding != 0)
        @(negedge clk);
      fetch_checked(line, CHECK_DATA_OF, data_line);
      wait_done();
    endtask

    // Line 15 whose group and next group are cached, but not among the two
    // recent entries. The length comes from the next base, so no beat past the
    // line is read.
    task line_15_from_cached_entry();
      logic [16:0] line;
      logic [31:0] start;
      int          groups[$];

      for (int group = 100; group < 136 && groups.size() < 6; group++) begin
        line  = line_of(group, 15);
        start = line_start(line);
        if (line_start(line_of(group + 1, 0)) == start + 32'(line_length(line))
            && last_beat(line) != ((start + MAX_LINE_BYTES - 1) & ~32'hF))
          groups.push_back(group);
      end
      if (groups.size() < 6)
        fail($sformatf("only %0d lines 15 of groups 100 to 135 end a beat before a 34-byte read", groups.size()));
      foreach (groups[i]) begin
        line = line_of(groups[i], 15);
        quiesce();
        enable();
        single(line_of(groups[i] + 1, 3));
        single(line_of(groups[i], 3));
        single(line_of(groups[i] + 40, 3));
        single(line_of(groups[i] + 60, 3));
        flash.clear_log();
        single(line, EXPECT_MISS);
        expect_reads(last_beat(line) + BEAT_BYTES, 0, "beat past a line 15 whose next entry is cached");
      end
    endtask

    // EVERY SLOT POSITION
    task test_positions();
      apply_reset(5);
      check_after_reset();
      configure();

      for (int i = 0; i < int'(line_count); i++)
        fetch(17'(i));
      wait_done();
      quiesce();
      enable();
      for (int i = 0; i < int'(line_count); i += 3)
        single(17'((i * 37) % line_count), EXPECT_MISS);
      for (int i = 0; i < int'(line_count); i++)
        fetch(17'(line_count - 1 - i));
      wait_done();
      quiesce();
    endtask

    // FILL ERROR FLAG
    function void check_flag(input logic [31:0] status, input bit expected, input string what);
      if (status[BIT_FILL_ERROR] !== expected)
        fail($sformatf("%s: status %08h shows fill error %0b, expected %0b", what, status, status[BIT_FILL_ERROR],
                       expected));
    endfunction

    task expect_fill_error(input bit expected, input string what);
      logic [31:0] status;
      command(CMD_STATUS, '0, RESULT_DONE, status);
      check_flag(status, expected, what);
    endtask

    task flush_flag();
      logic [31:0] status;
      quiesce();
      clear_arms();
      command(CMD_FLUSH, '0, RESULT_DONE, status);
      check_flag(status, 1'b0, "FLUSH");
    endtask

    // Each trial holds an errored beat back while STATUS packets stream, and
    // lets it go a cycle later than the trial before. Status words are loaded
    // a few edges apart, so the trials place one at the beat's edge and one
    // an edge after it.
    task fill_error_edge();
      logic [31:0] status;
      logic [16:0] line = line_of(36, 8);
      int          ids[$];
      int          offset;
      int unsigned beats_before;
      bit          seen_at_beat = 1'b0;
      bit          seen_after = 1'b0;
      int          trials = 0;

      for (int trial = 0; trial < 16 && !(seen_at_beat && seen_after); trial++) begin
        trials++;
        flush_flag();
        arm_beat(first_beat(line), RESP_SLVERR);
        enable();
        single(line_of(36, 1));
        flash.hold_data = 1'b1;
        fetch(line);
        while (flash.bursts.size() == 0)
          @(negedge clk);
        repeat (flash.first_beat_cycles + 2) @(negedge clk);
        ids.delete();
        for (int i = 0; i < 6; i++)
          ids.push_back(send(CMD_STATUS, '0, RESULT_DONE));
        repeat (4 + trial) @(negedge clk);
        beats_before = cfg.error_beat_count;
        flash.hold_data = 1'b0;
        wait_done();
        wait_all();
        if (cfg.error_beat_count != beats_before + 1) begin
          fail($sformatf("edge trial %0d: %0d errored beats taken, expected 1", trial,
                         cfg.error_beat_count - beats_before));
          continue;
        end
        foreach (ids[i]) begin
          offset = int'(cfg.load_cycles[ids[i]]) - int'(cfg.error_beat_cycle);
          check_flag(cfg.statuses[ids[i]], offset >= 1,
                     $sformatf("edge trial %0d, STATUS loaded %0d edges after the errored beat", trial, offset));
          if (offset >= -1 && offset <= 2)
            $display("edge trial %0d: errored beat at edge %0d, STATUS loaded at edge %0d shows %0b", trial,
                     cfg.error_beat_cycle, cfg.load_cycles[ids[i]], cfg.statuses[ids[i]][BIT_FILL_ERROR]);
          seen_at_beat |= offset == 0;
          seen_after   |= offset == 1;
        end
      end
      $display("fill error edge: %0d trials, %0d errored beats taken in all", trials, cfg.error_beat_count);
      if (!seen_at_beat || !seen_after)
        fail($sformatf("edge trials: status word at the beat's edge %0s, one edge after %0s",
                       seen_at_beat ? "seen" : "never seen", seen_after ? "seen" : "never seen"));
    endtask

    task test_fill_error();
      logic [31:0] status;
      logic [16:0] line;
      logic [31:0] beat;
      logic [31:0] start;
      int          found;
      int unsigned beats_before;

      apply_reset(5);
      check_after_reset();
      check_flag(after_reset_status, 1'b0, "first STATUS after power-up reset");
      configure();

      // Clean traffic leaves the flag clear
      stream(30, 32);
      wait_done();
      expect_fill_error(1'b0, "after traffic without errors");

      // An errored line beat, kept by every packet but a FLUSH carried out
      quiesce();
      line = line_of(34, 6);
      arm_beat(first_beat(line) + BEAT_BYTES, RESP_SLVERR);
      enable();
      single(line);
      expect_fill_error(1'b1, "after an errored line beat");
      command(CMD_DISABLE, '0, RESULT_DONE, status);
      check_flag(status, 1'b1, "DISABLE");
      wait_idle();
      clear_arms();
      set_table_base(table_base);
      load_dictionaries();
      command(CMD_BIST_RESULT, '0, RESULT_DONE, status);
      if (status[BIT_FILL_ERROR] !== 1'b0)
        fail($sformatf("BIST_RESULT %08h shows the fill error flag in macro 0's failure bit", status));
      command(4'hA, '0, RESULT_UNKNOWN, status);
      check_flag(status, 1'b1, "unknown command");
      command(CMD_ENABLE, '0, RESULT_DONE, status);
      check_flag(status, 1'b1, "ENABLE");
      expect_fill_error(1'b1, "after ENABLE");
      stream(40, 48);
      wait_done();
      command(CMD_FLUSH, '0, RESULT_REFUSED, status);
      check_flag(status, 1'b1, "FLUSH refused while enabled");
      expect_fill_error(1'b1, "after traffic and a refused FLUSH");
      flush_flag();
      expect_fill_error(1'b0, "after FLUSH");

      // An errored translation entry beat alone
      line = line_of(80, 2);
      arm_beat(entry_address(line), RESP_SLVERR);
      enable();
      single(line);
      expect_fill_error(1'b1, "after an errored entry beat");
      flush_flag();

      // An errored beat past the decoded end of line 15, whose line is returned without the error
      found = -1;
      for (int group = 0; group < 63 && found < 0; group += 2) begin
        start = line_start(line_of(group, 15));
        beat  = last_beat(line_of(group, 15)) + BEAT_BYTES;
        if (beat < start + MAX_LINE_BYTES)
          found = group;
      end
      if (found < 0) begin
        fail("no line 15 with a whole beat in its over-read");
      end else begin
        arm_beat(beat, RESP_SLVERR);
        enable();
        flash.clear_log();
        beats_before = core.error_count;
        single(line_of(found, 15), EXPECT_MISS);
        expect_reads(beat, 1, "beat past the decoded end of line 15");
        if (core.error_count != beats_before)
          fail("line 15 answered with the error of a beat past its decoded end");
        expect_fill_error(1'b1, "after an errored beat past a line's decoded end");
        flush_flag();
      end

      // The exact edge
      fill_error_edge();

      // A memory test keeps the flag, and BIST_RESULT keeps macro 0's bit
      quiesce();
      clear_arms();
      command(CMD_BIST_START, '0, RESULT_DONE, status);
      check_flag(status, 1'b1, "BIST_START");
      wait_bist_done();
      command(CMD_BIST_RESULT, '0, RESULT_DONE, status);
      if (status[BIT_FILL_ERROR] !== 1'b0)
        fail($sformatf("BIST_RESULT %08h shows the fill error flag in macro 0's failure bit", status));
      expect_fill_error(1'b1, "after a memory test");

      // Reset alone clears the flag, also for a STATUS taken in the first cycle after it
      apply_reset(3);
      check_after_reset();
      check_flag(after_reset_status, 1'b0, "first STATUS after a reset");

      // Reset in mid-traffic with errored beats
      configure(1'b0);
      for (int k = 0; k < 16; k += 3)
        arm_beat(last_beat(line_of(52, k)), RESP_DECERR);
      enable();
      beats_before = cfg.error_beat_count;
      stream(50, 96);
      while (cfg.error_beat_count == beats_before)
        @(negedge clk);
      expect_fill_error(1'b1, "in traffic with errored beats");
      if (core.in_flight == 0)
        fail("traffic ended before the reset");
      restart("traffic with errored beats");
      check_flag(after_reset_status, 1'b0, "first STATUS after a reset in mid-traffic");
      clear_arms();
      configure(1'b0);
      open_with_fetch(line_of(50, 0));
      stream(50, 32);
      wait_done();
      expect_fill_error(1'b0, "after traffic without errors");
      quiesce();
    endtask

  endclass

  // RUN
  test_program tests;

  initial begin
    tests = new;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("case=%s", case_folder))
      case_folder = test_name == "positions" ? "slot_positions" : "main";
    case_folder = {"tests/cases/", case_folder};
    load_case();

    case (test_name)
      "basic":       tests.test_basic();
      "workload":    tests.test_workload();
      "random":      tests.test_random();
      "errors":      tests.test_errors();
      "config":      tests.test_config();
      "bist":        tests.test_bist();
      "reset":       tests.test_reset();
      "dr9":         tests.test_dr9();
      "translation": tests.test_translation();
      "positions":   tests.test_positions();
      "fill_error":  tests.test_fill_error();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d requests, %0d responses, %0d with the error, at most %0d in flight, %0d reads, %0d beats",
             test_name, core.accept_count, core.response_count, core.error_count, core.max_in_flight,
             flash.read_count, flash.beat_count);
    if (core.hit_samples != 0)
      $display("FIGURE hit_latency_cycles %0d", core.hit_latency_max);
    if (core.miss_samples != 0)
      $display("FIGURE miss_latency_cycles %0d", core.miss_latency_max);
    tests_finished = 1'b1;
    $finish;
  end

endmodule
