// Deals the slot stream out to fewer than eight lanes, slot 8n + s to lane (8n + s) mod LANES.
module slot_distributor #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   reset,

  // LINE FROM THE LOCATOR
  input  logic                   source_valid,
  output logic                   source_take,
  input  logic [271:0]           source_window,
  input  logic [63:0]            source_chain,
  input  logic [5:0]             source_entry,
  input  logic                   source_error,

  // SLOTS TO THE LANES
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0][33:0] lane_slot,

  // LINE RECORD TO THE LINE ASSEMBLER
  output logic                   line_valid,
  output logic [5:0]             line_entry,
  output logic                   line_error,
  output logic [7:0]             slot_write,
  output logic [7:0][2:0]        slot_lane,
  output logic [7:0]             slot_current,

  output logic                   busy
);

  // HELD LINE
  // The line in progress keeps its last held_count slots, from slot
  // 8 - held_count on.
  logic [33:0] held_slot [8];
  logic [3:0]  held_count;
  logic [5:0]  held_entry;
  logic        held_error;
  logic [2:0]  lane_base;                          // lane of the next slot in the stream

  logic [33:0] source_slot [8];
  logic [2:0]  held_offset;
  logic [3:0]  issue_count;
  logic        completes;

  logic [LANES-1:0]       next_lane_valid;
  logic [LANES-1:0][33:0] next_lane_slot;
  logic [7:0]             next_slot_write;
  logic [7:0][2:0]        next_slot_lane;
  logic [7:0]             next_slot_current;

  // SLOT EXTRACTION
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      source_slot[k] = '0;
      for (int j = 0; j <= 2 * k; j++) begin
        source_slot[k] |= {34{source_chain[k * k + j]}} & source_window[18 * k + 8 * j +: 34];
      end
    end
  end

  // ISSUE
  assign held_offset = 3'(4'd8 - held_count);
  assign completes   = held_count != 0 && held_count <= 4'(LANES);
  assign source_take = source_valid && held_count <= 4'(LANES);

  always_comb begin
    if (source_valid || held_count > 4'(LANES)) begin
      issue_count = 4'(LANES);
    end else begin
      issue_count = held_count;
    end
  end

  always_comb begin
    int         distance;
    logic [2:0] slot;

    for (int k = 0; k < LANES; k++) begin
      distance = k - int'(lane_base);
      if (distance < 0) begin
        distance += LANES;
      end
      slot = held_offset + 3'(distance);
      next_lane_valid[k] = distance < int'(issue_count);
      next_lane_slot[k]  = distance < int'(held_count) ? held_slot[slot] : source_slot[slot];
    end

    for (int s = 0; s < 8; s++) begin
      distance = s - int'(held_offset);
      if (distance < 0) begin
        distance += 8;
      end
      next_slot_write[s]   = distance < int'(issue_count);
      next_slot_lane[s]    = 3'((int'(lane_base) + distance) % LANES);
      next_slot_current[s] = distance < int'(held_count);
    end
  end

  // HELD LINE UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      held_count <= '0;
      lane_base  <= '0;
    end else begin
      if (source_take) begin
        held_count <= 4'd8 + held_count - 4'(LANES);
      end else if (held_count > 4'(LANES)) begin
        held_count <= held_count - 4'(LANES);
      end else begin
        held_count <= '0;
      end
      lane_base <= 3'((int'(lane_base) + int'(issue_count)) % LANES);
    end
  end

  always_ff @(posedge clk) begin
    if (source_take) begin
      held_slot  <= source_slot;
      held_entry <= source_entry;
      held_error <= source_error;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
      line_valid <= 1'b0;
      slot_write <= '0;
    end else begin
      lane_valid <= next_lane_valid;
      line_valid <= completes;
      slot_write <= next_slot_write;
    end
  end

  always_ff @(posedge clk) begin
    lane_slot    <= next_lane_slot;
    line_entry   <= held_entry;
    line_error   <= held_error;
    slot_lane    <= next_slot_lane;
    slot_current <= next_slot_current;
  end

  assign busy = held_count != 0 || |lane_valid;

endmodule
