// Direct-mapped cache of translation entries giving each missed line its flash start and length.
module translation (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         flush,
  input  logic [27:0]  table_base,                 // byte address bits [31:4]

  // MISSES FROM THE LINE TAGS
  input  logic         miss_valid,
  input  logic [16:0]  miss_addr,
  input  logic [5:0]   miss_entry,

  // READS TO THE FILL MASTER
  output logic         request_valid,
  input  logic         request_ready,
  output logic         request_entry_read,
  output logic [5:0]   request_entry,
  output logic [31:0]  request_address,
  output logic [5:0]   request_length,
  output logic         request_length_known,

  // ENTRY BEATS
  input  logic         entry_beat_valid,
  input  logic [127:0] entry_beat_data,
  input  logic         entry_beat_error,

  // FAILED LINES
  output logic         line_fail_valid,
  output logic [5:0]   line_fail_entry,

  // MEMORY TEST
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_address,
  input  logic         bist_pattern,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail,

  output logic         quiet
);

  localparam int MISS_DEPTH  = 32;
  localparam int ENTRY_BITS  = 122;                // base and 15 lengths

  localparam logic [1:0] TOKEN_LINE  = 2'd0;
  localparam logic [1:0] TOKEN_ENTRY = 2'd1;
  localparam logic [1:0] TOKEN_FAIL  = 2'd2;

  localparam logic [1:0] LOOKUP     = 2'd0;
  localparam logic [1:0] WAIT_ENTRY = 2'd1;
  localparam logic [1:0] FAILING    = 2'd2;

  logic       reset_q;
  logic [1:0] state;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ---------------------------------------------------------------------------
  // MISS QUEUE
  // ---------------------------------------------------------------------------
  logic [22:0] miss_data [MISS_DEPTH];
  logic [4:0]  miss_read;
  logic [4:0]  miss_write;
  logic [5:0]  miss_count;

  logic        head_valid;
  logic [12:0] head_group;
  logic [12:0] head_next_group;
  logic [3:0]  head_line;
  logic [5:0]  head_entry;
  logic        head_pop;

  logic        head_load;
  logic        queue_push;
  logic        queue_pop;
  logic [22:0] head_source;

  assign head_load   = !head_valid || head_pop;
  assign queue_pop   = head_load && miss_count != '0;
  assign queue_push  = miss_valid && !(head_load && miss_count == '0);
  assign head_source = miss_count != '0 ? miss_data[miss_read] : {miss_addr, miss_entry};

  always_ff @(posedge clk) begin
    if (reset_q) begin
      miss_read  <= '0;
      miss_write <= '0;
      miss_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (queue_pop) begin
        miss_read <= miss_read + 5'd1;
      end
      if (queue_push) begin
        miss_write <= miss_write + 5'd1;
      end
      miss_count <= miss_count + 6'(queue_push) - 6'(queue_pop);
      if (head_load) begin
        head_valid <= miss_count != '0 || miss_valid;
      end
    end
  end

  // ENTRIES
  // The push comes late from the line tags, so it stays on the D side. The
  // entries share a gate in groups of four, which opens on the decoded write
  // pointer alone and keeps the gates out of the crowded hub rows.
  localparam int MISS_GROUPS = MISS_DEPTH / 4;

  logic [MISS_GROUPS-1:0] miss_group_onehot;

  assign miss_group_onehot = MISS_GROUPS'(1) << miss_write[4:2];

  for (genvar g = 0; g < MISS_GROUPS; g++) begin : g_miss_group
    logic miss_data_clock;
    logic miss_data_gate_enable;

    assign miss_data_gate_enable = miss_group_onehot[g];

    clock_gate u_miss_data_gate (
      .clk         (clk),
      .enable      (miss_data_gate_enable),
      .test_enable (test_enable),
      .gated_clk   (miss_data_clock)
    );

    // A packed group keeps the entries plain registers, as for the recent
    // slots below.
    logic [3:0][22:0] group_data;

    for (genvar i = 0; i < 4; i++) begin : g_miss_entry
      always_ff @(posedge miss_data_clock) begin
        if (queue_push && miss_write == 5'(4 * g + i)) begin
          group_data[i] <= {miss_addr, miss_entry};
        end
      end

      assign miss_data[4 * g + i] = group_data[i];
    end
  end

  // HEAD
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_group      <= head_source[22:10];
      head_next_group <= head_source[22:10] + 13'd1;
      head_line       <= head_source[9:6];
      head_entry      <= head_source[5:0];
    end
  end

  // ---------------------------------------------------------------------------
  // TAGS
  // ---------------------------------------------------------------------------
  logic [255:0] set_valid;
  logic [4:0]   set_tag [256];
  logic         install;
  logic [7:0]   install_set;

  assign install_set = head_group[7:0];

  // SET VALID BITS
  // An install can only come while the entry is awaited, so that state opens
  // the gate instead of the late entry beat.
  logic entry_waiting;
  logic set_valid_clock;
  logic set_valid_gate_enable;

  assign entry_waiting = state == WAIT_ENTRY;

  assign set_valid_gate_enable = reset_q | flush | entry_waiting;

  clock_gate u_set_valid_gate (
    .clk         (clk),
    .enable      (set_valid_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (set_valid_clock)
  );

  always_ff @(posedge set_valid_clock) begin
    if (reset_q || flush) begin
      set_valid <= '0;
    end else if (install) begin
      set_valid[install_set] <= 1'b1;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_tag_bank
    logic       bank_write;
    logic       bank_clk;
    logic [4:0] bank_tag [32];

    assign bank_write = install && install_set[7:5] == 3'(b);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (bank_write),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      for (int s = 0; s < 32; s++) begin
        if (bank_write && install_set[4:0] == 5'(s)) begin
          bank_tag[s] <= head_group[12:8];
        end
      end
    end

    for (genvar s = 0; s < 32; s++) begin : g_set
      assign set_tag[32 * b + s] = bank_tag[s];
    end
  end

  // ---------------------------------------------------------------------------
  // RECENT ENTRIES
  // ---------------------------------------------------------------------------
  // The last two entries read are held in flops, so consecutive lines of a
  // group and line 15's look at the next group need no macro access.
  logic [1:0]            cache_valid;
  logic [12:0]           cache_group [2];
  logic [ENTRY_BITS-1:0] cache_data  [2];
  logic [14:0]           cache_legal [2];                 // length j lies in 18 to 34

  logic [1:0] slot_group;
  logic [1:0] slot_next;
  logic       have_group;
  logic       have_next;
  logic       group_slot;
  logic       next_slot;
  logic       needs_next;
  logic       tag_hit_group;
  logic       tag_hit_next;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_group[s] = cache_valid[s] && cache_group[s] == head_group;
      slot_next[s]  = cache_valid[s] && cache_group[s] == head_next_group;
    end
  end

  assign have_group    = |slot_group;
  assign have_next     = |slot_next;
  assign group_slot    = slot_group[1];
  assign next_slot     = slot_next[1];
  assign needs_next    = head_line == 4'd15;
  assign tag_hit_group = set_valid[head_group[7:0]] && set_tag[head_group[7:0]] == head_group[12:8];
  assign tag_hit_next  = set_valid[head_next_group[7:0]] && set_tag[head_next_group[7:0]] == head_next_group[12:8];

  // ---------------------------------------------------------------------------
  // LOOKUP
  // ---------------------------------------------------------------------------
  logic        advance;
  logic        emit;
  logic [1:0]  emit_kind;

  // ENTRY MACRO READS
  logic        read_busy;
  logic [1:0]  read_pipe;                          // issued one and two cycles back
  logic [12:0] read_group;
  logic        read_slot;
  logic        read_issue;
  logic [12:0] read_issue_group;
  logic        read_wanted;
  logic [12:0] read_wanted_group;
  logic        fill_keep_next;

  assign read_busy = |read_pipe;

  always_comb begin
    emit              = 1'b0;
    emit_kind         = TOKEN_LINE;
    head_pop          = 1'b0;
    install           = 1'b0;
    read_wanted       = 1'b0;
    read_wanted_group = head_group;
    fill_keep_next    = 1'b1;

    case (state)
      LOOKUP: begin
        if (head_valid) begin
          if (have_group) begin
            if (needs_next && !have_next && tag_hit_next) begin
              read_wanted       = !(read_busy && read_group == head_next_group);
              read_wanted_group = head_next_group;
              fill_keep_next    = 1'b0;
            end else begin
              emit     = advance;
              head_pop = advance;
            end
            // Prefetch of the next group while its lines come in.
            if (!needs_next && !have_next && tag_hit_next && !read_busy) begin
              read_wanted       = 1'b1;
              read_wanted_group = head_next_group;
              fill_keep_next    = 1'b0;
            end
          end else if (tag_hit_group) begin
            read_wanted = !(read_busy && read_group == head_group);
          end else if (!(read_busy && read_group == head_group)) begin
            emit      = advance;
            emit_kind = TOKEN_ENTRY;
          end
        end
      end
      WAIT_ENTRY: begin
        install = entry_beat_valid && !entry_beat_error;
      end
      FAILING: begin
        emit      = advance;
        emit_kind = TOKEN_FAIL;
        head_pop  = advance;
      end
      default: begin
      end
    endcase
  end

  // The install write takes the macro port first.
  assign read_issue       = read_wanted && !read_busy && !install;
  assign read_issue_group = read_wanted_group;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      state <= LOOKUP;
    end else begin
      case (state)
        LOOKUP: begin
          if (emit && emit_kind == TOKEN_ENTRY) begin
            state <= WAIT_ENTRY;
          end
        end
        WAIT_ENTRY: begin
          if (entry_beat_valid) begin
            state <= entry_beat_error ? FAILING : LOOKUP;
          end
        end
        FAILING: begin
          if (advance) begin
            state <= LOOKUP;
          end
        end
        default: begin
          state <= LOOKUP;
        end
      endcase
    end
  end

  // RECENT ENTRY FILL
  // A fill keeps the slot that holds the group the head still needs.
  logic        fill_valid;
  logic        fill_slot;
  logic [12:0] fill_group;
  logic [ENTRY_BITS-1:0] fill_data;
  logic [63:0] entry_read_data [2];

  function automatic logic choose_slot(input logic [12:0] keep_group);
    return cache_valid[0] && cache_group[0] == keep_group;
  endfunction

  always_comb begin
    fill_valid = 1'b0;
    fill_slot  = read_slot;
    fill_group = read_group;
    fill_data  = ENTRY_BITS'({entry_read_data[1], entry_read_data[0]});
    if (install) begin
      fill_valid = 1'b1;
      fill_slot  = choose_slot(head_next_group);
      fill_group = head_group;
      fill_data  = entry_beat_data[ENTRY_BITS-1:0];
    end else if (read_pipe[1]) begin
      fill_valid = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || flush) begin
      cache_valid <= '0;
      read_pipe   <= '0;
    end else begin
      if (fill_valid) begin
        cache_valid[fill_slot] <= 1'b1;
      end
      read_pipe <= {read_pipe[0], read_issue};
    end
  end

  // RECENT SLOT GATES
  // The install picks its slot late, so it opens the gates of both slots.
  logic [1:0] read_fill;

  assign read_fill[0] = read_pipe[1] && !read_slot;
  assign read_fill[1] = read_pipe[1] && read_slot;

  for (genvar s = 0; s < 2; s++) begin : g_recent_slot
    logic cache_clock;
    logic cache_gate_enable;

    assign cache_gate_enable = read_fill[s] | entry_waiting;

    clock_gate u_cache_gate (
      .clk         (clk),
      .enable      (cache_gate_enable),
      .test_enable (test_enable),
      .gated_clk   (cache_clock)
    );

    // The slot's own registers, so that no array is written under two gated
    // clocks, which the mutant check's prover reads as a memory.
    logic [12:0]           recent_group;
    logic [ENTRY_BITS-1:0] recent_data;
    logic [14:0]           recent_legal;

    always_ff @(posedge cache_clock) begin
      if (fill_valid && fill_slot == 1'(s)) begin
        recent_group <= fill_group;
        recent_data  <= fill_data;
        for (int j = 0; j < 15; j++) begin
          recent_legal[j] <= fill_data[32 + 6 * j +: 6] >= 6'd18 && fill_data[32 + 6 * j +: 6] <= 6'd34;
        end
      end
    end

    assign cache_group[s] = recent_group;
    assign cache_data[s]  = recent_data;
    assign cache_legal[s] = recent_legal;
  end

  // LOOKUP GATE
  // Reads and emits come only with a valid head, so the head's valid opens the
  // gate of the read registers and stage 1.
  logic lookup_clock;
  logic lookup_gate_enable;

  assign lookup_gate_enable = head_valid;

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    if (read_issue) begin
      read_group <= read_issue_group;
      read_slot  <= choose_slot(fill_keep_next ? head_next_group : head_group);
    end
  end

  // ENTRY MACROS
  for (genvar i = 0; i < 2; i++) begin : g_entry
    sram_translation u_entry_ram (
      .clk          (clk),
      .reset        (reset_q),
      .test_enable  (test_enable),
      .read_enable  (read_issue),
      .write_enable (install),
      .address      (install ? install_set : read_issue_group[7:0]),
      .write_data   (entry_beat_data[64 * i +: 64]),
      .read_data    (entry_read_data[i]),
      .bist_enable  (bist_enable),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_address (bist_address),
      .bist_pattern (bist_pattern),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[i])
    );
  end

  // ---------------------------------------------------------------------------
  // STAGE 1: PREFIX SUM
  // ---------------------------------------------------------------------------
  // The lookup passes the lengths before the line, with the others zeroed,
  // its own length and whether every length it uses is legal.
  logic [ENTRY_BITS-1:0] group_data;
  logic [14:0]           group_legal;
  logic [5:0]            lookup_lengths [15];
  logic [5:0]            lookup_own_length;
  logic                  lookup_legal;

  assign group_data  = cache_data[group_slot];
  assign group_legal = cache_legal[group_slot];

  always_comb begin
    lookup_own_length = '0;
    lookup_legal      = 1'b1;
    for (int j = 0; j < 15; j++) begin
      lookup_lengths[j] = 4'(j) < head_line ? group_data[32 + 6 * j +: 6] : 6'd0;
      if (4'(j) == head_line) begin
        lookup_own_length = group_data[32 + 6 * j +: 6];
      end
      if (4'(j) <= head_line && !group_legal[j]) begin
        lookup_legal = 1'b0;
      end
    end
  end

  logic        s1_valid;
  logic [1:0]  s1_kind;
  logic [5:0]  s1_entry;
  logic        s1_last_line;
  logic [12:0] s1_group;
  logic [31:0] s1_base;
  logic [5:0]  s1_length [15];
  logic [5:0]  s1_own_length;
  logic        s1_legal;
  logic [31:0] s1_next_base;
  logic        s1_next_valid;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= emit;
    end
  end

  always_ff @(posedge lookup_clock) begin
    if (advance) begin
      s1_kind       <= emit_kind;
      s1_entry      <= head_entry;
      s1_last_line  <= head_line == 4'd15;
      s1_group      <= head_group;
      s1_base       <= group_data[31:0];
      s1_length     <= lookup_lengths;
      s1_own_length <= lookup_own_length;
      s1_legal      <= lookup_legal;
      s1_next_base  <= cache_data[next_slot][31:0];
      s1_next_valid <= have_next;
    end
  end

  // The lengths are added in a balanced tree.
  logic [6:0]  pair_sum [8];
  logic [7:0]  quad_sum [4];
  logic [8:0]  octet_sum [2];
  logic [9:0]  prefix;
  logic [31:0] next_minus_base;
  logic [27:0] entry_beat_address;

  always_comb begin
    for (int p = 0; p < 7; p++) begin
      pair_sum[p] = 7'(s1_length[2 * p]) + 7'(s1_length[2 * p + 1]);
    end
    pair_sum[7] = 7'(s1_length[14]);
    for (int q = 0; q < 4; q++) begin
      quad_sum[q] = 8'(pair_sum[2 * q]) + 8'(pair_sum[2 * q + 1]);
    end
    for (int o = 0; o < 2; o++) begin
      octet_sum[o] = 9'(quad_sum[2 * o]) + 9'(quad_sum[2 * o + 1]);
    end
    prefix = 10'(octet_sum[0]) + 10'(octet_sum[1]);
  end

  assign next_minus_base    = s1_next_base - s1_base;
  assign entry_beat_address = table_base + 28'(s1_group);

  // ---------------------------------------------------------------------------
  // STAGE 2: START AND LENGTH
  // ---------------------------------------------------------------------------
  logic        s2_valid;
  logic [1:0]  s2_kind;
  logic [5:0]  s2_entry;
  logic        s2_last_line;
  logic [31:0] s2_base;
  logic [9:0]  s2_prefix;
  logic [5:0]  s2_own_length;
  logic        s2_next_valid;
  logic        s2_next_near;
  logic [9:0]  s2_next_offset;
  logic [27:0] s2_entry_beat_address;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  logic s2_clock;
  logic s2_gate_enable;

  assign s2_gate_enable = s1_valid;

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s2_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    if (advance) begin
      s2_kind               <= s1_kind == TOKEN_LINE && !s1_legal ? TOKEN_FAIL : s1_kind;
      s2_entry              <= s1_entry;
      s2_last_line          <= s1_last_line;
      s2_base               <= s1_base;
      s2_prefix             <= prefix;
      s2_own_length         <= s1_own_length;
      s2_next_valid         <= s1_next_valid;
      s2_next_near          <= next_minus_base[31:10] == '0;
      s2_next_offset        <= next_minus_base[9:0];
      s2_entry_beat_address <= entry_beat_address;
    end
  end

  // LINE 15 LENGTH FROM THE NEXT BASE
  logic [31:0] start;
  logic [10:0] distance;
  logic        distance_legal;
  logic [5:0]  line_length;
  logic        line_length_known;

  assign start          = s2_base + 32'(s2_prefix);
  assign distance       = {1'b0, s2_next_offset} - {1'b0, s2_prefix};
  assign distance_legal = s2_next_valid && s2_next_near && distance >= 11'd18 && distance <= 11'd34;

  always_comb begin
    line_length       = s2_own_length;
    line_length_known = 1'b1;
    if (s2_last_line) begin
      line_length       = distance_legal ? distance[5:0] : 6'd34;
      line_length_known = distance_legal;
    end
  end

  // ---------------------------------------------------------------------------
  // OUTPUT REGISTER
  // ---------------------------------------------------------------------------
  logic       out_valid;
  logic [1:0] out_kind;

  assign advance = !out_valid || out_kind == TOKEN_FAIL || request_ready;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= s2_valid;
    end
  end

  logic out_clock;
  logic out_gate_enable;

  assign out_gate_enable = s2_valid;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (advance) begin
      out_kind             <= s2_kind;
      request_entry        <= s2_entry;
      request_address      <= s2_kind == TOKEN_ENTRY ? {s2_entry_beat_address, 4'd0} : start;
      request_length       <= line_length;
      request_length_known <= line_length_known;
    end
  end

  assign request_valid      = out_valid && out_kind != TOKEN_FAIL;
  assign request_entry_read = out_kind == TOKEN_ENTRY;
  assign line_fail_valid    = out_valid && out_kind == TOKEN_FAIL;
  assign line_fail_entry    = request_entry;

  assign quiet = !head_valid && miss_count == '0 && !s1_valid && !s2_valid && !out_valid && !read_busy;

  // CHECKS
  assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
    entry_beat_valid |-> state == WAIT_ENTRY);

  assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
    miss_valid |-> miss_count < 6'(MISS_DEPTH));

endmodule
