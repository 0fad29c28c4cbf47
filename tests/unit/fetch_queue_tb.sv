// Self-checking test of the fetch queue.
module fetch_queue_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic test_enable = 1'b0;

  always #5 clk = !clk;

  logic        fetch_req_valid = 1'b0;
  logic        fetch_req_ready;
  logic [16:0] fetch_req_addr = '0;
  logic        enable = 1'b0;
  logic        lookup_valid;
  logic [16:0] lookup_addr;
  logic        lookup_hit;
  logic        lookup_pending;
  logic [5:0]  lookup_entry;
  logic        line_done_valid = 1'b0;
  logic [5:0]  line_done_entry = '0;
  logic        line_done_error = 1'b0;
  logic        line_fail_valid = 1'b0;
  logic [5:0]  line_fail_entry = '0;
  logic        rsp_cmd_valid;
  logic [1:0]  rsp_cmd_kind;
  logic [5:0]  rsp_cmd_entry;
  logic [63:0] pinned;
  logic        quiet;

  fetch_queue u_fetch_queue (.*);

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_PASS  = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;

  typedef enum logic [1:0] {HIT, PENDING, MISS} outcome_t;

  int errors = 0;
  int cycle = 0;
  int unsigned random_state = 9;
  int request_percent = 60;
  int event_delay = 30;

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
  // REQUEST PLAN
  // ---------------------------------------------------------------------------
  // Request n has address n. Its lookup outcome, entry and line event are
  // chosen when it is sent.
  localparam int MAX_REQUESTS = 4096;

  outcome_t outcome     [MAX_REQUESTS];
  int       entry_of    [MAX_REQUESTS];
  logic     errored     [MAX_REQUESTS];
  int       lookup_time [MAX_REQUESTS];
  int       event_time  [64];                      // cycle of the entry's line event, -1 when none is due
  logic     event_error [64];
  logic     event_fail  [64];
  int       done_time   [64];                      // cycle of the entry's last clean line event
  int       references  [64];                      // requests in flight that refer to the entry
  int       sent;
  int       answered;
  int       landed;

  // The outcome is planned at the accept edge and held for the lookup cycle.
  outcome_t planned_outcome;
  int       planned_entry;

  assign lookup_hit     = lookup_valid && planned_outcome == HIT;
  assign lookup_pending = lookup_valid && planned_outcome == PENDING;
  assign lookup_entry   = 6'(planned_entry);

  task automatic plan_request(input int number);
    int entry;
    int kind;
    kind = int'(next_random() % 3);
    errored[number] = 1'b0;
    if (kind == 1) begin
      // Pending: join a line whose event is due after the lookup, or in its cycle.
      for (int e = 0; e < 64; e++) begin
        if (event_time[e] >= cycle + 1) begin
          outcome[number]  = PENDING;
          entry_of[number] = e;
          errored[number]  = event_error[e] || event_fail[e];
          return;
        end
      end
    end
    if (kind == 2) begin
      // A miss allocates only an entry that no request in flight refers to.
      entry = int'(next_random() % 64);
      if (event_time[entry] < 0 && references[entry] == 0) begin
        outcome[number]     = MISS;
        entry_of[number]    = entry;
        event_time[entry]   = cycle + 2 + int'(next_random() % event_delay);
        event_error[entry]  = next_random() % 8 == 0;
        event_fail[entry]   = !event_error[entry] && next_random() % 8 == 0;
        errored[number]     = event_error[entry] || event_fail[entry];
        return;
      end
    end
    outcome[number]  = HIT;
    entry_of[number] = int'(next_random() % 64);
  endtask

  // CORE
  always @(posedge clk) begin
    if (reset) begin
      fetch_req_valid <= 1'b0;
      sent = 0;
      for (int e = 0; e < 64; e++) begin
        event_time[e] = -1;
        done_time[e]  = -1000;
        references[e] = 0;
      end
    end else begin
      if (fetch_req_valid && fetch_req_ready) begin
        plan_request(sent);
        references[entry_of[sent]]++;
        planned_outcome   <= outcome[sent];
        planned_entry     <= entry_of[sent];
        lookup_time[sent] = cycle + 1;
        sent++;
      end
      if (fetch_req_valid && !fetch_req_ready) begin
      end else if (sent < MAX_REQUESTS && next_random() % 100 < request_percent) begin
        fetch_req_valid <= 1'b1;
        fetch_req_addr  <= 17'(sent);
      end else begin
        fetch_req_valid <= 1'b0;
      end
    end
  end

  // LINE EVENTS
  always @(posedge clk) begin
    line_done_valid <= 1'b0;
    line_fail_valid <= 1'b0;
    if (!reset) begin
      for (int e = 0; e < 64; e++) begin
        if (event_time[e] >= 0 && event_time[e] <= cycle + 1) begin
          if (event_fail[e]) begin
            line_fail_valid <= 1'b1;
            line_fail_entry <= 6'(e);
          end else begin
            line_done_valid <= 1'b1;
            line_done_entry <= 6'(e);
            line_done_error <= event_error[e];
          end
          event_time[e] = -1;
          if (!event_error[e] && !event_fail[e]) begin
            done_time[e] = cycle + 1;
          end
          break;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // COMMAND CHECKS
  // ---------------------------------------------------------------------------
  int lands [int];
  int last_land;
  int in_flight;
  int most_in_flight;
  int prompt_hits;

  always @(posedge clk) begin
    if (reset) begin
      answered       = 0;
      landed         = 0;
      last_land      = -1;
      in_flight      = 0;
      most_in_flight = 0;
      prompt_hits    = 0;
    end else begin
      if (fetch_req_valid && fetch_req_ready) begin
        in_flight++;
      end

      if (rsp_cmd_valid) begin
        int land;
        land = cycle + (rsp_cmd_kind == KIND_READ ? 2 : 0);
        lands[land] = lands.exists(land) ? lands[land] + 1 : 1;
        if (land <= last_land) begin
          fail($sformatf("request %0d lands at cycle %0d, not after the one before it at %0d", answered, land,
                         last_land));
        end
        last_land = land;
        if (answered >= sent) begin
          fail("command without a request");
        end else begin
          if (32'(rsp_cmd_entry) != entry_of[answered]) begin
            fail($sformatf("request %0d: command for entry %0d, expected %0d", answered, rsp_cmd_entry,
                           entry_of[answered]));
          end
          if (errored[answered] && outcome[answered] != HIT) begin
            if (rsp_cmd_kind != KIND_ERROR) begin
              fail($sformatf("request %0d: kind %0d, expected an error", answered, rsp_cmd_kind));
            end
          end else if (rsp_cmd_kind == KIND_ERROR) begin
            fail($sformatf("request %0d: error without cause", answered));
          end else if (rsp_cmd_kind == KIND_PASS) begin
            if (outcome[answered] == HIT || !line_done_valid || line_done_error || line_done_entry != rsp_cmd_entry) begin
              fail($sformatf("request %0d: pass-through without its line", answered));
            end
          end else if (outcome[answered] != HIT && done_time[entry_of[answered]] > cycle) begin
            fail($sformatf("request %0d: buffer read before its line", answered));
          end
          if (rsp_cmd_kind == KIND_READ && line_done_valid && !line_done_error) begin
            fail("buffer read beside a line write");
          end
          if (outcome[answered] == HIT && cycle == lookup_time[answered] + 1) begin
            prompt_hits++;
          end
        end
        if (answered < sent) begin
          references[entry_of[answered]]--;
        end
        answered++;
      end

      if (lands.exists(cycle)) begin
        landed += lands[cycle];
        in_flight -= lands[cycle];
        if (lands[cycle] > 1) begin
          fail($sformatf("%0d responses land at cycle %0d", lands[cycle], cycle));
        end
      end
      if (in_flight > most_in_flight) begin
        most_in_flight = in_flight;
      end
      if (in_flight > 32) begin
        fail($sformatf("%0d requests in flight", in_flight));
      end
    end
  end

  // A hit alone in the queue is read in the cycle after its lookup.
  int prompt_number = -1;

  always @(posedge clk) begin
    if (prompt_number >= 0 && !(rsp_cmd_valid && rsp_cmd_kind == KIND_READ && 32'(rsp_cmd_entry) == entry_of[prompt_number])
        && !(line_done_valid && !line_done_error)) begin
      fail($sformatf("hit %0d alone in the queue was not read in the next cycle", prompt_number));
    end
    prompt_number = -1;
    if (!reset && lookup_valid && lookup_hit && answered == int'(lookup_addr) && !rsp_cmd_valid) begin
      prompt_number = int'(lookup_addr);
    end
  end

  // ---------------------------------------------------------------------------
  // SEQUENCE
  // ---------------------------------------------------------------------------
  task automatic drain(input string step);
    int waited;
    waited = 0;
    while (!(landed == sent && !fetch_req_valid) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 5000) begin
      fail($sformatf("%s: %0d of %0d requests answered", step, landed, sent));
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (3) @(posedge clk);
    if (fetch_req_ready) begin
      fail("ready while disabled");
    end
    enable <= 1'b1;

    // MIXED TRAFFIC
    repeat (3000) @(posedge clk);
    request_percent = 0;
    drain("mixed traffic");

    // LONG MISSES FILL THE QUEUE
    event_delay     = 200;
    request_percent = 100;
    repeat (1500) @(posedge clk);
    request_percent = 0;
    drain("full queue");
    if (most_in_flight != 32) begin
      fail($sformatf("at most %0d requests were in flight, expected 32", most_in_flight));
    end

    // DISABLE
    enable <= 1'b0;
    repeat (2) @(posedge clk);
    if (fetch_req_ready || !quiet) begin
      fail("ready or busy after disable");
    end

    $display("fetch_queue_tb: %0d requests, %0d hits read in the cycle after lookup, at most %0d in flight",
             sent, prompt_hits, most_in_flight);
    if (prompt_hits == 0) begin
      fail("no hit was read in the cycle after its lookup");
    end
    if (errors == 0) begin
      $display("fetch_queue_tb: PASS");
    end else begin
      $display("fetch_queue_tb: %0d errors: FAIL", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    fail("watchdog");
    $display("fetch_queue_tb: watchdog: FAIL");
    $finish;
  end

endmodule
