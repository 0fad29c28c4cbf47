// Four-state run of the unit from an unknown start, judging its control outputs after a minimum reset.
`timescale 1ns/1ps
module xcheck_tb;
  import cdu_tb_pkg::*;

  localparam real PERIOD_NS    = 6.25;
  localparam int  RESET_CYCLES = 3;                // the specification's minimum
  localparam int  WAIT_LIMIT   = 5000;

  // CLOCK AND RESET
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  int unsigned edge_count = 0;
  int unsigned first_low_edge = 0;
  logic [2:0]  reset_history = 3'b000;
  logic        live;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk) begin
    edge_count    <= edge_count + 1;
    reset_history <= {reset_history[1:0], rst_n};
    if (!rst_n && first_low_edge == 0)
      first_low_edge <= edge_count + 1;
  end

  assign live = rst_n && reset_history == 3'b111;

  // DUT PORTS
  logic         fetch_req_valid = 1'b0;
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
  logic [127:0] flash_rdata;
  logic [1:0]   flash_rresp;
  logic         flash_rlast;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_ready;
  logic [31:0]  cfg_in_data;
  logic         cfg_out_valid;
  logic         cfg_out_ready;
  logic [31:0]  cfg_out_data;
  logic [7:0]   scan_out;

  // Data inputs are unknown whenever their valid is low, so a control path
  // that looks at unqualified data shows up as an unknown output.
  logic [16:0]  fetch_addr_driven = '0;
  logic [31:0]  cfg_data_driven = '0;

  assign fetch_req_addr = fetch_req_valid ? fetch_addr_driven : 'x;
  assign cfg_in_data    = cfg_in_valid ? cfg_data_driven : 'x;
  assign cfg_out_ready  = rst_n;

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
    .fill_rdata      (fill_rvalid ? flash_rdata : 128'bx),
    .fill_rresp      (fill_rvalid ? flash_rresp : 2'bx),
    .fill_rlast      (fill_rvalid ? flash_rlast : 1'bx),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_in_data     (cfg_in_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_ready   (cfg_out_ready),
    .cfg_out_data    (cfg_out_data),
    .scan_en         (1'b0),
    .scan_in         (8'bx),                       // no flop may take it while scan_en is low
    .scan_out        (scan_out)
  );

  logic        beat_taken;
  logic [31:0] beat_address;
  int          flash_outstanding;

  flash_model flash (
    .clk          (clk),
    .rst_n        (rst_n),
    .live         (live),
    .cycle        (edge_count),
    .fill_arvalid (fill_arvalid),
    .fill_arready (fill_arready),
    .fill_araddr  (fill_araddr),
    .fill_arlen   (fill_arlen),
    .fill_rvalid  (fill_rvalid),
    .fill_rready  (fill_rready),
    .fill_rdata   (flash_rdata),
    .fill_rresp   (flash_rresp),
    .fill_rlast   (flash_rlast),
    .beat_taken   (beat_taken),
    .beat_address (beat_address),
    .outstanding  (flash_outstanding)
  );

  // CONTROL OUTPUT CHECK
  // Control registers take their reset values at the second edge after rst_n
  // is first sampled low, so from the third edge on every control output must
  // be known. At the second edge some must still be unknown, or the start was
  // not unknown and the run proves nothing.
  logic [14:0] control;
  int unsigned judged_edges = 0;
  int unsigned unknown_edges = 0;
  bit          start_unknown = 1'b0;

  assign control = {fetch_req_ready, fetch_rsp_valid, fetch_rsp_error, fill_arvalid, fill_rready,
                    cfg_in_ready, cfg_out_valid, scan_out};

  always @(posedge clk) begin
    if (first_low_edge != 0 && edge_count + 1 == first_low_edge + 2)
      start_unknown = $isunknown(control);
    if (first_low_edge != 0 && edge_count + 1 >= first_low_edge + 3) begin
      judged_edges++;
      if ($isunknown(control)) begin
        unknown_edges++;
        if (unknown_edges <= 10)
          $error("XCHECK edge %0d: fetch_req_ready %b fetch_rsp_valid %b fetch_rsp_error %b fill_arvalid %b fill_rready %b cfg_in_ready %b cfg_out_valid %b scan_out %b",
                 edge_count + 1, fetch_req_ready, fetch_rsp_valid, fetch_rsp_error, fill_arvalid, fill_rready,
                 cfg_in_ready, cfg_out_valid, scan_out);
      end
    end
  end

  // CLOCK GATES
  // Every clock_gate instance carries a clock_gate_check, which counts itself here.
  int unsigned gates_bound = 0;
  int unsigned gates_checked = 0;
  int unsigned gate_unknown_samples = 0;

  // FETCH PORT
  logic [16:0] requests[$];
  int unsigned accepted = 0;
  int unsigned responses = 0;
  int unsigned errors = 0;
  int unsigned total_responses = 0;
  bit          request_taken = 1'b0;

  always @(posedge clk) begin
    request_taken = fetch_req_valid && fetch_req_ready === 1'b1;
    if (!live) begin
      accepted  = 0;
      responses = 0;
    end else begin
      if (request_taken) begin
        accepted++;
        void'(requests.pop_front());
      end
      if (fetch_rsp_valid === 1'b1) begin
        responses++;
        total_responses++;
        if (fetch_rsp_error === 1'b1)
          errors++;
      end
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      requests.delete();
      fetch_req_valid = 1'b0;
    end else if (!fetch_req_valid || request_taken) begin
      fetch_req_valid = requests.size() != 0;
      if (requests.size() != 0)
        fetch_addr_driven = requests[0];
    end
  end

  task automatic fetch_lines(input int first, input int count, input int step = 1);
    for (int i = 0; i < count; i++)
      requests.push_back(17'(first + step * i));
  endtask

  task automatic wait_responses();
    int unsigned start = edge_count;
    while (requests.size() != 0 || responses != accepted) begin
      @(negedge clk);
      if (edge_count - start > WAIT_LIMIT) begin
        $error("XCHECK: %0d requests waiting and %0d unanswered after %0d cycles",
               requests.size(), accepted - responses, WAIT_LIMIT);
        $finish;
      end
    end
  endtask

  // CONFIGURATION LINK
  logic [31:0] last_status;
  int unsigned statuses = 0;

  always @(posedge clk) begin
    if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
      last_status = cfg_out_data;
      statuses++;
    end
  end

  task automatic send_word(input logic [31:0] data);
    int unsigned start = edge_count;
    @(negedge clk);
    cfg_in_valid    = 1'b1;
    cfg_data_driven = data;
    do begin
      @(posedge clk);
      if (edge_count - start > WAIT_LIMIT) begin
        $error("XCHECK: configuration word %08h not taken after %0d cycles", data, WAIT_LIMIT);
        $finish;
      end
    end while (cfg_in_ready !== 1'b1);
    @(negedge clk);
    cfg_in_valid = 1'b0;
  endtask

  task automatic packet_words(input logic [3:0] code, input logic [27:0] argument, input logic [31:0] data[$],
                              input int expected = RESULT_DONE);
    int unsigned count = statuses;
    int unsigned start = edge_count;
    send_word({code, argument});
    foreach (data[i])
      send_word(data[i]);
    while (statuses == count) begin
      @(negedge clk);
      if (edge_count - start > WAIT_LIMIT) begin
        $error("XCHECK: no status word for command %0h", code);
        $finish;
      end
    end
    if (last_status[31:28] != code || int'(last_status[27:26]) != expected)
      $error("XCHECK: command %0h answered with status %08h, expected result %0d", code, last_status, expected);
  endtask

  task automatic packet(input logic [3:0] code, input int expected = RESULT_DONE);
    logic [31:0] none[$];
    packet_words(code, '0, none, expected);
  endtask

  // CASE FILES
  logic [31:0] params [0:15];
  logic [15:0] dict_high [256];
  logic [15:0] dict_low [256];

  task automatic configure();
    logic [31:0] words[$];
    words.push_back(params[0]);
    packet_words(CMD_TABLE_BASE, '0, words);
    words.delete();
    foreach (dict_high[i])
      words.push_back({16'd0, dict_high[i]});
    packet_words(CMD_DICT_LOAD, 28'd0, words);
    words.delete();
    foreach (dict_low[i])
      words.push_back({16'd0, dict_low[i]});
    packet_words(CMD_DICT_LOAD, 28'd1, words);
    packet(CMD_ENABLE);
  endtask

  task automatic minimum_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
  endtask

  // TRAFFIC
  initial begin
    int unsigned responses_before;

    $readmemh("tests/cases/main/params.hex", params);
    $readmemh("tests/cases/main/dict_high.hex", dict_high);
    $readmemh("tests/cases/main/dict_low.hex", dict_low);
    flash.load("tests/cases/main", params[5], params[0], params[1] / 16);

    // Reset from time 0, at its minimum length
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (!start_unknown)
      $error("XCHECK: every control output was known before reset acted, so the start was not unknown");

    packet(CMD_STATUS);
    packet(CMD_ENABLE, RESULT_REFUSED);
    configure();

    // Misses in merged bursts, hits, line 15, failing entries
    fetch_lines(16 * 30, 40);
    fetch_lines(16 * 30, 10, 4);
    fetch_lines(16 * 12 + 15, 1);
    fetch_lines(16 * 260, 4);
    wait_responses();

    // Disable with requests in flight, then drain
    fetch_lines(16 * 70, 24);
    repeat (20) @(negedge clk);
    packet(CMD_DISABLE);
    wait_responses();
    repeat (50) @(negedge clk);
    packet(CMD_STATUS);
    if (!last_status[BIT_IDLE])
      $error("XCHECK: unit not idle after the drain, status %08h", last_status);

    // Memory test, which leaves the dictionaries to be loaded again
    packet(CMD_BIST_START);
    repeat (BIST_MAX_CYCLES) @(negedge clk);
    packet(CMD_BIST_RESULT);
    configure();

    // Reset at its minimum length in the middle of a fill stream
    responses_before = total_responses;
    fetch_lines(16 * 90, 48);
    wait (beat_taken === 1'b1 && total_responses > responses_before + 4);
    minimum_reset();
    packet(CMD_STATUS);
    configure();
    fetch_lines(16 * 91, 20);
    fetch_lines(16 * 91, 5);
    wait_responses();

    $display("xcheck: %0d edges judged, %0d with an unknown control output, %0d responses, %0d with the error, %0d status words",
             judged_edges, unknown_edges, total_responses, errors, statuses);
    if (total_responses < 100 || errors == 0)
      $error("XCHECK: the traffic did not run as planned");
    $display("xcheck: %0d clock gates checked, %0d unknown enable or gated clock samples",
             gates_checked, gate_unknown_samples);
    if (gates_checked == 0 || gates_checked != gates_bound)
      $error("XCHECK: %0d clock gates in the design, %0d of them checked", gates_bound, gates_checked);
    if (unknown_edges == 0 && gate_unknown_samples == 0 && gates_checked != 0 && gates_checked == gates_bound &&
        start_unknown && failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

// Enable and gated clock of one clock gate, judged from the same edge as the control outputs. The enable is
// taken at the rising edge, before the flops behind it move. The gated clock is taken 1 ns into the high
// phase, because an unknown latch shows on it only while clk is high, and at every change.
module clock_gate_check (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  bit    counted = 1'b0;
  string gate_path;

  initial begin
    gate_path = $sformatf("%m");
    xcheck_tb.gates_bound++;
  end

  task automatic report(input int unsigned edge_number, input string what);
    xcheck_tb.gate_unknown_samples++;
    if (xcheck_tb.gate_unknown_samples <= 10)
      $error("XCHECK gate %s edge %0d: %s, enable %b gated_clk %b", gate_path, edge_number, what, enable, gated_clk);
  endtask

  // At a rising edge the bench's counter still holds the previous edge's number.
  always @(posedge clk) begin
    if (xcheck_tb.first_low_edge != 0 && xcheck_tb.edge_count + 1 >= xcheck_tb.first_low_edge + 3) begin
      if (!counted) begin
        counted = 1'b1;
        xcheck_tb.gates_checked++;
      end
      if ($isunknown(enable))
        report(xcheck_tb.edge_count + 1, "at the edge");
      #1ns;
      if ($isunknown(gated_clk))
        report(xcheck_tb.edge_count, "in the high phase");
    end
  end

  always @(gated_clk) begin
    if (counted && $isunknown(gated_clk))
      report(xcheck_tb.edge_count, "on a change");
  end

endmodule

bind clock_gate clock_gate_check u_clock_gate_check (
  .clk       (clk),
  .enable    (enable),
  .gated_clk (gated_clk)
);
