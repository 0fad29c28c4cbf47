// Fill beats through aligner, locator, lanes and assembler, checked against the reference model.
`timescale 1ns / 1ps

module decode_datapath_tb;

  parameter int LANES = 8;

  localparam int MAX_LINES = 4096;
  localparam int MAX_BEATS = 8192;
  localparam int LATENCY   = 7;                    // last beat accepted to line_done at eight lanes

  // ---------------------------------------------------------------------------
  // DESIGN
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic reset = 1'b1;
  logic test_enable = 1'b0;

  always #3.125 clk = !clk;

  logic         beat_valid = 1'b0;
  logic         beat_ready;
  logic [127:0] beat_data = '0;
  logic         beat_error = 1'b0;
  logic         line_desc_valid = 1'b0;
  logic         line_desc_ready;
  logic [5:0]   line_desc_entry = '0;
  logic         line_desc_contiguous = 1'b0;
  logic [3:0]   line_desc_offset = '0;
  logic [5:0]   line_desc_length = '0;
  logic         line_desc_length_known = 1'b0;

  logic         window_ready;
  logic         window_valid;
  logic [271:0] window_data;
  logic [33:0]  window_byte_error;
  logic [5:0]   window_entry;
  logic [5:0]   window_length;
  logic         window_length_known;
  logic         aligner_empty;

  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0][271:0] lane_window;
  logic [LANES-1:0][14:0]  lane_start;
  logic                    line_valid;
  logic [5:0]              line_entry;
  logic                    line_error;
  logic [7:0]              slot_write;
  logic [7:0][2:0]         slot_lane;
  logic [7:0]              slot_current;
  logic                    locator_empty;

  logic [LANES-1:0][31:0]  decoded_slot;

  logic         dict_write_valid = 1'b0;
  logic         dict_write_select = 1'b0;
  logic [7:0]   dict_write_address = '0;
  logic [15:0]  dict_write_data = '0;

  logic         line_done_valid;
  logic [5:0]   line_done_entry;
  logic         line_done_error;
  logic         rsp_cmd_valid = 1'b0;
  logic [1:0]   rsp_cmd_kind = '0;
  logic [5:0]   rsp_cmd_entry = '0;
  logic         fetch_rsp_valid;
  logic         fetch_rsp_error;
  logic [255:0] fetch_rsp_data;
  logic         assembler_empty;

  line_aligner u_line_aligner (
    .clk                    (clk),
    .reset                  (reset),
    .beat_valid             (beat_valid),
    .beat_ready             (beat_ready),
    .beat_data              (beat_data),
    .beat_error             (beat_error),
    .line_desc_valid        (line_desc_valid),
    .line_desc_ready        (line_desc_ready),
    .line_desc_entry        (line_desc_entry),
    .line_desc_contiguous   (line_desc_contiguous),
    .line_desc_offset       (line_desc_offset),
    .line_desc_length       (line_desc_length),
    .line_desc_length_known (line_desc_length_known),
    .window_ready           (window_ready),
    .window_valid           (window_valid),
    .window_data            (window_data),
    .window_byte_error      (window_byte_error),
    .window_entry           (window_entry),
    .window_length          (window_length),
    .window_length_known    (window_length_known),
    .pipeline_empty         (aligner_empty)
  );

  slot_locator #(
    .LANES (LANES)
  ) u_slot_locator (
    .clk                 (clk),
    .reset               (reset),
    .window_valid        (window_valid),
    .window_ready        (window_ready),
    .window_data         (window_data),
    .window_byte_error   (window_byte_error),
    .window_entry        (window_entry),
    .window_length       (window_length),
    .window_length_known (window_length_known),
    .lane_valid          (lane_valid),
    .lane_window         (lane_window),
    .lane_start          (lane_start),
    .line_valid          (line_valid),
    .line_entry          (line_entry),
    .line_error          (line_error),
    .slot_write          (slot_write),
    .slot_lane           (slot_lane),
    .slot_current        (slot_current),
    .pipeline_empty      (locator_empty)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    decode_lane #(
      .LANES (LANES),
      .LANE  (k)
    ) u_lane (
      .clk                (clk),
      .reset              (reset),
      .slot_valid         (lane_valid[k]),
      .slot_window        (lane_window[k]),
      .slot_start         (lane_start[k]),
      .decoded_slot       (decoded_slot[k]),
      .dict_write_valid   (dict_write_valid),
      .dict_write_select  (dict_write_select),
      .dict_write_address (dict_write_address),
      .dict_write_data    (dict_write_data),
      .bist_enable        (1'b0),
      .bist_write         (1'b0),
      .bist_read          (1'b0),
      .bist_address       (8'd0),
      .bist_pattern       (1'b0),
      .bist_clear         (1'b0),
      .bist_fail_high     (),
      .bist_fail_low      ()
    );
  end

  line_assembler #(
    .LANES (LANES)
  ) u_line_assembler (
    .clk             (clk),
    .reset           (reset),
    .line_valid      (line_valid),
    .line_entry      (line_entry),
    .line_error      (line_error),
    .slot_write      (slot_write),
    .slot_lane       (slot_lane),
    .slot_current    (slot_current),
    .decoded_slot    (decoded_slot),
    .line_done_valid (line_done_valid),
    .line_done_entry (line_done_entry),
    .line_done_error (line_done_error),
    .rsp_cmd_valid   (rsp_cmd_valid),
    .rsp_cmd_kind    (rsp_cmd_kind),
    .rsp_cmd_entry   (rsp_cmd_entry),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_error (fetch_rsp_error),
    .fetch_rsp_data  (fetch_rsp_data),
    .bist_enable     (1'b0),
    .bist_write      (1'b0),
    .bist_read       (1'b0),
    .bist_address    (6'd0),
    .bist_pattern    (1'b0),
    .bist_clear      (1'b0),
    .bist_fail       (),
    .pipeline_empty  (assembler_empty)
  );

  // ---------------------------------------------------------------------------
  // VECTORS
  // ---------------------------------------------------------------------------
  logic [128:0] beats       [MAX_BEATS];
  logic [17:0]  descriptors [MAX_LINES];
  logic [256:0] expected    [MAX_LINES];
  logic [31:0]  beat_ends   [MAX_LINES];
  logic [31:0]  counts      [2];
  logic [15:0]  dict_high   [256];
  logic [15:0]  dict_low    [256];

  string folder;
  int    line_total;
  int    beat_total;
  int    gap_percent;
  int    minimum_beat_rate;                        // beats per 100 cycles, 0 for no check
  int    minimum_line_rate;                        // lines per 100 cycles, 0 for no check
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return next_random() % 100 < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // MONITOR AT THE CLOCK EDGE
  // ---------------------------------------------------------------------------
  int edge_count;
  int beat_next;
  int line_next;
  bit beat_taken;
  bit line_taken;
  int beat_accept_edge [MAX_BEATS];
  int stall_edges;
  int first_accept_edge = -1;

  always @(posedge clk) begin
    beat_taken = beat_valid && beat_ready;
    line_taken = line_desc_valid && line_desc_ready;
    if (beat_taken) begin
      beat_accept_edge[beat_next] = edge_count;
      if (first_accept_edge < 0) begin
        first_accept_edge = edge_count;
      end
      beat_next++;
    end
    if (line_taken) begin
      line_next++;
    end
    if (beat_valid && !beat_ready) begin
      stall_edges++;
    end
    edge_count++;
  end

  // Window bytes past the line's length carry no error bits
  always @(posedge clk) begin
    if (window_valid === 1'b1 && window_ready === 1'b1) begin
      for (int b = 0; b < 34; b++) begin
        if (b >= int'(window_length) && window_byte_error[b] !== 1'b0) begin
          check(1'b0, $sformatf("window byte %0d past length %0d has its error bit set", b, window_length));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FILL MASTER
  // ---------------------------------------------------------------------------
  bit feeding;

  always @(negedge clk) begin
    if (feeding && (!beat_valid || beat_taken)) begin
      beat_valid = beat_next < beat_total && !chance(gap_percent);
      {beat_error, beat_data} = beats[beat_next % MAX_BEATS];
    end
    if (feeding && (!line_desc_valid || line_taken)) begin
      line_desc_valid = line_next < line_total && !chance(gap_percent);
      {line_desc_entry, line_desc_contiguous, line_desc_offset, line_desc_length, line_desc_length_known}
        = descriptors[line_next % MAX_LINES];
    end
  end

  // ---------------------------------------------------------------------------
  // FETCH QUEUE STAND-IN AND CHECKS
  // ---------------------------------------------------------------------------
  int checks;
  int failures;
  int lines_done;
  int errored_lines;
  int reads;
  int max_latency;
  int last_done_edge;
  bit read_issued [int];                            // edges with a buffer read command
  int deferred_errors;
  int deferred_reads [$];
  bit draining;
  int drain_entry;

  logic [255:0] buffer_model [64];
  bit           buffer_written [64];
  logic [256:0] response_due [int];                // {error, data} by the edge that registers it

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $error("%s", message);
    end
  endtask

  task automatic issue(logic [1:0] kind, logic [5:0] entry, int this_edge);
    rsp_cmd_valid = 1'b1;
    rsp_cmd_kind  = kind;
    rsp_cmd_entry = entry;
    case (kind)
      2'd0: begin
        response_due[this_edge + 3] = {1'b0, buffer_model[entry]};
        read_issued[this_edge] = 1'b1;
        reads++;
      end
      2'd1: response_due[this_edge + 1] = {1'b0, buffer_model[entry]};
      default: response_due[this_edge + 1] = {1'b1, 256'b0};
    endcase
  endtask

  always @(negedge clk) begin
    int     this_edge;
    int     latency;
    logic   error;
    logic [5:0] entry;
    bit     read_landing;

    this_edge     = edge_count - 1;                // last rising edge
    rsp_cmd_valid = 1'b0;
    read_landing  = read_issued.exists(this_edge - 2);

    // Response port
    if (response_due.exists(this_edge)) begin
      check(fetch_rsp_valid === 1'b1, $sformatf("edge %0d: response missing", this_edge));
      check({fetch_rsp_error, fetch_rsp_data} === response_due[this_edge],
            $sformatf("edge %0d: response %0b %h, expected %h", this_edge, fetch_rsp_error,
                      fetch_rsp_data, response_due[this_edge]));
      response_due.delete(this_edge);
    end else if (!reset) begin
      check(fetch_rsp_valid === 1'b0, $sformatf("edge %0d: unexpected response", this_edge));
    end

    // Decoded lines
    if (line_done_valid === 1'b1) begin
      entry = descriptors[lines_done][17:12];
      error = expected[lines_done][256];
      latency = this_edge - beat_accept_edge[beat_ends[lines_done] - 1];
      if (latency > max_latency) begin
        max_latency = latency;
      end
      check(line_done_entry === entry && line_done_error === error,
            $sformatf("line %0d: entry %0d error %0b, expected entry %0d error %0b",
                      lines_done, line_done_entry, line_done_error, entry, error));
      if (LANES == 8) begin
        check(latency == LATENCY, $sformatf("line %0d: latency %0d edges", lines_done, latency));
      end
      if (error) begin
        errored_lines++;
        if (read_landing) begin
          deferred_errors++;
        end else begin
          issue(2'd2, entry, this_edge);
        end
      end else begin
        buffer_model[entry]   = expected[lines_done][255:0];
        buffer_written[entry] = 1'b1;
        if (read_landing) begin
          deferred_reads.push_back(int'(entry));
        end else begin
          issue(2'd1, entry, this_edge);
        end
      end
      lines_done++;
      last_done_edge = this_edge;
    end else if (!read_landing && deferred_errors > 0) begin
      deferred_errors--;
      issue(2'd2, 6'd0, this_edge);
    end else if (deferred_reads.size() > 0) begin
      issue(2'd0, 6'(deferred_reads.pop_front()), this_edge);
    end else if (draining) begin
      while (drain_entry < 64 && !buffer_written[drain_entry]) begin
        drain_entry++;
      end
      if (drain_entry < 64) begin
        issue(2'd0, 6'(drain_entry), this_edge);
        drain_entry++;
      end
    end else if (chance(8)) begin
      entry = 6'(next_random());
      if (buffer_written[entry]) begin
        issue(2'd0, entry, this_edge);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SEQUENCE
  // ---------------------------------------------------------------------------
  initial begin
    int  seed;
    real line_rate;
    real beat_rate;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("min_beat_rate=%d", minimum_beat_rate)) begin
      minimum_beat_rate = 0;
    end
    if (!$value$plusargs("min_line_rate=%d", minimum_line_rate)) begin
      minimum_line_rate = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E3779B9 ^ seed;

    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/descriptors.hex"}, descriptors);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/beat_ends.hex"}, beat_ends);
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/dict_high.hex"}, dict_high);
    $readmemh({folder, "/dict_low.hex"}, dict_low);
    line_total = int'(counts[0]);
    beat_total = int'(counts[1]);
    if (line_total == 0 || line_total > MAX_LINES || beat_total > MAX_BEATS) begin
      $fatal(1, "vector counts out of range: %0d lines, %0d beats", line_total, beat_total);
    end

    // Reset
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    // Dictionary load
    for (int word = 0; word < 512; word++) begin
      dict_write_valid   = 1'b1;
      dict_write_select  = word >= 256;
      dict_write_address = 8'(word);
      dict_write_data    = word < 256 ? dict_high[word] : dict_low[word - 256];
      @(negedge clk);
    end
    dict_write_valid = 1'b0;
    repeat (2) @(negedge clk);
    check(aligner_empty && locator_empty && assembler_empty, "pipeline not empty before the stream");

    // Stream
    feeding = 1'b1;
    fork
      begin
        wait (lines_done == line_total && deferred_errors == 0 && deferred_reads.size() == 0);
      end
      begin
        repeat (40 * line_total + 2000) @(negedge clk);
        $error("time-out after %0d of %0d lines", lines_done, line_total);
        failures++;
      end
    join_any
    disable fork;
    feeding = 1'b0;

    // Read back every written entry
    draining = 1'b1;
    repeat (70) @(negedge clk);
    repeat (4) @(negedge clk);
    check(response_due.size() == 0, "responses still due at the end");
    check(aligner_empty && locator_empty && assembler_empty, "pipeline not empty at the end");
    check(beat_next == beat_total && line_next == line_total, "stream not fully taken");

    $display("decode datapath, %0d lanes, gaps %0d%%: %0d lines (%0d errored), %0d buffer reads",
             LANES, gap_percent, lines_done, errored_lines, reads);
    line_rate = 100.0 * lines_done / (last_done_edge - first_accept_edge + 1);
    beat_rate = 100.0 * beat_total / (beat_accept_edge[beat_total - 1] - first_accept_edge + 1);
    $display("  latency %0d edges at most, %0d stalled beat edges, %.1f beats and %.1f lines per 100 cycles",
             max_latency, stall_edges, beat_rate, line_rate);
    if (minimum_beat_rate > 0) begin
      check(beat_rate >= minimum_beat_rate,
            $sformatf("%.1f beats per 100 cycles, below %0d", beat_rate, minimum_beat_rate));
    end
    if (minimum_line_rate > 0) begin
      check(line_rate >= minimum_line_rate,
            $sformatf("%.1f lines per 100 cycles, below %0d", line_rate, minimum_line_rate));
    end
    if (LANES == 8 && gap_percent == 0) begin
      check(stall_edges <= 1, $sformatf("%0d stalled beat edges at eight lanes", stall_edges));
    end
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "decode datapath test failed");
    end
    $finish;
  end

endmodule
