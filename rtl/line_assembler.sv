// Collects the decoded slots into lines, keeps the line buffer and drives the fetch response.
module line_assembler #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  // LINE RECORD FROM THE LOCATOR (EDGE 3)
  input  logic                   line_valid,
  input  logic [5:0]             line_entry,
  input  logic                   line_error,
  input  logic [7:0]             slot_write,
  input  logic [7:0][2:0]        slot_lane,
  input  logic [7:0]             slot_current,

  // DECODED SLOTS FROM THE LANES (EDGE 7 AT EIGHT LANES)
  input  logic [LANES-1:0][31:0] decoded_slot,

  // DECODED LINES TO THE FETCH QUEUE AND LINE TAGS (EDGE 8 AT EIGHT LANES)
  output logic                   line_done_valid,
  output logic [5:0]             line_done_entry,
  output logic                   line_done_error,

  // RESPONSE COMMANDS
  input  logic                   rsp_cmd_valid,
  input  logic [1:0]             rsp_cmd_kind,
  input  logic [5:0]             rsp_cmd_entry,

  // RESPONSE PORT REGISTERS
  output logic                   fetch_rsp_valid,
  output logic                   fetch_rsp_error,
  output logic [255:0]           fetch_rsp_data,

  // MEMORY TEST
  input  logic                   bist_enable,
  input  logic                   bist_write,
  input  logic                   bist_read,
  input  logic [5:0]             bist_address,
  input  logic                   bist_pattern,
  input  logic                   bist_clear,
  output logic [3:0]             bist_fail,

  output logic                   pipeline_empty
);

  localparam logic [1:0] READ_BUFFER = 2'd0;
  localparam logic [1:0] PASS_LINE   = 2'd1;
  localparam logic [1:0] SEND_ERROR  = 2'd2;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ---------------------------------------------------------------------------
  // LINE RECORD ALONGSIDE THE LANES
  // ---------------------------------------------------------------------------
  // The lanes' slot register adds one stage at eight lanes.
  localparam int RECORD_DEPTH = LANES == 8 ? 4 : 3;
  localparam int LAST         = RECORD_DEPTH - 1;

  logic [RECORD_DEPTH-1:0] record_valid;
  logic [5:0]              record_entry [RECORD_DEPTH];
  logic                    record_error [RECORD_DEPTH];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      record_valid <= '0;
    end else begin
      record_valid <= {record_valid[LAST-1:0], line_valid};
    end
  end

  // Every stage loads from the one before it, so the gate opens while any
  // stage before the last holds a line.
  logic record_clock;
  logic record_gate_enable;

  assign record_gate_enable = line_valid | record_valid[0] | record_valid[1] | record_valid[2];

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    record_entry[0] <= line_entry;
    record_error[0] <= line_error;
    for (int i = 1; i < RECORD_DEPTH; i++) begin
      record_entry[i] <= record_entry[i - 1];
      record_error[i] <= record_error[i - 1];
    end
  end

  // ---------------------------------------------------------------------------
  // HUB REGISTER (EDGE 8)
  // ---------------------------------------------------------------------------
  logic [255:0] assembled;
  logic [255:0] hub_line;

  if (LANES == 8) begin : g_direct

    // Lane k always carries slot k, so the slot map is not needed.
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_map;
    /* verilator lint_on UNUSEDSIGNAL */
    assign unused_map = ^{slot_write, slot_lane, slot_current};
    assign assembled  = decoded_slot;

  end else begin : g_staged

    logic [7:0]      record_write   [RECORD_DEPTH];
    logic [7:0][2:0] record_lane    [RECORD_DEPTH];
    logic [7:0]      record_current [RECORD_DEPTH];

    always_ff @(posedge clk) begin
      if (reset_q) begin
        record_write <= '{default: '0};
      end else begin
        record_write[0] <= slot_write;
        for (int i = 1; i < RECORD_DEPTH; i++) begin
          record_write[i] <= record_write[i - 1];
        end
      end
    end

    always_ff @(posedge clk) begin
      record_lane[0]    <= slot_lane;
      record_current[0] <= slot_current;
      for (int i = 1; i < RECORD_DEPTH; i++) begin
        record_lane[i]    <= record_lane[i - 1];
        record_current[i] <= record_current[i - 1];
      end
    end

    // Slots of a line that arrive before its last one wait in staging. A
    // cycle never carries two slots with the same index, so one staging
    // register serves the finishing line and the next one together.
    logic [31:0] staging  [8];
    logic [31:0] incoming [8];

    always_comb begin
      for (int s = 0; s < 8; s++) begin
        incoming[s] = '0;
        for (int k = 0; k < LANES; k++) begin
          if (record_lane[LAST][s] == 3'(k)) begin
            incoming[s] = decoded_slot[k];
          end
        end
        if (record_write[LAST][s] && record_current[LAST][s]) begin
          assembled[32 * s +: 32] = incoming[s];
        end else begin
          assembled[32 * s +: 32] = staging[s];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int s = 0; s < 8; s++) begin
        if (record_write[LAST][s]) begin
          staging[s] <= incoming[s];
        end
      end
    end

  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      line_done_valid <= 1'b0;
    end else begin
      line_done_valid <= record_valid[LAST];
    end
  end

  logic hub_clock;
  logic hub_gate_enable;

  assign hub_gate_enable = record_valid[LAST];

  clock_gate u_hub_gate (
    .clk         (clk),
    .enable      (hub_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (hub_clock)
  );

  always_ff @(posedge hub_clock) begin
    if (record_valid[LAST]) begin
      hub_line        <= assembled;
      line_done_entry <= record_entry[LAST];
      line_done_error <= record_error[LAST];
    end
  end

  // ---------------------------------------------------------------------------
  // LINE BUFFER
  // ---------------------------------------------------------------------------
  // The fetch queue never reads in the cycle of a clean line_done, so the
  // write of that line owns the macros then.
  logic         buffer_write;
  logic         buffer_read;
  logic [5:0]   buffer_address;
  logic [255:0] buffer_data;

  assign buffer_write   = line_done_valid && !line_done_error;
  assign buffer_read    = rsp_cmd_valid && rsp_cmd_kind == READ_BUFFER;
  assign buffer_address = buffer_write ? line_done_entry : rsp_cmd_entry;

  for (genvar m = 0; m < 4; m++) begin : g_bank
    sram_line u_line_ram (
      .clk          (clk),
      .reset        (reset_q),
      .test_enable  (test_enable),
      .read_enable  (buffer_read),
      .write_enable (buffer_write),
      .address      (buffer_address),
      .write_data   (hub_line[64 * m +: 64]),
      .read_data    (buffer_data[64 * m +: 64]),
      .bist_enable  (bist_enable),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_address (bist_address),
      .bist_pattern (bist_pattern),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[m])
    );
  end

  // ---------------------------------------------------------------------------
  // RESPONSE
  // ---------------------------------------------------------------------------
  logic [1:0] read_pipe;                           // address at the macros, data captured
  logic       pass_line;
  logic       send_error;

  assign pass_line  = rsp_cmd_valid && rsp_cmd_kind == PASS_LINE;
  assign send_error = rsp_cmd_valid && rsp_cmd_kind == SEND_ERROR;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_pipe       <= '0;
      fetch_rsp_valid <= 1'b0;
      fetch_rsp_error <= 1'b0;
    end else begin
      read_pipe       <= {read_pipe[0], buffer_read};
      fetch_rsp_valid <= read_pipe[1] || pass_line || send_error;
      fetch_rsp_error <= send_error;
    end
  end

  // The response register stays on the free clock. Its error load comes from
  // the fetch queue's head compare, and no registered superset of it reaches
  // this unit.
  always_ff @(posedge clk) begin
    if (read_pipe[1]) begin
      fetch_rsp_data <= buffer_data;
    end else if (pass_line) begin
      fetch_rsp_data <= hub_line;
    end else if (send_error) begin
      fetch_rsp_data <= '0;
    end
  end

  assign pipeline_empty = record_valid == '0 && !line_done_valid && read_pipe == '0;

  // CHECKS
  assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
    !(read_pipe[1] && (pass_line || send_error)));

  assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
    !(buffer_write && buffer_read));

  assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
    !pass_line || (line_done_valid && !line_done_error && rsp_cmd_entry == line_done_entry));

  assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
    !rsp_cmd_valid || rsp_cmd_kind != 2'd3);

endmodule
