// Configuration peer: sends packets, checks one status word per packet against a model of the unit's state.
`timescale 1ns/1ps
module cfg_driver
  import cdu_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        live,
  input  int unsigned cycle,

  output logic        cfg_in_valid,
  input  logic        cfg_in_ready,
  output logic [31:0] cfg_in_data,
  input  logic        cfg_out_valid,
  output logic        cfg_out_ready,
  input  logic [31:0] cfg_out_data,

  input  logic        quiet,               // nothing in flight or outstanding for a while
  input  logic        error_beat,          // fill beat taken with SLVERR or DECERR
  input  int          core_in_flight,
  input  int unsigned core_oldest_accept,
  output logic        port_may_be_open
);

  typedef struct {
    logic [31:0] data;
    int          id;
    bit          first;
    bit          last;
  } word_t;

  typedef struct {
    int          id;
    logic [3:0]  code;
    logic [27:0] argument;
    int          expected;
    int          word_count;
    int          words_left;
    int unsigned command_cycle;
    bit          quiet_at_command;
    bit          quiet_at_last;
  } packet_t;

  // SETTINGS
  int          gap_percent        = 0;
  int          out_ready_percent  = 100;
  bit          out_hold           = 1'b0;
  logic [21:0] bist_fail_expected = '0;

  // LINK STATE
  word_t       words[$];
  packet_t     packets[$];
  logic [31:0] statuses     [int];
  int unsigned status_cycles[int];
  int unsigned command_cycles[int];
  int unsigned load_cycles  [int];
  int          next_id        = 0;
  bit          word_taken     = 1'b0;
  bit          status_taken   = 1'b0;
  logic [31:0] status_word    = '0;
  int unsigned status_cycle   = 0;
  bit          out_waiting    = 1'b0;
  int          out_wait_edges = 0;
  logic [31:0] held_out_data  = '0;
  int          enable_packets = 0;
  int unsigned word_load_cycle = 0;
  bit          word_fill_error = 1'b0;
  int unsigned status_load_cycle = 0;
  bit          status_fill_error = 1'b0;

  // MODEL OF THE UNIT
  bit          enabled           = 1'b0;
  bit          high_loaded       = 1'b0;
  bit          low_loaded        = 1'b0;
  bit          bist_running      = 1'b0;
  bit          bist_done         = 1'b0;
  int unsigned bist_start_cycle  = 0;
  int unsigned bist_finish_cycle = 0;

  // FILL ERROR FLAG
  // A beat taken at edge b sets the flag at edge b + 1, and a FLUSH that is
  // carried out clears it at the edge that loads its status word. The model
  // runs one edge behind the link, because a FLUSH is only seen to be carried
  // out once its word appears.
  bit          fill_error         = 1'b0;       // after the edge before the last one sampled
  bit          error_beat_last    = 1'b0;
  bit          error_beat_before  = 1'b0;
  int unsigned error_beat_cycle   = 0;
  int unsigned error_beat_count   = 0;

  initial begin
    cfg_in_valid     = 1'b0;
    cfg_in_data      = '0;
    cfg_out_ready    = 1'b0;
    port_may_be_open = 1'b0;
  end

  function automatic void forget_state();
    enabled           = 1'b0;
    high_loaded       = 1'b0;
    low_loaded        = 1'b0;
    bist_running      = 1'b0;
    bist_done         = 1'b0;
    bist_start_cycle  = 0;
    bist_finish_cycle = 0;
    fill_error        = 1'b0;
    error_beat_last   = 1'b0;
    error_beat_before = 1'b0;
  endfunction

  // CONTROL FROM THE TESTS
  function automatic int send(input logic [3:0] code, input logic [27:0] argument = '0,
                              input int expected = RESULT_EITHER);
    logic [31:0] empty[$];
    return send_words(code, argument, empty, expected);
  endfunction

  function automatic int send_words(input logic [3:0] code, input logic [27:0] argument,
                                    input logic [31:0] data[$], input int expected = RESULT_EITHER);
    int id = next_id++;
    words.push_back('{data: {code, argument}, id: id, first: 1'b1, last: data.size() == 0});
    foreach (data[i])
      words.push_back('{data: data[i], id: id, first: 1'b0, last: i == data.size() - 1});
    packets.push_back('{id: id, code: code, argument: argument, expected: expected,
                        word_count: data.size() + 1, words_left: data.size() + 1,
                        command_cycle: 0, quiet_at_command: 1'b0, quiet_at_last: 1'b0});
    return id;
  endfunction

  // Upper bits that look like command words show whether data words are ever parsed as commands.
  function automatic int send_dictionary(input bit select, input logic [15:0] entries[256],
                                         input bit command_like = 1'b0, input int expected = RESULT_EITHER);
    logic [31:0] data[$];
    for (int i = 0; i < 256; i++)
      data.push_back({command_like ? {4'(1 + i % 8), 12'(i)} : 16'h0000, entries[i]});
    return send_words(CMD_DICT_LOAD, 28'(select), data, expected);
  endfunction

  task automatic wait_status(input int id, output logic [31:0] status, input int unsigned limit = 20000);
    int unsigned start = cycle;
    while (!statuses.exists(id)) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no status word for packet %0d after %0d cycles", id, limit));
        $finish;
      end
    end
    status = statuses[id];
  endtask

  task automatic command(input logic [3:0] code, input logic [27:0] argument = '0,
                         input int expected = RESULT_EITHER, output logic [31:0] status);
    int id = send(code, argument, expected);
    wait_status(id, status);
  endtask

  task automatic wait_all(input int unsigned limit = 20000);
    int unsigned start = cycle;
    while (packets.size() != 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d packets unanswered after %0d cycles", packets.size(), limit));
        $finish;
      end
    end
  endtask

  // LINK SAMPLING
  always @(posedge clk) begin
    word_taken   = 1'b0;
    status_taken = 1'b0;
    if (!live) begin
      if (!rst_n) begin
        words.delete();
        packets.delete();
      end
      out_waiting    = 1'b0;
      out_wait_edges = 0;
      fill_error        = 1'b0;
      error_beat_last   = 1'b0;
      error_beat_before = 1'b0;
    end else begin
      // Fill error flag after the edge before this one
      if (cfg_out_valid && !out_waiting) begin
        fill_error = error_beat_before
                     || fill_error && !(cfg_out_data[31:28] == CMD_FLUSH && cfg_out_data[27:26] == 2'(RESULT_DONE));
        word_load_cycle = cycle - 1;
        word_fill_error = fill_error;
      end else begin
        fill_error = error_beat_before || fill_error;
      end
      error_beat_before = error_beat_last;
      error_beat_last   = error_beat;
      if (error_beat) begin
        error_beat_cycle = cycle;
        error_beat_count++;
      end

      if (out_waiting) begin
        if (!cfg_out_valid)
          fail("cfg_out_valid fell before cfg_out_ready");
        else if (cfg_out_data !== held_out_data)
          fail($sformatf("status word changed from %08h to %08h while waiting", held_out_data, cfg_out_data));
      end
      if (out_wait_edges >= 2 && cfg_in_ready)
        fail("cfg_in_ready is high while a status word has waited two cycles");

      if (cfg_in_valid && cfg_in_ready) begin
        automatic word_t word = words.pop_front();
        word_taken = 1'b1;
        for (int i = 0; i < packets.size(); i++) begin
          if (packets[i].id == word.id) begin
            packets[i].words_left--;
            if (word.first) begin
              packets[i].command_cycle = cycle;
              packets[i].quiet_at_command = quiet;
              command_cycles[word.id] = cycle;
              if (packets[i].code == CMD_ENABLE)
                enable_packets++;
            end
            if (word.last)
              packets[i].quiet_at_last = quiet;
            break;
          end
        end
      end

      if (cfg_out_valid && cfg_out_ready) begin
        status_taken      = 1'b1;
        status_word       = cfg_out_data;
        status_cycle      = cycle;
        status_load_cycle = word_load_cycle;
        status_fill_error = word_fill_error;
      end
      if ($isunknown(cfg_out_valid) || (cfg_out_valid && $isunknown(cfg_out_data)))
        fail("status port carries unknown bits");

      out_waiting    = cfg_out_valid && !cfg_out_ready;
      out_wait_edges = out_waiting ? out_wait_edges + 1 : 0;
      held_out_data  = cfg_out_data;
    end
  end

  // STATUS CHECKS AND DRIVE
  // Status words are judged at the falling edge, once every module has
  // handled the rising one, so the count of requests in flight is settled.
  always @(negedge clk) begin
    if (!live) begin
      forget_state();
      enable_packets = 0;
    end else if (status_taken) begin
      status_taken = 1'b0;
      check_status(status_word, status_cycle);
    end
    port_may_be_open = live && (enabled || enable_packets != 0);

    if (!rst_n) begin
      cfg_in_valid  = 1'b0;
      cfg_out_ready = 1'b0;
    end else begin
      if (!cfg_in_valid || word_taken) begin
        if (words.size() != 0 && $urandom_range(99) >= gap_percent) begin
          cfg_in_valid = 1'b1;
          cfg_in_data  = words[0].data;
        end else begin
          cfg_in_valid = 1'b0;
        end
      end
      cfg_out_ready = !out_hold && $urandom_range(99) < out_ready_percent;
    end
  end

  function automatic string name_of(input logic [3:0] code);
    case (code)
      CMD_ENABLE:      return "ENABLE";
      CMD_DISABLE:     return "DISABLE";
      CMD_FLUSH:       return "FLUSH";
      CMD_TABLE_BASE:  return "TABLE_BASE";
      CMD_DICT_LOAD:   return "DICT_LOAD";
      CMD_BIST_START:  return "BIST_START";
      CMD_STATUS:      return "STATUS";
      CMD_BIST_RESULT: return "BIST_RESULT";
      default:         return $sformatf("code %0h", code);
    endcase
  endfunction

  function automatic void check_field(input packet_t packet, input logic [31:0] status, input string field,
                                      input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected)
      fail($sformatf("%s (packet %0d, taken at cycle %0d) status %08h: %s is %0h, expected %0h",
                     name_of(packet.code), packet.id, packet.command_cycle, status, field, seen, expected));
  endfunction

  function automatic void check_status(input logic [31:0] status, input int unsigned received_cycle);
    packet_t packet;
    int      result;
    int      expected;
    bit      draining;
    bit      test_running;
    bit      test_may_have_ended;
    bit      idle_known;
    bit      busy_known;

    if (packets.size() == 0) begin
      fail($sformatf("status word %08h with no packet waiting for one", status));
      return;
    end
    packet = packets.pop_front();
    statuses[packet.id] = status;
    status_cycles[packet.id] = received_cycle;
    load_cycles[packet.id] = status_load_cycle;
    if (packet.words_left == packet.word_count) begin
      fail($sformatf("status word %08h before the command word of packet %0d was taken", status, packet.id));
      return;
    end
    if (packet.code == CMD_ENABLE)
      enable_packets--;
    check_field(packet, status, "command code", 32'(status[31:28]), 32'(packet.code));
    result = int'(status[27:26]);

    // Facts that hold whatever the timing. A request taken before the
    // command word and still unanswered was in flight when the packet was
    // carried out.
    busy_known   = core_in_flight != 0 && core_oldest_accept < packet.command_cycle;
    test_running = bist_running && packet.command_cycle - bist_start_cycle < BIST_MIN_CYCLES;
    test_may_have_ended = bist_running && !test_running;
    draining     = !enabled && busy_known;
    idle_known   = !enabled && !bist_running && packet.quiet_at_command && (packet.quiet_at_last || packet.words_left != 0);

    // Result
    case (packet.code)
      CMD_ENABLE:
        if (enabled || test_running || draining || !high_loaded || !low_loaded)
          expected = RESULT_REFUSED;
        else
          expected = idle_known ? RESULT_DONE : RESULT_EITHER;
      CMD_FLUSH, CMD_TABLE_BASE, CMD_DICT_LOAD, CMD_BIST_START:
        if (enabled || test_running || draining)
          expected = RESULT_REFUSED;
        else
          expected = idle_known ? RESULT_DONE : RESULT_EITHER;
      CMD_DISABLE, CMD_STATUS, CMD_BIST_RESULT:
        expected = RESULT_DONE;
      default:
        expected = RESULT_UNKNOWN;
    endcase
    if (packet.expected != RESULT_EITHER && expected != RESULT_EITHER && packet.expected != expected)
      fail($sformatf("%s (packet %0d): the test expects result %0d but the state model gives %0d",
                     name_of(packet.code), packet.id, packet.expected, expected));
    if (packet.expected != RESULT_EITHER)
      expected = packet.expected;
    if (expected == RESULT_EITHER ? result > RESULT_REFUSED : result != expected)
      check_field(packet, status, "result", 32'(result), 32'(expected));

    // State after the packet
    if (result == RESULT_DONE) begin
      case (packet.code)
        CMD_ENABLE:     enabled = 1'b1;
        CMD_DISABLE:    enabled = 1'b0;
        CMD_DICT_LOAD:
          if (packet.argument[0])
            low_loaded = 1'b1;
          else
            high_loaded = 1'b1;
        CMD_BIST_START: begin
          high_loaded      = 1'b0;
          low_loaded       = 1'b0;
          bist_running     = 1'b1;
          bist_start_cycle = packet.command_cycle;
          test_running     = 1'b1;
          test_may_have_ended = 1'b0;
        end
        default: ;
      endcase
    end

    if (test_may_have_ended && !status[BIT_BIST_RUNNING]) begin
      bist_running      = 1'b0;
      bist_done         = 1'b1;
      bist_finish_cycle = packet.command_cycle;
    end
    if (test_running && !status[BIT_BIST_RUNNING])
      fail($sformatf("memory test reported finished %0d cycles after its start, under %0d",
                     packet.command_cycle - bist_start_cycle, BIST_MIN_CYCLES));
    if (bist_running && status[BIT_BIST_RUNNING] && packet.command_cycle - bist_start_cycle > BIST_MAX_CYCLES)
      fail($sformatf("memory test still running %0d cycles after its start", packet.command_cycle - bist_start_cycle));

    idle_known = !enabled && !bist_running && packet.quiet_at_command && packet.quiet_at_last;
    check_field(packet, status, "enabled", 32'(status[BIT_ENABLED]), 32'(enabled));
    if (enabled || test_running || busy_known)
      check_field(packet, status, "idle", 32'(status[BIT_IDLE]), 32'(1'b0));
    else if (idle_known)
      check_field(packet, status, "idle", 32'(status[BIT_IDLE]), 32'(1'b1));
    if (!test_may_have_ended)
      check_field(packet, status, "memory test running", 32'(status[BIT_BIST_RUNNING]), 32'(bist_running));
    check_field(packet, status, "memory test finished", 32'(status[BIT_BIST_DONE]), 32'(bist_done));

    if (packet.code == CMD_BIST_RESULT) begin
      if (!bist_running)
        check_field(packet, status, "failure bits", 32'(status[21:0]), 32'(bist_done ? bist_fail_expected : 22'd0));
    end else begin
      if (bist_done && !bist_running)
        check_field(packet, status, "all macros passed", 32'(status[BIT_BIST_PASSED]), 32'(bist_fail_expected == '0));
      check_field(packet, status, "high dictionary loaded", 32'(status[BIT_HIGH_LOADED]), 32'(high_loaded));
      check_field(packet, status, "low dictionary loaded", 32'(status[BIT_LOW_LOADED]), 32'(low_loaded));
      if (status[BIT_FILL_ERROR] !== status_fill_error)
        fail($sformatf("%s (packet %0d, status loaded at edge %0d) status %08h: fill error is %0b, expected %0b (last errored beat at edge %0d)",
                       name_of(packet.code), packet.id, status_load_cycle, status, status[BIT_FILL_ERROR],
                       status_fill_error, error_beat_cycle));
      check_field(packet, status, "bits 17 to 0", 32'(status[17:0]), 32'(18'd0));
    end
  endfunction

endmodule
