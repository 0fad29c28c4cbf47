// Configuration packets, dictionary loads and status words of the configuration link.
module config_unit (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // CONFIGURATION LINK
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [31:0] cfg_out_data,

  // UNIT CONTROL
  output logic        enabled,
  output logic        flush,
  output logic [27:0] table_base,                  // byte address bits [31:4]
  input  logic        fetch_open,                  // fetch_req_ready
  input  logic        traffic_quiet,

  // DICTIONARY WRITES TO EVERY LANE
  output logic        dict_write_valid,
  output logic        dict_write_select,
  output logic [7:0]  dict_write_address,
  output logic [15:0] dict_write_data,

  // MEMORY TEST
  output logic        bist_start,
  input  logic        bist_running,
  input  logic        bist_finished,
  input  logic [21:0] bist_failures,

  // FILL ERRORS
  input  logic        fill_error_beat
);

  localparam logic [3:0] ENABLE      = 4'h1;
  localparam logic [3:0] DISABLE     = 4'h2;
  localparam logic [3:0] FLUSH       = 4'h3;
  localparam logic [3:0] TABLE_BASE  = 4'h4;
  localparam logic [3:0] DICT_LOAD   = 4'h5;
  localparam logic [3:0] BIST_START  = 4'h6;
  localparam logic [3:0] STATUS      = 4'h7;
  localparam logic [3:0] BIST_RESULT = 4'h8;

  localparam logic [1:0] DONE    = 2'd0;
  localparam logic [1:0] REFUSED = 2'd1;
  localparam logic [1:0] UNKNOWN = 2'd2;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // INPUT PORT REGISTER
  logic        word_valid;
  logic [31:0] word;
  logic        consume;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= cfg_in_valid && cfg_in_ready || word_valid && !consume;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_in_ready) begin
      word <= cfg_in_data;
    end
  end

  // PACKET STATE CLOCK
  // Behind the port register, state moves only on a taken word, on the
  // answer of a waiting DISABLE and at the end of the flush, start and
  // dictionary write pulses. The dictionary write registers also copy the
  // word in other cycles, but only a copy made with a taken word is written.
  logic disable_wait;
  logic packet_clock;
  logic packet_gate_enable;

  assign packet_gate_enable = word_valid | disable_wait | flush | bist_start | dict_write_valid | reset_q;

  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (packet_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (packet_clock)
  );

  // PACKET STATE
  logic [8:0]  words_left;                         // data words still to come
  logic [3:0]  packet_command;
  logic        packet_refused;
  logic        packet_select;
  logic [7:0]  dict_address;
  logic        loaded_high;
  logic        loaded_low;

  logic        is_command;
  logic [3:0]  command;
  logic        test_running;
  logic        idle;
  logic        command_allowed;
  logic        answers;
  logic        closing;
  logic        status_load;

  assign is_command      = words_left == '0;
  assign command         = word[31:28];
  assign test_running    = bist_running || bist_start;
  assign idle            = !enabled && traffic_quiet && !test_running;
  assign command_allowed = command == ENABLE ? idle && loaded_high && loaded_low : idle;
  assign answers         = is_command ? !(command == TABLE_BASE || command == DICT_LOAD) : words_left == 9'd1;

  // A word that ends a packet waits until the status register is free.
  // DISABLE clears the enable at once but is answered only once the fetch
  // port is closed, so that its idle bit cannot miss a request that is still
  // taken at the port. No word is taken while that answer waits.
  logic disable_answer;

  assign closing        = is_command && command == DISABLE && fetch_open;
  assign consume        = word_valid && !disable_wait && (!answers || closing || !cfg_out_valid);
  assign disable_answer = disable_wait && !fetch_open && !cfg_out_valid;
  assign status_load    = consume && answers && !closing || disable_answer;

  always_ff @(posedge packet_clock) begin
    if (reset_q) begin
      disable_wait <= 1'b0;
    end else if (consume && closing) begin
      disable_wait <= 1'b1;
    end else if (disable_answer) begin
      disable_wait <= 1'b0;
    end
  end

  // ACTIONS
  logic        enabled_next;
  logic        loaded_high_next;
  logic        loaded_low_next;
  logic        bist_start_next;
  logic        flush_next;
  logic [1:0]  result;
  logic [3:0]  answered_command;

  always_comb begin
    enabled_next     = enabled;
    loaded_high_next = loaded_high;
    loaded_low_next  = loaded_low;
    bist_start_next  = 1'b0;
    flush_next       = 1'b0;
    result           = DONE;
    if (disable_wait) begin
      answered_command = DISABLE;
    end else if (is_command) begin
      answered_command = command;
    end else begin
      answered_command = packet_command;
    end

    if (consume && is_command) begin
      case (command)
        ENABLE: begin
          if (command_allowed) begin
            enabled_next = 1'b1;
            flush_next   = 1'b1;
          end else begin
            result = REFUSED;
          end
        end
        DISABLE: begin
          enabled_next = 1'b0;
        end
        FLUSH: begin
          if (command_allowed) begin
            flush_next = 1'b1;
          end else begin
            result = REFUSED;
          end
        end
        DICT_LOAD: begin
          if (command_allowed) begin
            if (word[0]) begin
              loaded_low_next = 1'b0;
            end else begin
              loaded_high_next = 1'b0;
            end
          end
        end
        BIST_START: begin
          if (command_allowed) begin
            bist_start_next  = 1'b1;
            loaded_high_next = 1'b0;
            loaded_low_next  = 1'b0;
          end else begin
            result = REFUSED;
          end
        end
        TABLE_BASE, STATUS, BIST_RESULT: begin
        end
        default: begin
          result = UNKNOWN;
        end
      endcase
    end

    if (consume && !is_command) begin
      if (packet_refused) begin
        result = REFUSED;
      end else if (packet_command == DICT_LOAD && words_left == 9'd1) begin
        if (packet_select) begin
          loaded_low_next = 1'b1;
        end else begin
          loaded_high_next = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge packet_clock) begin
    if (reset_q) begin
      words_left  <= '0;
      enabled     <= 1'b0;
      loaded_high <= 1'b0;
      loaded_low  <= 1'b0;
      table_base  <= '0;
      bist_start  <= 1'b0;
      flush       <= 1'b0;
    end else begin
      enabled     <= enabled_next;
      loaded_high <= loaded_high_next;
      loaded_low  <= loaded_low_next;
      bist_start  <= bist_start_next;
      flush       <= flush_next;
      if (consume) begin
        if (is_command) begin
          case (command)
            TABLE_BASE: words_left <= 9'd1;
            DICT_LOAD:  words_left <= 9'd256;
            default:    words_left <= '0;
          endcase
        end else begin
          words_left <= words_left - 9'd1;
          if (packet_command == TABLE_BASE && !packet_refused) begin
            table_base <= word[31:4];
          end
        end
      end
    end
  end

  always_ff @(posedge packet_clock) begin
    if (consume && is_command) begin
      packet_command <= command;
      packet_refused <= !command_allowed;
      packet_select  <= word[0];
      dict_address   <= '0;
    end else if (consume) begin
      dict_address <= dict_address + 8'd1;
    end
  end

  // DICTIONARY WRITES
  always_ff @(posedge packet_clock) begin
    if (reset_q) begin
      dict_write_valid <= 1'b0;
    end else begin
      dict_write_valid <= consume && !is_command && packet_command == DICT_LOAD && !packet_refused;
    end
  end

  always_ff @(posedge packet_clock) begin
    dict_write_select  <= packet_select;
    dict_write_address <= dict_address;
    dict_write_data    <= word[15:0];
  end

  // FILL ERROR FLAG
  // Only a FLUSH packet that is carried out clears the flag, not the flush at
  // ENABLE. An errored beat in the same cycle wins, so that no error is lost.
  // The status word takes the next value with the reset in it, which is what
  // the register loads.
  logic fill_error_seen;
  logic fill_error_clear;
  logic fill_error_next;

  assign fill_error_clear = consume && is_command && command == FLUSH && command_allowed;
  assign fill_error_next  = !reset_q && (fill_error_beat || fill_error_seen && !fill_error_clear);

  always_ff @(posedge clk) begin
    fill_error_seen <= fill_error_next;
  end

  // STATUS WORD
  // The state bits show the state after the packet, so they come from the
  // next-state values. A memory test counts as running from its start pulse.
  logic        running_next;
  logic        idle_next;
  logic [21:0] detail;

  assign running_next = test_running || bist_start_next;
  assign idle_next    = !enabled_next && traffic_quiet && !running_next;

  always_comb begin
    if (answered_command == BIST_RESULT) begin
      detail = bist_failures;
    end else begin
      detail = {bist_finished && bist_failures == '0, loaded_high_next, loaded_low_next, fill_error_next, 18'd0};
    end
  end

  // cfg_out_ready reaches the valid register through one gate, because a
  // registered copy would see the handshake one cycle late.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      cfg_out_valid <= 1'b0;
    end else if (status_load) begin
      cfg_out_valid <= 1'b1;
    end else if (cfg_out_ready) begin
      cfg_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge packet_clock) begin
    if (status_load) begin
      cfg_out_data <= {answered_command, result, enabled_next, idle_next, running_next, bist_finished, detail};
    end
  end

  // INPUT READY
  // Ready is low while a status word waits, while the port register holds a
  // word that cannot move on and while DISABLE waits for the fetch port.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      cfg_in_ready <= 1'b0;
    end else begin
      cfg_in_ready <= !(cfg_out_valid || status_load) && !(word_valid && !consume) && !(disable_wait || consume && closing);
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
    status_load |-> !cfg_out_valid);

endmodule
