// Finds the start of every slot of a line with a one-hot chain over the legal positions.
module slot_locator #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,

  // WINDOW FROM THE LINE ALIGNER
  input  logic                    window_valid,
  output logic                    window_ready,
  input  logic [271:0]            window_data,
  input  logic [33:0]             window_byte_error,
  input  logic [5:0]              window_entry,
  input  logic [5:0]              window_length,
  input  logic                    window_length_known,

  // SLOTS TO THE LANES
  output logic [LANES-1:0]        lane_valid,
  output logic [LANES-1:0][271:0] lane_window,
  output logic [LANES-1:0][14:0]  lane_start,

  // LINE RECORD TO THE LINE ASSEMBLER
  output logic                    line_valid,
  output logic [5:0]              line_entry,
  output logic                    line_error,
  output logic [7:0]              slot_write,
  output logic [7:0][2:0]         slot_lane,
  output logic [7:0]              slot_current,

  output logic                    pipeline_empty
);

  // Bit k*k + j of a chain vector is set when slot k starts at bit 18k + 8j
  // of the window. Slot 8 stands for the end of the line, so bit 64 + r means
  // a decoded length of 18 + r bytes.
  localparam int CHAIN_BITS = 81;
  localparam int EARLY_BITS = 25;                  // slots 0 to 4

  logic reset_q;
  logic advance;

  // Raw-half count of the slot at bit 18k + 8j, one-hot as {two, one, none}.
  function automatic logic [2:0] raw_halves(input logic [271:0] window, input int position);
    logic high_tag;
    logic low_tag;
    high_tag = window[position];
    low_tag  = high_tag ? window[position + 17] : window[position + 9];
    return {high_tag & low_tag, high_tag ^ low_tag, !high_tag & !low_tag};
  endfunction

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ---------------------------------------------------------------------------
  // STEPS 1 TO 4
  // ---------------------------------------------------------------------------
  logic [2:0]            early_count [16];
  logic [EARLY_BITS-1:0] early_chain;
  logic [33:0]           error_prefix;
  logic [16:0]           end_bad;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j <= 2 * k; j++) begin
        early_count[k * k + j] = raw_halves(window_data, 18 * k + 8 * j);
      end
    end

    early_chain    = '0;
    early_chain[0] = 1'b1;
    for (int k = 0; k < 4; k++) begin
      for (int next = 0; next <= 2 * k + 2; next++) begin
        for (int step = 0; step < 3; step++) begin
          if (next - step >= 0 && next - step <= 2 * k) begin
            early_chain[(k + 1) * (k + 1) + next] |= early_chain[k * k + next - step]
                                                    & early_count[k * k + next - step][step];
          end
        end
      end
    end
  end

  // Errored bytes inside each possible decoded length, and lengths that differ from the stored one
  always_comb begin
    for (int b = 0; b < 34; b++) begin
      error_prefix[b] = |(window_byte_error & 34'((35'd1 << (b + 1)) - 35'd1));
    end
    for (int r = 0; r < 17; r++) begin
      end_bad[r] = error_prefix[17 + r] | (window_length_known && window_length != 6'(18 + r));
    end
  end

  // STAGE 2 REGISTER
  logic                  stage2_valid;
  logic [271:0]          stage2_window;
  logic [EARLY_BITS-1:1] stage2_chain;
  logic [16:0]           stage2_end_bad;
  logic [5:0]            stage2_entry;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage2_valid <= window_valid;
    end
  end

  // Clocked while a window waits
  logic stage2_clock;
  logic stage2_gate_enable;

  assign stage2_gate_enable = window_valid;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    if (advance) begin
      stage2_window  <= window_data;
      stage2_chain   <= early_chain[EARLY_BITS-1:1];
      stage2_end_bad <= end_bad;
      stage2_entry   <= window_entry;
    end
  end

  assign window_ready = advance;

  // ---------------------------------------------------------------------------
  // STEPS 5 TO 8
  // ---------------------------------------------------------------------------
  logic [2:0]            late_count [16:63];
  logic [CHAIN_BITS-1:0] chain;
  logic                  stage2_error;

  always_comb begin
    for (int k = 4; k < 8; k++) begin
      for (int j = 0; j <= 2 * k; j++) begin
        late_count[k * k + j] = raw_halves(stage2_window, 18 * k + 8 * j);
      end
    end

    chain                      = '0;
    chain[0]                   = 1'b1;
    chain[EARLY_BITS-1:1]      = stage2_chain;
    for (int k = 4; k < 8; k++) begin
      for (int next = 0; next <= 2 * k + 2; next++) begin
        for (int step = 0; step < 3; step++) begin
          if (next - step >= 0 && next - step <= 2 * k) begin
            chain[(k + 1) * (k + 1) + next] |= chain[k * k + next - step]
                                              & late_count[k * k + next - step][step];
          end
        end
      end
    end
  end

  assign stage2_error = |(chain[64 +: 17] & stage2_end_bad);

  // ---------------------------------------------------------------------------
  // STAGE 3 AND THE LANES
  // ---------------------------------------------------------------------------
  if (LANES == 8) begin : g_direct

    // Lanes 0 to 3 read window bits 0 to 135 and lanes 4 to 7 bits 72 to
    // 271, so each lane group gets its own copy of the edge-3 register.
    logic         group_low_valid;
    logic         group_high_valid;
    logic [135:0] group_low_window;
    logic [271:72] group_high_window;
    logic [15:1]  group_low_chain;
    logic [63:16] group_high_chain;
    logic         hub_valid;

    assign advance = 1'b1;

    always_ff @(posedge clk) begin
      if (reset_q) begin
        group_low_valid  <= 1'b0;
        group_high_valid <= 1'b0;
        hub_valid        <= 1'b0;
      end else begin
        group_low_valid  <= stage2_valid;
        group_high_valid <= stage2_valid;
        hub_valid        <= stage2_valid;
      end
    end

    // Clocked while stage 2 holds a line
    logic group_clock;
    logic group_gate_enable;

    assign group_gate_enable = stage2_valid;

    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_gate_enable),
      .test_enable (test_enable),
      .gated_clk   (group_clock)
    );

    always_ff @(posedge group_clock) begin
      group_low_window  <= stage2_window[135:0];
      group_high_window <= stage2_window[271:72];
      group_low_chain   <= chain[15:1];
      group_high_chain  <= chain[63:16];
      line_entry        <= stage2_entry;
      line_error        <= stage2_error;
    end

    for (genvar k = 0; k < 8; k++) begin : g_lane
      if (k < 4) begin : g_low
        assign lane_valid[k]  = group_low_valid;
        assign lane_window[k] = {136'b0, group_low_window};
      end else begin : g_high
        assign lane_valid[k]  = group_high_valid;
        assign lane_window[k] = {group_high_window, 72'b0};
      end
      if (k == 0) begin : g_first
        assign lane_start[k] = 15'd1;
      end else if (k < 4) begin : g_low_start
        assign lane_start[k] = 15'(group_low_chain[k * k +: 2 * k + 1]);
      end else begin : g_high_start
        assign lane_start[k] = 15'(group_high_chain[k * k +: 2 * k + 1]);
      end
      assign slot_lane[k] = 3'(k);
    end

    assign line_valid     = hub_valid;
    assign slot_write     = {8{hub_valid}};
    assign slot_current   = 8'hff;
    assign pipeline_empty = !stage2_valid && !hub_valid;

  end else begin : g_distributed

    logic         stage3_valid;
    logic [271:0] stage3_window;
    logic [63:1]  stage3_chain;
    logic [5:0]   stage3_entry;
    logic         stage3_error;
    logic         take;
    logic         distributor_busy;
    logic [LANES-1:0][33:0] lane_slot;

    assign advance = !stage3_valid || take;

    always_ff @(posedge clk) begin
      if (reset_q) begin
        stage3_valid <= 1'b0;
      end else if (advance) begin
        stage3_valid <= stage2_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        stage3_window <= stage2_window;
        stage3_chain  <= chain[63:1];
        stage3_entry  <= stage2_entry;
        stage3_error  <= stage2_error;
      end
    end

    slot_distributor #(
      .LANES (LANES)
    ) u_slot_distributor (
      .clk           (clk),
      .reset         (reset_q),
      .source_valid  (stage3_valid),
      .source_take   (take),
      .source_window (stage3_window),
      .source_chain  ({stage3_chain, 1'b1}),
      .source_entry  (stage3_entry),
      .source_error  (stage3_error),
      .lane_valid    (lane_valid),
      .lane_slot     (lane_slot),
      .line_valid    (line_valid),
      .line_entry    (line_entry),
      .line_error    (line_error),
      .slot_write    (slot_write),
      .slot_lane     (slot_lane),
      .slot_current  (slot_current),
      .busy          (distributor_busy)
    );

    // Each lane gets its slot already cut out, at position 0.
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      assign lane_window[k] = {238'b0, lane_slot[k]};
      assign lane_start[k]  = 15'd1;
    end

    assign pipeline_empty = !stage2_valid && !stage3_valid && !distributor_busy;

  end

endmodule
