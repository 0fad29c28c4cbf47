// Self-checking test of the line tags.
module line_tags_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = !clk;

  logic        test_enable = 1'b0;
  logic        flush = 1'b0;
  logic        lookup_valid = 1'b0;
  logic [16:0] lookup_addr = '0;
  logic        lookup_hit;
  logic        lookup_pending;
  logic [5:0]  lookup_entry;
  logic        miss_valid;
  logic [16:0] miss_addr;
  logic [5:0]  miss_entry;
  logic        line_done_valid = 1'b0;
  logic [5:0]  line_done_entry = '0;
  logic        line_done_error = 1'b0;
  logic        line_fail_valid = 1'b0;
  logic [5:0]  line_fail_entry = '0;
  logic [63:0] pinned = '0;

  line_tags u_line_tags (.*);

  int errors = 0;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // REQUESTS IN FLIGHT
  // Pinned follows the held entries with the fetch queue's delay.
  int          held [64];
  logic [63:0] held_snapshot;

  always @(negedge clk) begin
    for (int e = 0; e < 64; e++) begin
      held_snapshot[e] = held[e] != 0;
    end
  end

  always @(posedge clk) begin
    pinned <= held_snapshot;
  end

  // LOOKUP
  typedef enum logic [1:0] {HIT, PENDING, MISS} outcome_t;

  outcome_t last_outcome;
  logic [5:0] last_entry;

  task automatic lookup(input logic [16:0] address, input logic hold = 1'b1);
    @(negedge clk);
    lookup_valid = 1'b1;
    lookup_addr  = address;
    @(posedge clk);
    last_entry = lookup_entry;
    if (lookup_hit && !lookup_pending && !miss_valid) begin
      last_outcome = HIT;
    end else if (lookup_pending && !lookup_hit && !miss_valid) begin
      last_outcome = PENDING;
    end else if (miss_valid && !lookup_hit && !lookup_pending) begin
      last_outcome = MISS;
      if (miss_entry != lookup_entry || miss_addr != address) begin
        fail($sformatf("miss of %h: miss port %h entry %0d, lookup entry %0d", address, miss_addr, miss_entry,
                       lookup_entry));
      end
      if (held[lookup_entry] != 0) begin
        fail($sformatf("miss of %h took entry %0d, which %0d requests hold", address, lookup_entry,
                       held[lookup_entry]));
      end
    end else begin
      fail($sformatf("lookup of %h: hit %b pending %b miss %b", address, lookup_hit, lookup_pending, miss_valid));
    end
    if (hold) begin
      held[lookup_entry]++;
    end
  endtask

  task automatic expect_outcome(input string step, input outcome_t outcome, input int entry = -1);
    if (last_outcome != outcome || (entry >= 0 && 32'(last_entry) != entry)) begin
      fail($sformatf("%s: outcome %s entry %0d, expected %s entry %0d", step, last_outcome.name(), last_entry,
                     outcome.name(), entry));
    end
  endtask

  task automatic idle(input int cycles = 1);
    @(negedge clk);
    lookup_valid    = 1'b0;
    line_done_valid = 1'b0;
    line_fail_valid = 1'b0;
    flush           = 1'b0;
    repeat (cycles - 1) @(negedge clk);
  endtask

  task automatic done(input logic [5:0] entry, input logic error = 1'b0);
    @(negedge clk);
    lookup_valid    = 1'b0;
    line_done_valid = 1'b1;
    line_done_entry = entry;
    line_done_error = error;
    @(negedge clk);
    line_done_valid = 1'b0;
  endtask

  task automatic release_all();
    @(negedge clk);
    for (int e = 0; e < 64; e++) begin
      held[e] = 0;
    end
    repeat (3) @(negedge clk);
  endtask

  // IDLE CLOCKS
  // With no lookup, line event or flush and no failed entry, every gate of
  // the tags stays closed.
  bit idle_window;
  int idle_edges;

  always @(posedge u_line_tags.plru_clock) begin
    idle_edges += int'(idle_window);
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank_clock
    always @(posedge u_line_tags.g_state_bank[b].state_clock) begin
      idle_edges += int'(idle_window);
    end

    always @(posedge u_line_tags.g_bank[b].bank_clk) begin
      idle_edges += int'(idle_window);
    end
  end

  // SEQUENCE
  logic [5:0]  entry_a;
  logic [5:0]  entry_b;
  logic [5:0]  entry_c;
  logic [5:0]  kept;
  logic [63:0] seen;
  int unsigned random_state = 5;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (3) @(posedge clk);

    // PENDING MATCH IN THE NEXT CYCLE
    lookup(17'h00100);
    expect_outcome("first request for A", MISS);
    entry_a = last_entry;
    lookup(17'h00100);
    expect_outcome("A again in the next cycle", PENDING, int'(entry_a));
    lookup(17'h00101);
    expect_outcome("B right after", MISS);
    entry_b = last_entry;
    if (entry_b == entry_a) begin
      fail("B took the pending entry of A");
    end
    idle();
    done(entry_a);
    lookup(17'h00100);
    expect_outcome("A after its line", HIT, int'(entry_a));
    done(entry_b);
    release_all();

    // DONE IN THE SAME CYCLE AS A PENDING MATCH
    lookup(17'h00200);
    entry_c = last_entry;
    @(negedge clk);
    lookup_valid    = 1'b1;
    lookup_addr     = 17'h00200;
    line_done_valid = 1'b1;
    line_done_entry = entry_c;
    line_done_error = 1'b0;
    @(posedge clk);
    if (!lookup_pending || lookup_entry != entry_c) begin
      fail("a lookup beside the line's done strobe did not match the pending entry");
    end
    idle();
    lookup(17'h00200, 1'b0);
    expect_outcome("C after its line", HIT, int'(entry_c));
    idle();
    release_all();

    // PINNED ENTRIES ARE NEVER VICTIMS
    // 32 requests stay in flight while 300 misses, each answered at once,
    // cycle through the other entries.
    for (int i = 0; i < 32; i++) begin
      lookup(17'h01000 + 17'(i));
      done(last_entry);
    end
    for (int i = 0; i < 300; i++) begin
      lookup(17'h02000 + 17'(i), 1'b0);
      expect_outcome("miss beside pinned entries", MISS);
      if (next_random() % 2 == 0) begin
        done(last_entry);
      end else begin
        line_done_valid = 1'b0;
      end
    end
    idle(3);
    for (int i = 0; i < 32; i++) begin
      lookup(17'h01000 + 17'(i), 1'b0);
      expect_outcome("pinned line still cached", HIT);
    end
    idle();
    release_all();

    // FAILED ENTRY: NO MATCH, HELD UNTIL ITS WAITERS ARE ANSWERED, THEN FREE
    lookup(17'h03000);
    entry_a = last_entry;
    lookup(17'h03000);
    done(entry_a, 1'b1);
    lookup(17'h03000);
    expect_outcome("request after an errored line", MISS);
    if (last_entry == entry_a) begin
      fail("the failed entry was reused while requests still waited on it");
    end
    done(last_entry);
    release_all();
    for (int e = 0; e < 64; e++) begin
      held[e] = e == int'(entry_a) ? 0 : 1;
    end
    repeat (3) @(negedge clk);
    lookup(17'h03100, 1'b0);
    expect_outcome("miss with only the failed entry free", MISS, int'(entry_a));
    idle();
    done(entry_a);
    release_all();

    // TRANSLATION FAILURE
    lookup(17'h04000);
    entry_b = last_entry;
    @(negedge clk);
    lookup_valid    = 1'b0;
    line_fail_valid = 1'b1;
    line_fail_entry = entry_b;
    idle();
    lookup(17'h04000);
    expect_outcome("request after a failed translation", MISS);
    if (last_entry == entry_b) begin
      fail("the entry of a failed translation was reused while pinned");
    end
    done(last_entry);
    release_all();

    // FAILED TRANSLATION IN EVERY ENTRY
    // Each line fails twice, and its second request must miss again.
    seen = '0;
    for (int i = 0; i < 32; i++) begin
      for (int attempt = 0; attempt < 2; attempt++) begin
        lookup(17'h04100 + 17'(i), 1'b0);
        expect_outcome("the line of a failed translation", MISS);
        seen[last_entry] = 1'b1;
        @(negedge clk);
        lookup_valid    = 1'b0;
        line_fail_valid = 1'b1;
        line_fail_entry = last_entry;
        idle();
      end
    end
    if (seen != '1) begin
      fail($sformatf("failed translations reached only %0d entries", $countones(seen)));
    end

    // EVERY ENTRY IS REACHED WITHOUT PINS
    seen = '0;
    for (int i = 0; i < 64; i++) begin
      lookup(17'h05000 + 17'(i), 1'b0);
      idle();
      done(last_entry);
      seen[last_entry] = 1'b1;
    end
    if (seen != '1) begin
      fail($sformatf("64 misses without pins reached only %0d entries", $countones(seen)));
    end

    // FLUSH
    lookup(17'h05003, 1'b0);
    expect_outcome("line before flush", HIT);
    @(negedge clk);
    lookup_valid = 1'b0;
    flush        = 1'b1;
    idle();
    lookup(17'h05003, 1'b0);
    expect_outcome("line after flush", MISS);
    idle(3);

    idle_edges  = 0;
    idle_window = 1'b1;
    idle(20);
    idle_window = 1'b0;
    if (idle_edges != 0) begin
      fail($sformatf("%0d gated clock edges in 20 idle cycles", idle_edges));
    end

    if (errors == 0) begin
      $display("line_tags_tb: PASS");
    end else begin
      $display("line_tags_tb: %0d errors: FAIL", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    fail("watchdog");
    $display("line_tags_tb: watchdog: FAIL");
    $finish;
  end

endmodule
