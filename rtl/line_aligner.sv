// Cuts each compressed line out of the fill beats into a byte-aligned window.
module line_aligner (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // FILL BEATS
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic         beat_error,

  // LINE DESCRIPTORS
  input  logic         line_desc_valid,
  output logic         line_desc_ready,
  input  logic [5:0]   line_desc_entry,
  input  logic         line_desc_contiguous,
  input  logic [3:0]   line_desc_offset,
  input  logic [5:0]   line_desc_length,
  input  logic         line_desc_length_known,

  // WINDOW TO THE SLOT LOCATOR
  input  logic         window_ready,
  output logic         window_valid,
  output logic [271:0] window_data,
  output logic [33:0]  window_byte_error,
  output logic [5:0]   window_entry,
  output logic [5:0]   window_length,
  output logic         window_length_known,

  output logic         pipeline_empty
);

  localparam int WINDOW_BYTES = 34;
  localparam int BUFFER_BYTES = WINDOW_BYTES - 1;  // a line is cut as soon as its last byte arrives

  logic reset_q;

  // CURRENT LINE
  logic        line_active;
  logic [5:0]  line_entry;
  logic [5:0]  line_length;                        // bytes to cut, 34 when the length is unknown
  logic        line_known;
  logic [33:0] line_mask;                          // bytes inside the line
  logic [3:0]  skip;                               // bytes to drop at the start of the next beat

  // BYTE BUFFER
  logic [5:0]  byte_count;
  logic [7:0]  buffer_byte   [BUFFER_BYTES];
  logic        buffer_error  [BUFFER_BYTES];

  logic [6:0]  total_bytes;
  logic        completes;
  logic        window_free;
  logic        accept;
  logic        emit;
  logic        take;
  logic [7:0]  stream_byte   [WINDOW_BYTES];
  logic        stream_error  [WINDOW_BYTES];
  logic [4:0]  leftover_start;
  logic [7:0]  leftover_byte [15];

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // HANDSHAKES
  assign total_bytes     = 7'(byte_count) + 7'(5'd16 - 5'(skip));
  assign completes       = line_active && total_bytes >= 7'(line_length);
  assign window_free     = !window_valid || window_ready;
  assign beat_ready      = line_active && (!completes || window_free);
  assign accept          = beat_valid && beat_ready;
  assign emit            = accept && completes;
  assign line_desc_ready = !line_active || emit;
  assign take            = line_desc_valid && line_desc_ready;

  // STREAM BYTES
  // The beat is shifted down by skip, then up by byte_count behind the
  // buffered bytes. Both shift amounts come straight from registers.
  logic [127:0] aligned_beat;
  logic [271:0] placed_beat;
  logic [127:0] leftover_bits;

  assign aligned_beat = beat_data >> {skip, 3'b000};
  assign placed_beat  = 272'(aligned_beat) << {byte_count, 3'b000};

  always_comb begin
    for (int b = 0; b < WINDOW_BYTES; b++) begin
      if (b < BUFFER_BYTES && 6'(b) < byte_count) begin
        stream_byte[b]  = buffer_byte[b];
        stream_error[b] = buffer_error[b];
      end else begin
        stream_byte[b]  = placed_beat[8*b +: 8];
        stream_error[b] = beat_error;
      end
    end
  end

  // BYTES LEFT IN THE LAST BEAT
  // After a line ends, buffer byte i is beat byte leftover_start + i.
  assign leftover_start = 5'(line_length) - 5'(byte_count) + 5'(skip);
  assign leftover_bits  = beat_data >> {leftover_start, 3'b000};

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      leftover_byte[i] = leftover_bits[8*i +: 8];
    end
  end

  // CLOCK GATES
  // Take and emit settle too late for a gate enable, so the gates open on
  // the registered valids behind them. A beat is accepted only while a line
  // is active, and a descriptor only while the queue holds one and no line
  // is active or a beat waits.
  logic beat_waiting;
  logic descriptor_waiting;
  logic line_clock;
  logic line_gate_enable;
  logic beat_clock;
  logic beat_gate_enable;

  assign beat_waiting       = beat_valid && line_active;
  assign descriptor_waiting = line_desc_valid && (!line_active || beat_valid);

  assign line_gate_enable = descriptor_waiting;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (line_clock)
  );

  assign beat_gate_enable = beat_waiting;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (beat_clock)
  );

  // LINE CONTROL
  always_ff @(posedge clk) begin
    if (reset_q) begin
      line_active <= 1'b0;
      byte_count  <= '0;
    end else begin
      if (take) begin
        line_active <= 1'b1;
      end else if (emit) begin
        line_active <= 1'b0;
      end

      if (take && !line_desc_contiguous) begin
        byte_count <= '0;
      end else if (emit) begin
        byte_count <= 6'(total_bytes - 7'(line_length));
      end else if (accept) begin
        byte_count <= 6'(total_bytes);
      end
    end
  end

  always_ff @(posedge line_clock) begin
    if (take) begin
      line_entry  <= line_desc_entry;
      line_length <= line_desc_length_known ? line_desc_length : 6'd34;
      line_known  <= line_desc_length_known;
      for (int b = 0; b < WINDOW_BYTES; b++) begin
        line_mask[b] <= !line_desc_length_known || 6'(b) < line_desc_length;
      end
    end
  end

  // Skip also clears on every accepted beat and is too small to gate.
  always_ff @(posedge clk) begin
    if (take) begin
      skip <= line_desc_contiguous ? 4'd0 : line_desc_offset;
    end else if (accept) begin
      skip <= 4'd0;
    end
  end

  // BUFFER
  always_ff @(posedge beat_clock) begin
    if (emit) begin
      for (int i = 0; i < 15; i++) begin
        buffer_byte[i]  <= leftover_byte[i];
        buffer_error[i] <= beat_error;
      end
    end else if (accept) begin
      for (int b = 0; b < BUFFER_BYTES; b++) begin
        buffer_byte[b]  <= stream_byte[b];
        buffer_error[b] <= stream_error[b];
      end
    end
  end

  // WINDOW REGISTER
  always_ff @(posedge clk) begin
    if (reset_q) begin
      window_valid <= 1'b0;
    end else if (emit) begin
      window_valid <= 1'b1;
    end else if (window_ready) begin
      window_valid <= 1'b0;
    end
  end

  always_ff @(posedge beat_clock) begin
    if (emit) begin
      for (int b = 0; b < WINDOW_BYTES; b++) begin
        window_data[8*b +: 8] <= stream_byte[b];
        window_byte_error[b]  <= stream_error[b] && line_mask[b];
      end
      window_entry        <= line_entry;
      window_length       <= line_length;
      window_length_known <= line_known;
    end
  end

  assign pipeline_empty = !line_active && !window_valid;

  // CHECKS
  assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
    !take || !line_desc_length_known || line_desc_length inside {[6'd18 : 6'd34]});

  assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
    !(take && line_desc_contiguous) || line_known);

endmodule
