// Fetch request port, in-flight queue and in-order response commands.
module fetch_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // FETCH REQUESTS
  input  logic        fetch_req_valid,
  output logic        fetch_req_ready,
  input  logic [16:0] fetch_req_addr,

  input  logic        enable,

  // TAG LOOKUP
  output logic        lookup_valid,
  output logic [16:0] lookup_addr,
  input  logic        lookup_hit,
  input  logic        lookup_pending,
  input  logic [5:0]  lookup_entry,

  // LINE EVENTS
  input  logic        line_done_valid,
  input  logic [5:0]  line_done_entry,
  input  logic        line_done_error,
  input  logic        line_fail_valid,
  input  logic [5:0]  line_fail_entry,

  // RESPONSE COMMANDS
  output logic        rsp_cmd_valid,
  output logic [1:0]  rsp_cmd_kind,
  output logic [5:0]  rsp_cmd_entry,

  output logic [63:0] pinned,
  output logic        quiet
);

  localparam int DEPTH = 32;

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_PASS  = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;

  localparam logic [1:0] WAITING     = 2'd0;
  localparam logic [1:0] READY_READ  = 2'd1;
  localparam logic [1:0] READY_ERROR = 2'd2;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // REQUEST PORT REGISTER
  logic        request_valid;
  logic [16:0] request_addr;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= fetch_req_valid && fetch_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_addr <= fetch_req_addr;
  end

  assign lookup_valid = request_valid;
  assign lookup_addr  = request_addr;

  // QUEUE STATE
  logic [DEPTH-1:0] slot_valid;
  logic [5:0]       slot_entry  [DEPTH];
  logic [1:0]       slot_status [DEPTH];
  logic [4:0]       head;
  logic [4:0]       tail;

  // Copy of the head slot, so that commands leave from flops.
  logic             head_valid;
  logic [5:0]       head_entry;
  logic [1:0]       head_status;

  logic [5:0]       in_flight;                     // accepted and not yet landed
  logic             read_issued_1;
  logic             read_issued_2;

  // EVENT OUTCOMES
  function automatic logic [1:0] resolve(input logic [5:0] entry, input logic [1:0] status);
    logic [1:0] outcome;
    outcome = status;
    if (status == WAITING) begin
      if (line_done_valid && line_done_entry == entry) begin
        outcome = line_done_error ? READY_ERROR : READY_READ;
      end else if (line_fail_valid && line_fail_entry == entry) begin
        outcome = READY_ERROR;
      end
    end
    return outcome;
  endfunction

  // HEAD COMMAND
  // A pass-through or an error lands one edge after its command and a read
  // three edges after, so a read in either of the last two cycles blocks
  // both, or they would land with the read or ahead of it. A line write
  // blocks reads for its own cycle.
  logic head_done;
  logic head_fail;
  logic buffer_write;
  logic landing_busy;
  logic issue_read;
  logic issue_pass;
  logic issue_error;
  logic advance;

  assign head_done    = line_done_valid && line_done_entry == head_entry;
  assign head_fail    = line_fail_valid && line_fail_entry == head_entry;
  assign buffer_write = line_done_valid && !line_done_error;
  assign landing_busy = read_issued_1 || read_issued_2;

  always_comb begin
    issue_read  = 1'b0;
    issue_pass  = 1'b0;
    issue_error = 1'b0;
    if (head_valid) begin
      case (head_status)
        READY_READ: begin
          issue_read = !buffer_write;
        end
        READY_ERROR: begin
          issue_error = !landing_busy;
        end
        default: begin
          issue_pass  = head_done && !line_done_error && !landing_busy;
          issue_error = (head_done && line_done_error || head_fail) && !landing_busy;
        end
      endcase
    end
  end

  assign advance       = issue_read || issue_pass || issue_error;
  assign rsp_cmd_valid = advance;
  assign rsp_cmd_entry = head_entry;

  always_comb begin
    if (issue_pass) begin
      rsp_cmd_kind = KIND_PASS;
    end else if (issue_error) begin
      rsp_cmd_kind = KIND_ERROR;
    end else begin
      rsp_cmd_kind = KIND_READ;
    end
  end

  // SLOT NEXT STATE
  logic [DEPTH-1:0] slot_valid_next;
  logic [5:0]       slot_entry_next  [DEPTH];
  logic [1:0]       slot_status_next [DEPTH];
  logic [4:0]       head_next;
  logic [1:0]       written_status;

  always_comb begin
    if (lookup_hit) begin
      written_status = READY_READ;
    end else if (lookup_pending) begin
      written_status = resolve(lookup_entry, WAITING);
    end else begin
      written_status = WAITING;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_valid_next[i]  = slot_valid[i];
      slot_entry_next[i]  = slot_entry[i];
      slot_status_next[i] = resolve(slot_entry[i], slot_status[i]);
    end
    if (advance) begin
      slot_valid_next[head] = 1'b0;
    end
    if (request_valid) begin
      slot_valid_next[tail]  = 1'b1;
      slot_entry_next[tail]  = lookup_entry;
      slot_status_next[tail] = written_status;
    end
  end

  assign head_next = advance ? head + 5'd1 : head;

  // QUEUE STATE REGISTERS
  // The advance comes late from the head compare. It needs a resolved head
  // or a line event, so the gate takes head_ready in its place.
  logic head_ready;

  assign head_ready = head_valid && head_status != WAITING;

  logic queue_clock;
  logic queue_gate_enable;

  assign queue_gate_enable = request_valid | head_ready | line_done_valid | line_fail_valid | reset_q;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (queue_clock)
  );

  // The valid bits stay on the free clock. Behind the queue gate they grew
  // the synthesized unit by about 440 cells.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  always_ff @(posedge queue_clock) begin
    if (reset_q) begin
      head       <= '0;
      tail       <= '0;
      head_valid <= 1'b0;
    end else begin
      head       <= head_next;
      if (request_valid) begin
        tail <= tail + 5'd1;
      end
      head_valid <= slot_valid_next[head_next];
    end
  end

  always_ff @(posedge queue_clock) begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_status[i] <= slot_status_next[i];
    end
    head_entry  <= slot_entry_next[head_next];
    head_status <= slot_status_next[head_next];
  end

  // ENTRY REGISTERS
  // Entries share a gate in groups of four, which keeps the gates and their
  // decode out of the hub, whose rows were at their density budget.
  localparam int GROUPS = DEPTH / 4;

  logic [GROUPS-1:0] tail_group_write;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      tail_group_write[g] = request_valid && tail[4:2] == 3'(g);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_entry_group
    logic entry_clock;
    logic entry_gate_enable;

    assign entry_gate_enable = tail_group_write[g];

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_gate_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    // A packed group, so that no array is written under several gated
    // clocks, which the mutant check's prover reads as a memory.
    logic [3:0][5:0] group_entry;

    for (genvar i = 0; i < 4; i++) begin : g_entry
      always_ff @(posedge entry_clock) begin
        group_entry[i] <= slot_entry_next[4 * g + i];
      end

      assign slot_entry[4 * g + i] = group_entry[i];
    end
  end

  // IN-FLIGHT COUNT AND READY
  // Ready counts a request that may arrive at the coming edge, so it falls
  // one request early and the port register never finds the queue full.
  logic landed;

  assign landed = issue_pass || issue_error || read_issued_2;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_flight       <= '0;
      read_issued_1   <= 1'b0;
      read_issued_2   <= 1'b0;
      fetch_req_ready <= 1'b0;
    end else begin
      in_flight       <= in_flight + 6'(request_valid) - 6'(landed);
      read_issued_1   <= issue_read;
      read_issued_2   <= read_issued_1;
      fetch_req_ready <= enable && (7'(in_flight) + 7'(request_valid) + 7'(fetch_req_ready) - 7'(landed)) <= 7'd31;
    end
  end

  // Ready counts too, since a request may still arrive at the coming edge.
  assign quiet = !request_valid && in_flight == '0 && !fetch_req_ready;

  // PINNED ENTRIES
  logic [63:0] pinned_next;

  always_comb begin
    pinned_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (slot_valid[i]) begin
        pinned_next[slot_entry[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pinned <= pinned_next;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
    request_valid |-> !slot_valid[tail]);

  assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
    in_flight <= 6'd32);

endmodule
