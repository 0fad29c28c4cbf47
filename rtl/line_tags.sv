// Fully associative tags of the expanded-line buffer with tree pseudo-LRU.
module line_tags (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        flush,

  // LOOKUP FROM THE REQUEST PORT REGISTER
  input  logic        lookup_valid,
  input  logic [16:0] lookup_addr,
  output logic        lookup_hit,
  output logic        lookup_pending,
  output logic [5:0]  lookup_entry,

  // MISSES TO THE TRANSLATION
  output logic        miss_valid,
  output logic [16:0] miss_addr,
  output logic [5:0]  miss_entry,

  // LINE EVENTS
  input  logic        line_done_valid,
  input  logic [5:0]  line_done_entry,
  input  logic        line_done_error,
  input  logic        line_fail_valid,
  input  logic [5:0]  line_fail_entry,

  input  logic [63:0] pinned
);

  localparam int ENTRIES = 64;
  localparam int BANKS   = 8;

  localparam logic [1:0] INVALID = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] VALID   = 2'd2;
  localparam logic [1:0] FAILED  = 2'd3;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  logic [1:0]  state [ENTRIES];
  logic [16:0] tag   [ENTRIES];
  logic [63:1] plru;                               // node n points right when set
  logic [63:0] touch_onehot;                       // entry looked up in the last cycle
  logic        touch_valid;                        // a lookup in the last cycle

  // COMPARE
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] match_valid;
  logic [ENTRIES-1:0] match_pending;
  logic [5:0]         match_index;

  always_comb begin
    match_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      match[i]         = (state[i] == VALID || state[i] == PENDING) && tag[i] == lookup_addr;
      match_valid[i]   = match[i] && state[i] == VALID;
      match_pending[i] = match[i] && state[i] == PENDING;
      if (match[i]) begin
        match_index = match_index | 6'(i);
      end
    end
  end

  assign lookup_hit     = lookup_valid && |match_valid;
  assign lookup_pending = lookup_valid && |match_pending;
  assign miss_valid     = lookup_valid && !(|match);
  assign miss_addr      = lookup_addr;

  // VICTIM
  // Two candidates are chosen a cycle ahead from registered state: the
  // pseudo-LRU entry and the one from the other half of the tree. When the
  // lookup of the last cycle took the first, the second is used. Pinned comes
  // from the queue a cycle late, so the entry looked up in the last cycle and
  // the victim offered to this cycle's lookup are masked as well.
  logic [5:0]         candidate_first;
  logic [5:0]         candidate_second;
  logic [ENTRIES-1:0] first_onehot;
  logic [ENTRIES-1:0] second_onehot;
  logic               swap;
  logic [5:0]         victim;
  logic [ENTRIES-1:0] blocked;
  logic [127:1]       available;
  logic [63:1]        go_right;
  logic [ENTRIES-1:0] chosen_first;
  logic [ENTRIES-1:0] chosen_second;
  logic [5:0]         next_first;
  logic [5:0]         next_second;
  int                 node;

  assign swap   = |(touch_onehot & first_onehot);
  assign victim = swap ? candidate_second : candidate_first;

  always_comb begin
    blocked = pinned | touch_onehot;
    if (lookup_valid) begin
      blocked = blocked | (swap ? second_onehot : first_onehot);
    end

    for (int i = 0; i < ENTRIES; i++) begin
      available[64 + i] = !blocked[i];
    end
    for (int n = 63; n >= 1; n--) begin
      available[n] = available[2 * n] || available[2 * n + 1];
    end

    for (int n = 1; n < 64; n++) begin
      go_right[n] = available[2 * n + 1] && (plru[n] || !available[2 * n]);
    end

    next_first  = '0;
    next_second = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      chosen_first[i]  = 1'b1;
      chosen_second[i] = 1'b1;
      for (int level = 5; level >= 0; level--) begin
        node = (64 + i) >> (level + 1);
        if ((i >> level) % 2 == 1) begin
          chosen_first[i]  = chosen_first[i] && go_right[node];
          chosen_second[i] = chosen_second[i] && (level == 5 ? !go_right[node] : go_right[node]);
        end else begin
          chosen_first[i]  = chosen_first[i] && !go_right[node];
          chosen_second[i] = chosen_second[i] && (level == 5 ? go_right[node] : !go_right[node]);
        end
      end
      chosen_second[i] = chosen_second[i] && available[64 + i];
      if (chosen_first[i]) begin
        next_first = next_first | 6'(i);
      end
      if (chosen_second[i]) begin
        next_second = next_second | 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      candidate_first  <= 6'd0;
      candidate_second <= 6'd32;
      first_onehot     <= 64'd1;
      second_onehot    <= 64'd1 << 32;
    end else begin
      candidate_first  <= next_first;
      candidate_second <= next_second;
      first_onehot     <= chosen_first;
      second_onehot    <= chosen_second;
    end
  end

  assign miss_entry   = victim;
  assign lookup_entry = |match ? match_index : victim;

  // PSEUDO-LRU UPDATE
  // The tree is updated from the registered lookup, one cycle after it.
  logic [127:1] touched;

  always_comb begin
    touched = '0;
    touched[127:64] = touch_onehot;
    for (int n = 63; n >= 1; n--) begin
      touched[n] = touched[2 * n] || touched[2 * n + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      touch_valid <= 1'b0;
    end else begin
      touch_valid <= lookup_valid;
    end
  end

  // A lookup loads the touched entry, and the edge after it updates the tree
  // and clears the touched entry again.
  logic plru_clock;
  logic plru_gate_enable;

  assign plru_gate_enable = reset_q | lookup_valid | touch_valid;

  clock_gate u_plru_gate (
    .clk         (clk),
    .enable      (plru_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (plru_clock)
  );

  always_ff @(posedge plru_clock) begin
    if (reset_q) begin
      plru         <= '0;
      touch_onehot <= '0;
    end else begin
      for (int n = 1; n < 64; n++) begin
        if (touched[2 * n]) begin
          plru[n] <= 1'b1;
        end else if (touched[2 * n + 1]) begin
          plru[n] <= 1'b0;
        end
      end
      touch_onehot <= lookup_valid ? 64'd1 << lookup_entry : '0;
    end
  end

  // ENTRY STATES
  // Each group of eight entries opens its gate on every writer that can name
  // one of them. A miss can only take one of the two registered candidates.
  for (genvar b = 0; b < BANKS; b++) begin : g_state_bank
    logic       state_clock;
    logic       state_gate_enable;
    logic       miss_in_bank;
    logic       done_in_bank;
    logic       fail_in_bank;
    logic       failed_in_bank;
    logic [7:0] entry_failed;
    logic [1:0] bank_state [8];

    for (genvar j = 0; j < 8; j++) begin : g_entry
      assign entry_failed[j]  = bank_state[j] == FAILED;
      assign state[8 * b + j] = bank_state[j];
    end

    assign miss_in_bank   = lookup_valid && (candidate_first[5:3] == 3'(b) || candidate_second[5:3] == 3'(b));
    assign done_in_bank   = line_done_valid && line_done_entry[5:3] == 3'(b);
    assign fail_in_bank   = line_fail_valid && line_fail_entry[5:3] == 3'(b);
    assign failed_in_bank = |entry_failed;

    assign state_gate_enable = reset_q | flush | miss_in_bank | done_in_bank | fail_in_bank | failed_in_bank;

    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_gate_enable),
      .test_enable (test_enable),
      .gated_clk   (state_clock)
    );

    always_ff @(posedge state_clock) begin
      for (int j = 0; j < 8; j++) begin
        if (reset_q || flush) begin
          bank_state[j] <= INVALID;
        end else if (miss_valid && victim == 6'(8 * b + j)) begin
          bank_state[j] <= PENDING;
        end else if (line_done_valid && line_done_entry == 6'(8 * b + j)) begin
          bank_state[j] <= line_done_error ? FAILED : VALID;
        end else if (line_fail_valid && line_fail_entry == 6'(8 * b + j)) begin
          bank_state[j] <= FAILED;
        end else if (bank_state[j] == FAILED && !pinned[8 * b + j]) begin
          bank_state[j] <= INVALID;
        end
      end
    end
  end

  // TAG BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bank_write;
    logic bank_clk;

    assign bank_write = miss_valid && victim[5:3] == 3'(b);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (bank_write),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    logic [16:0] bank_tag [8];

    always_ff @(posedge bank_clk) begin
      for (int j = 0; j < 8; j++) begin
        if (bank_write && victim[2:0] == 3'(j)) begin
          bank_tag[j] <= lookup_addr;
        end
      end
    end

    for (genvar j = 0; j < 8; j++) begin : g_entry
      assign tag[8 * b + j] = bank_tag[j];
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
    lookup_valid |-> $onehot0(match));

  assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
    miss_valid |-> !pinned[victim] && !touch_onehot[victim]);

  assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
    line_done_valid |-> state[line_done_entry] == PENDING);

endmodule
