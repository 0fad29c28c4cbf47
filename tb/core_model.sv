// Fetch unit of the DSP core: issues line requests and checks every response.
`timescale 1ns/1ps
module core_model
  import cdu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         live,
  input  int unsigned  cycle,

  output logic         fetch_req_valid,
  input  logic         fetch_req_ready,
  output logic [16:0]  fetch_req_addr,
  input  logic         fetch_rsp_valid,
  input  logic         fetch_rsp_error,
  input  logic [255:0] fetch_rsp_data,

  input  logic         beat_taken,
  input  logic [31:0]  beat_address,
  input  int           flash_outstanding,
  input  logic         port_may_be_open,   // from the configuration model
  output int           in_flight = 0,
  output int unsigned  oldest_accept_cycle = 0
);

  typedef struct {
    logic [16:0] address;
    check_t      check;
    logic [16:0] data_address;
    expect_t     expect_kind;
  } request_t;

  typedef struct {
    request_t    request;
    int unsigned accept_cycle;
    bit          uncontended;
  } accepted_t;

  // CASE DATA
  logic [255:0] lines       [0:MAX_LINES-1];
  logic         line_errors [0:MAX_LINES-1];
  logic [127:0] image       [0:MAX_FLASH_BEATS-1];
  int unsigned  line_count = 0;
  logic [31:0]  table_base = '0;
  int unsigned  size_bytes = 0;

  // SETTINGS
  int           gap_percent = 0;
  bit           armed_beats [logic [31:0]];

  // STATE
  request_t    waiting[$];
  accepted_t   pending[$];
  int unsigned beat_cycle     [logic [31:0]];
  int unsigned response_cycle [logic [16:0]];
  real         response_time  [logic [16:0]];
  int unsigned response_order [logic [16:0]];      // number of the response in the run
  int unsigned accept_count      = 0;
  int unsigned response_count    = 0;
  int unsigned error_count       = 0;
  int unsigned max_in_flight     = 0;
  int unsigned last_accept_cycle = 0;
  int          hit_latency_max   = -1;
  int          miss_latency_max  = -1;
  int unsigned hit_samples       = 0;
  int unsigned miss_samples      = 0;
  bit          request_taken     = 1'b0;

  initial begin
    fetch_req_valid = 1'b0;
    fetch_req_addr  = '0;
  end

  // CASE FILES
  task automatic load(input string folder, input int unsigned lines_in_case, input logic [31:0] base,
                      input int unsigned bytes);
    for (int i = 0; i < MAX_FLASH_BEATS; i++)
      image[i] = '1;
    for (int i = 0; i < MAX_LINES; i++) begin
      lines[i] = '0;
      line_errors[i] = 1'b1;
    end
    $readmemh({folder, "/flash.hex"}, image);
    $readmemh({folder, "/lines.hex"}, lines);
    $readmemh({folder, "/errors.hex"}, line_errors);
    line_count = lines_in_case;
    table_base = base;
    size_bytes = bytes;
  endtask

  // FLASH LAYOUT
  function automatic logic [7:0] flash_byte(input logic [31:0] address);
    if (address >= size_bytes)
      return 8'hFF;
    return image[address >> 4][8 * address[3:0] +: 8];
  endfunction

  function automatic logic [127:0] entry_of(input logic [16:0] address);
    return image[(table_base + BEAT_BYTES * address[16:4]) >> 4];
  endfunction

  function automatic logic [31:0] line_start(input logic [16:0] address);
    logic [127:0] entry = entry_of(address);
    logic [31:0] start = entry[31:0];
    for (int j = 0; j < int'(address[3:0]); j++)
      start += 32'(entry[32 + 6 * j +: 6]);
    return start;
  endfunction

  // Decoded length from the class tags, used for line 15.
  function automatic int decoded_length(input logic [31:0] start);
    int position = 0;
    for (int half = 0; half < 16; half++) begin
      logic [31:0] bit_address = start + 32'(position / 8);
      position += flash_byte(bit_address)[position % 8] ? 17 : 9;
    end
    return position / 8;
  endfunction

  function automatic int line_length(input logic [16:0] address);
    logic [127:0] entry = entry_of(address);
    if (address[3:0] == 4'hF)
      return decoded_length(line_start(address));
    return int'(entry[32 + 6 * address[3:0] +: 6]);
  endfunction

  function automatic logic [31:0] entry_address(input logic [16:0] address);
    return table_base + BEAT_BYTES * address[16:4];
  endfunction

  function automatic logic [31:0] first_beat(input logic [16:0] address);
    return line_start(address) & ~32'hF;
  endfunction

  function automatic logic [31:0] last_beat(input logic [16:0] address);
    return (line_start(address) + line_length(address) - 1) & ~32'hF;
  endfunction

  function automatic bit uses_armed_beat(input logic [16:0] address);
    if (armed_beats.exists(entry_address(address)))
      return 1'b1;
    if (line_errors[address])
      return 1'b0;
    for (logic [31:0] beat = first_beat(address); beat <= last_beat(address); beat += BEAT_BYTES)
      if (armed_beats.exists(beat))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit fetched_since(input logic [31:0] beat, input int unsigned since);
    return beat_cycle.exists(beat) && beat_cycle[beat] >= since;
  endfunction

  // CONTROL FROM THE TESTS
  function automatic void fetch(input logic [16:0] address, input expect_t expect_kind = EXPECT_ANY);
    if (32'(address) >= line_count)
      fail($sformatf("test asks for line %05h beyond the case's %0d lines", address, line_count));
    waiting.push_back('{address: address, check: CHECK_LINE, data_address: address, expect_kind: expect_kind});
  endfunction

  function automatic void fetch_checked(input logic [16:0] address, input check_t check,
                                        input logic [16:0] data_address = '0);
    waiting.push_back('{address: address, check: check, data_address: data_address, expect_kind: EXPECT_ANY});
  endfunction

  function automatic void arm(input logic [31:0] address);
    armed_beats[address & ~32'hF] = 1'b1;
  endfunction

  function automatic void disarm();
    armed_beats.delete();
  endfunction

  function automatic bit done();
    return waiting.size() == 0 && pending.size() == 0;
  endfunction

  task automatic wait_done(input int unsigned limit = 20000);
    int unsigned start = cycle;
    while (!done()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d requests waiting and %0d in flight after %0d cycles",
                       waiting.size(), pending.size(), limit));
        $finish;
      end
    end
    @(negedge clk);
  endtask

  task automatic single(input logic [16:0] address, input expect_t expect_kind = EXPECT_ANY);
    wait_done();
    while (flash_outstanding != 0)
      @(negedge clk);
    fetch(address, expect_kind);
    wait_done();
  endtask

  // REQUEST PORT
  always @(negedge clk) begin
    if (!rst_n) begin
      fetch_req_valid = 1'b0;
    end else if (!fetch_req_valid || request_taken) begin
      if (waiting.size() != 0 && $urandom_range(99) >= gap_percent) begin
        fetch_req_valid = 1'b1;
        fetch_req_addr  = waiting[0].address;
      end else begin
        fetch_req_valid = 1'b0;
      end
    end
  end

  // ACCEPT AND RESPONSE CHECKS
  always @(posedge clk) begin
    request_taken = 1'b0;
    if (!rst_n)
      waiting.delete();
    if (!live) begin
      pending.delete();
    end else begin
      if (beat_taken)
        beat_cycle[beat_address] = cycle;

      if (fetch_rsp_valid)
        check_response();

      if (!port_may_be_open && fetch_req_ready)
        fail("fetch_req_ready is high while the fetch port must be closed");

      if (fetch_req_valid && fetch_req_ready) begin
        pending.push_back('{request: waiting[0], accept_cycle: cycle,
                            uncontended: pending.size() == 0 && flash_outstanding == 0});
        void'(waiting.pop_front());
        request_taken = 1'b1;
        accept_count++;
        last_accept_cycle = cycle;
        if (pending.size() > max_in_flight)
          max_in_flight = pending.size();
        if (pending.size() > MAX_IN_FLIGHT)
          fail($sformatf("%0d requests in flight, more than %0d", pending.size(), MAX_IN_FLIGHT));
      end
    end
    in_flight = pending.size();
    oldest_accept_cycle = pending.size() != 0 ? pending[0].accept_cycle : cycle;
  end

  function automatic void check_response();
    accepted_t   entry;
    logic [16:0] address;
    logic [16:0] data_address;
    bit          error_expected;
    bit          line_fetched;
    bit          entry_fetched;

    response_count++;
    if ($isunknown({fetch_rsp_error, fetch_rsp_data})) begin
      fail("fetch response carries unknown bits");
    end
    if (pending.size() == 0) begin
      fail("fetch response with no request in flight");
      return;
    end
    entry = pending.pop_front();
    address = entry.request.address;
    data_address = entry.request.check == CHECK_DATA_OF ? entry.request.data_address : address;
    response_cycle[address] = cycle;
    response_time[address]  = $realtime;
    response_order[address] = response_count;
    if (fetch_rsp_error)
      error_count++;

    // Data and error
    case (entry.request.check)
      CHECK_LINE:    error_expected = line_errors[address] || uses_armed_beat(address);
      CHECK_ERROR:   error_expected = 1'b1;
      CHECK_DATA_OF: error_expected = line_errors[data_address];
      default:       error_expected = fetch_rsp_error;
    endcase
    if (fetch_rsp_error != error_expected) begin
      fail($sformatf("line %05h (accepted at cycle %0d) answered with error %0b, expected %0b",
                     address, entry.accept_cycle, fetch_rsp_error, error_expected));
    end else if (fetch_rsp_error && fetch_rsp_data != '0) begin
      fail($sformatf("line %05h answered with the error and nonzero data", address));
    end else if (!fetch_rsp_error && entry.request.check != CHECK_NONE && fetch_rsp_data != lines[data_address]) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (fetch_rsp_data[32 * slot +: 32] != lines[data_address][32 * slot +: 32]) begin
          fail($sformatf("line %05h (accepted at cycle %0d) slot %0d is %08h, expected %08h",
                         address, entry.accept_cycle, slot, fetch_rsp_data[32 * slot +: 32],
                         lines[data_address][32 * slot +: 32]));
          break;
        end
      end
    end

    // Hit or miss, from the beats read since the accept
    if (entry.request.check != CHECK_LINE || line_errors[address])
      return;
    line_fetched = 1'b0;
    for (logic [31:0] beat = first_beat(address); beat <= last_beat(address); beat += BEAT_BYTES)
      line_fetched |= fetched_since(beat, entry.accept_cycle);
    entry_fetched = fetched_since(entry_address(address), entry.accept_cycle);
    if (entry.request.expect_kind == EXPECT_HIT && line_fetched)
      fail($sformatf("line %05h should have been a hit but was read from flash", address));
    if (entry.request.expect_kind == EXPECT_MISS && !line_fetched)
      fail($sformatf("line %05h should have been a miss but no beat of it was read", address));

    // Latency, counted only without contention
    if (!entry.uncontended || fetch_rsp_error)
      return;
    if (!line_fetched) begin
      hit_samples++;
      if (int'(cycle - entry.accept_cycle) > hit_latency_max)
        hit_latency_max = cycle - entry.accept_cycle;
    end else if (!entry_fetched && address[3:0] != 4'hF) begin
      miss_samples++;
      if (int'(cycle - beat_cycle[last_beat(address)]) > miss_latency_max)
        miss_latency_max = cycle - beat_cycle[last_beat(address)];
    end
  endfunction

endmodule
