// AXI4 read master that merges line fetches into bursts and routes the returning beats.
module fill_master (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // FILL PORT
  output logic         fill_arvalid,
  input  logic         fill_arready,
  output logic [31:0]  fill_araddr,
  output logic [7:0]   fill_arlen,
  input  logic         fill_rvalid,
  output logic         fill_rready,
  input  logic [127:0] fill_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   fill_rresp,                 // bit 1 marks SLVERR and DECERR
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         fill_rlast,

  // READS FROM THE TRANSLATION
  input  logic         request_valid,
  output logic         request_ready,
  input  logic         request_entry_read,
  input  logic [5:0]   request_entry,
  input  logic [31:0]  request_address,
  input  logic [5:0]   request_length,
  input  logic         request_length_known,

  // LINE BEATS TO THE ALIGNER
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic         beat_error,

  // LINE DESCRIPTORS TO THE ALIGNER
  output logic         line_desc_valid,
  input  logic         line_desc_ready,
  output logic [5:0]   line_desc_entry,
  output logic         line_desc_contiguous,
  output logic [3:0]   line_desc_offset,
  output logic [5:0]   line_desc_length,
  output logic         line_desc_length_known,

  // ENTRY BEATS TO THE TRANSLATION
  output logic         entry_beat_valid,
  output logic [127:0] entry_beat_data,
  output logic         entry_beat_error,

  output logic         quiet,
  output logic         error_beat                  // the port register holds an errored beat
);

  localparam int DESC_DEPTH  = 32;
  localparam int MAX_READS   = 4;
  localparam int MAX_BEATS   = 16;
  localparam int BEATS_AHEAD = 14;                 // covers the address register and the first-beat wait

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ---------------------------------------------------------------------------
  // LINE STREAM
  // ---------------------------------------------------------------------------
  // last_end is the byte after the last line handed to the aligner, and
  // next_beat the beat after the last one requested for it.
  logic        last_valid;
  logic        last_known;
  logic [31:0] last_end;
  logic [27:0] next_beat;

  logic        request_take;
  logic [31:0] line_end;
  logic [2:0]  line_beats;                         // beats from the line's first to its last
  logic [27:0] line_next_beat;
  logic        contiguous;
  logic [27:0] run_first_new;
  logic [2:0]  run_count_new;

  // Beat addresses advance by at most four, so the page bits only carry.
  function automatic logic [27:0] advance_beat(input logic [27:0] beat, input logic [2:0] count);
    logic [8:0] low;
    low = 9'(beat[7:0]) + 9'(count);
    return {low[8] ? beat[27:8] + 20'd1 : beat[27:8], low[7:0]};
  endfunction

  assign request_take   = request_valid && request_ready;
  assign line_end       = request_address + 32'(request_length);
  assign line_beats     = 3'((7'(request_address[3:0]) + 7'(request_length) + 7'd15) >> 4);
  assign line_next_beat = advance_beat(request_address[31:4], line_beats);
  assign contiguous     = !request_entry_read && last_valid && last_known && request_address == last_end;

  always_comb begin
    if (request_entry_read) begin
      run_first_new = request_address[31:4];
      run_count_new = 3'd1;
    end else begin
      run_first_new = contiguous ? next_beat : request_address[31:4];
      run_count_new = request_address[6:4] + line_beats - run_first_new[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      last_valid <= 1'b0;
    end else if (request_take && !request_entry_read) begin
      last_valid <= 1'b1;
    end
  end

  logic last_clock;
  logic last_gate_enable;

  assign last_gate_enable = request_valid;

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (last_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (last_clock)
  );

  always_ff @(posedge last_clock) begin
    if (request_take && !request_entry_read) begin
      last_known <= request_length_known;
      last_end   <= line_end;
      next_beat  <= line_next_beat;
    end
  end

  // DESCRIPTOR QUEUE
  logic [17:0] desc_data [DESC_DEPTH];
  logic [4:0]  desc_read;
  logic [4:0]  desc_write;
  logic [5:0]  desc_count;
  logic        desc_push;
  logic        desc_pop;

  logic [DESC_DEPTH-1:0] desc_write_select;

  assign desc_push         = request_take && !request_entry_read;
  assign desc_pop          = line_desc_valid && line_desc_ready;
  assign desc_write_select = DESC_DEPTH'(1) << desc_write;

  logic desc_pointer_clock;
  logic desc_pointer_gate_enable;

  assign desc_pointer_gate_enable = request_valid | line_desc_valid | reset_q;

  clock_gate u_desc_pointer_gate (
    .clk         (clk),
    .enable      (desc_pointer_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (desc_pointer_clock)
  );

  always_ff @(posedge desc_pointer_clock) begin
    if (reset_q) begin
      desc_read  <= '0;
      desc_write <= '0;
      desc_count <= '0;
    end else begin
      if (desc_push) begin
        desc_write <= desc_write + 5'd1;
      end
      if (desc_pop) begin
        desc_read <= desc_read + 5'd1;
      end
      desc_count <= desc_count + 6'(desc_push) - 6'(desc_pop);
    end
  end

  // Each entry takes the clock only while the write pointer is on it. The
  // push itself comes late from the translation's handshake, so it stays on
  // the D side.
  for (genvar k = 0; k < DESC_DEPTH; k++) begin : g_entry
    logic [17:0] desc_entry;

    logic desc_clock;
    logic desc_gate_enable;

    assign desc_gate_enable = desc_write_select[k];

    clock_gate u_desc_gate (
      .clk         (clk),
      .enable      (desc_gate_enable),
      .test_enable (test_enable),
      .gated_clk   (desc_clock)
    );

    always_ff @(posedge desc_clock) begin
      if (desc_push && desc_write_select[k]) begin
        desc_entry <= {request_entry, contiguous, request_address[3:0], request_length, request_length_known};
      end
    end

    assign desc_data[k] = desc_entry;
  end

  assign line_desc_valid = desc_count != '0;
  assign {line_desc_entry, line_desc_contiguous, line_desc_offset, line_desc_length, line_desc_length_known} = desc_data[desc_read];

  // ---------------------------------------------------------------------------
  // BURST BUILD
  // ---------------------------------------------------------------------------
  // A run is the beats that one request still has to add to a burst.
  logic        run_valid;
  logic        run_entry_read;
  logic [27:0] run_first;
  logic [2:0]  run_count;
  logic [2:0]  run_room;                           // beats to the next 4 KB boundary, at most four

  logic        build_valid;
  logic        build_entry_read;
  logic        build_closed;
  logic [27:0] build_first;
  logic [8:0]  build_next;                         // page offset of the beat after the build
  logic [4:0]  build_count;
  logic [2:0]  build_room;                         // beats that may still join, at most four

  logic [2:0]  outstanding;                        // bursts issued and not yet completed
  logic [6:0]  beats_due;                          // beats issued and not yet taken
  logic        out_valid;                          // a beat waits in the port or skid register
  logic        take;
  logic        taken;                              // a beat was taken in the last cycle
  logic        burst_done;
  logic        issue;
  logic        build_open;
  logic        continues;
  logic        start_build;
  logic        append;
  logic        close_build;
  logic [2:0]  fit;
  logic        run_done;
  logic [8:0]  fit_next;
  logic [4:0]  fit_count;
  logic        fit_closes;

  // Rooms are kept at most four, the longest run, so fits are 3-bit compares.
  function automatic logic [2:0] page_room(input logic [8:0] offset);
    if (offset[8]) begin
      return 3'd4;
    end else if (offset[7:2] == 6'h3f) begin
      return 3'd4 - 3'(offset[1:0]);
    end else begin
      return 3'd4;
    end
  endfunction

  function automatic logic [2:0] smaller(input logic [2:0] first, input logic [2:0] second);
    return first < second ? first : second;
  endfunction

  // A short build waits while enough beats are still due to keep the port
  // busy, because four short bursts cannot cover the first-beat wait. The
  // count of due beats sees a taken beat one cycle late, which only delays
  // an issue, to keep the aligner's ready out of this path.
  assign issue      = build_valid && !fill_arvalid && outstanding < 3'(MAX_READS)
                      && (build_closed || beats_due < 7'(BEATS_AHEAD));
  assign build_open = build_valid && !issue;
  assign continues  = !run_entry_read && !build_entry_read && !build_closed
                      && run_first[27:8] == build_first[27:8] && run_first[7:0] == build_next[7:0];

  always_comb begin
    start_build = 1'b0;
    append      = 1'b0;
    close_build = 1'b0;
    fit         = run_count;
    if (run_valid) begin
      if (!build_open) begin
        start_build = 1'b1;
        fit         = smaller(run_count, run_room);
      end else if (continues) begin
        append = 1'b1;
        fit    = smaller(run_count, build_room);
      end else begin
        close_build = 1'b1;
      end
    end
  end

  assign run_done   = (start_build || append) && fit == run_count;
  assign fit_next   = (start_build ? 9'(run_first[7:0]) : build_next) + 9'(fit);
  assign fit_count  = (start_build ? 5'd0 : build_count) + 5'(fit);
  assign fit_closes = run_entry_read || fit_count == 5'(MAX_BEATS) || fit_next[8];

  // A run of an entry read is never split, so it is always taken whole.
  assign request_ready = (!run_valid || run_done) && desc_count < 6'(DESC_DEPTH);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      run_valid   <= 1'b0;
      build_valid <= 1'b0;
    end else begin
      if (request_take) begin
        run_valid <= 1'b1;
      end else if (run_done) begin
        run_valid <= 1'b0;
      end
      if (start_build) begin
        build_valid <= 1'b1;
      end else if (issue) begin
        build_valid <= 1'b0;
      end
    end
  end

  logic run_clock;
  logic run_gate_enable;
  logic build_clock;
  logic build_gate_enable;

  assign run_gate_enable   = request_valid | run_valid;
  assign build_gate_enable = run_valid;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (run_clock)
  );

  clock_gate u_build_gate (
    .clk         (clk),
    .enable      (build_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (build_clock)
  );

  always_ff @(posedge run_clock) begin
    if (request_take) begin
      run_entry_read <= request_entry_read;
      run_first      <= run_first_new;
      run_count      <= run_count_new;
      run_room       <= page_room(9'(run_first_new[7:0]));
    end else if (start_build || append) begin
      run_first <= advance_beat(run_first, fit);
      run_count <= run_count - fit;
      run_room  <= page_room(fit_next);
    end
  end

  always_ff @(posedge build_clock) begin
    if (start_build || append) begin
      build_entry_read <= run_entry_read;
      build_first      <= start_build ? run_first : build_first;
      build_next       <= fit_next;
      build_count      <= fit_count;
      build_closed     <= fit_closes;
      build_room       <= smaller(page_room(fit_next), 5'(MAX_BEATS) - fit_count > 5'd4 ? 3'd4
                                                       : 3'(5'(MAX_BEATS) - fit_count));
    end else if (close_build) begin
      build_closed <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // READ ADDRESS
  // ---------------------------------------------------------------------------
  // fill_arready reaches the valid register through one gate, because a
  // registered copy would see the handshake one cycle late.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      fill_arvalid <= 1'b0;
    end else if (issue) begin
      fill_arvalid <= 1'b1;
    end else if (fill_arready) begin
      fill_arvalid <= 1'b0;
    end
  end

  logic address_clock;
  logic address_gate_enable;

  assign address_gate_enable = build_valid;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (issue) begin
      fill_araddr <= {build_first, 4'd0};
      fill_arlen  <= 8'(build_count - 5'd1);
    end
  end

  // BURST KINDS IN ORDER
  logic [MAX_READS-1:0] kind_entry;
  logic [1:0]           kind_read;
  logic [1:0]           kind_write;

  logic burst_clock;
  logic burst_gate_enable;

  assign burst_gate_enable = build_valid | out_valid | taken | reset_q;

  clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (burst_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (burst_clock)
  );

  always_ff @(posedge burst_clock) begin
    if (reset_q) begin
      kind_read   <= '0;
      kind_write  <= '0;
      outstanding <= '0;
      beats_due   <= '0;
      taken       <= 1'b0;
    end else begin
      if (issue) begin
        kind_write <= kind_write + 2'd1;
      end
      if (burst_done) begin
        kind_read <= kind_read + 2'd1;
      end
      outstanding <= outstanding + 3'(issue) - 3'(burst_done);
      taken       <= take;
      beats_due   <= beats_due + (issue ? 7'(build_count) : 7'd0) - 7'(taken);
    end
  end

  always_ff @(posedge address_clock) begin
    if (issue) begin
      kind_entry[kind_write] <= build_entry_read;
    end
  end

  // ---------------------------------------------------------------------------
  // READ DATA
  // ---------------------------------------------------------------------------
  // The port register loads whenever fill_rready is high. A beat that it
  // cannot pass on moves to the skid register, and fill_rready falls early
  // enough that the two never overflow.
  logic         port_valid;
  logic [127:0] port_data;
  logic         port_error;
  logic         port_last;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_error;
  logic         skid_last;

  logic         out_last;
  logic         out_entry;

  assign out_valid        = skid_valid || port_valid;
  assign out_last         = skid_valid ? skid_last : port_last;
  assign out_entry        = kind_entry[kind_read];
  assign beat_data        = skid_valid ? skid_data : port_data;
  assign beat_error       = skid_valid ? skid_error : port_error;
  assign beat_valid       = out_valid && !out_entry;
  assign entry_beat_valid = out_valid && out_entry;
  assign entry_beat_data  = beat_data;
  assign entry_beat_error = beat_error;
  assign take             = out_valid && (out_entry || beat_ready);
  assign burst_done       = take && out_last;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      port_valid  <= 1'b0;
      skid_valid  <= 1'b0;
      fill_rready <= 1'b0;
    end else begin
      if (fill_rready) begin
        port_valid <= fill_rvalid;
      end else begin
        port_valid <= port_valid && skid_valid && !take;
      end

      if (skid_valid) begin
        if (take) begin
          skid_valid <= port_valid;
        end
      end else begin
        skid_valid <= port_valid && !take;
      end

      fill_rready <= (2'(skid_valid) + 2'(port_valid) - 2'(take) + 2'(fill_rready)) <= 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_rready) begin
      port_data  <= fill_rdata;
      port_error <= fill_rresp[1];
      port_last  <= fill_rlast;
    end
  end

  // The skid register also copies the port register while neither holds a
  // beat. Those copies are never read, because skid_valid is set only at an
  // edge with port_valid high, so the gate opens on port_valid alone.
  logic skid_clock;
  logic skid_gate_enable;

  assign skid_gate_enable = port_valid;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (skid_valid ? take : !take) begin
      skid_data  <= port_data;
      skid_error <= port_error;
      skid_last  <= port_last;
    end
  end

  assign quiet = outstanding == '0 && !build_valid && !run_valid && desc_count == '0 && !out_valid;

  // Every beat is loaded into the port register, line data, entry data and
  // beats past a line's end alike, so the error flag is taken from there.
  assign error_beat = port_valid && port_error;

  // CHECKS
  assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
    out_valid |-> outstanding != '0);

  assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
    issue |-> build_count != '0 && build_count <= 5'(MAX_BEATS));

  assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
    issue |-> 9'(build_first[7:0]) + 9'(build_count) <= 9'd256);

endmodule
