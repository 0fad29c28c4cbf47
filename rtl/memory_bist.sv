// March C- memory test of every macro through the wrappers' test ports.
module memory_bist #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,

  input  logic               start,
  output logic               running,
  output logic               finished,             // a test has ended since reset
  output logic [21:0]        failures,

  // DICTIONARIES
  output logic               dict_bist_enable,
  output logic               dict_bist_write,
  output logic               dict_bist_read,
  output logic [7:0]         dict_bist_address,
  output logic               dict_bist_pattern,
  output logic               dict_bist_clear,
  input  logic [LANES-1:0]   dict_bist_fail_high,
  input  logic [LANES-1:0]   dict_bist_fail_low,

  // TRANSLATION ENTRIES
  output logic               entry_bist_enable,
  output logic               entry_bist_write,
  output logic               entry_bist_read,
  output logic [7:0]         entry_bist_address,
  output logic               entry_bist_pattern,
  output logic               entry_bist_clear,
  input  logic [1:0]         entry_bist_fail,

  // LINE BUFFER
  output logic               line_bist_enable,
  output logic               line_bist_write,
  output logic               line_bist_read,
  output logic [5:0]         line_bist_address,
  output logic               line_bist_pattern,
  output logic               line_bist_clear,
  input  logic [3:0]         line_bist_fail
);

  // The wrappers compare two edges after the read edge and set their fail
  // flag one edge later, so the flags are collected four cycles after the
  // last operation.
  localparam int DRAIN_CYCLES = 4;

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] CLEAR = 2'd1;
  localparam logic [1:0] MARCH = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // TEST CLOCK
  // Every register here holds while the test is idle. The gate stays open
  // for the edge after the return to idle, while running is still high,
  // because that edge clears the running and macro BIST enable flags. It is
  // also open while the clears are high, which ends the clear held in reset.
  logic [1:0] state;
  logic       test_active;

  logic test_clock;
  logic test_gate_enable;

  assign test_active      = state != IDLE;
  assign test_gate_enable = test_active | start | running | dict_bist_clear | reset_q;

  clock_gate u_test_gate (
    .clk         (clk),
    .enable      (test_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (test_clock)
  );

  // SEQUENCER
  // Elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0.
  logic [2:0] element;
  logic       second;                              // write of a read-write element
  logic [7:0] address;
  logic [2:0] drain_count;

  logic       descending;
  logic       single;
  logic       last_address;
  logic       operation_write;
  logic       read_value;

  assign descending      = element == 3'd3 || element == 3'd4;
  assign single          = element == 3'd0 || element == 3'd5;
  assign last_address    = descending ? address == 8'd0 : address == 8'd255;
  assign operation_write = element == 3'd0 || (!single && second);
  assign read_value      = element == 3'd2 || element == 3'd4;

  always_ff @(posedge test_clock) begin
    if (reset_q) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state <= MARCH;
        end
        MARCH: begin
          if (element == 3'd5 && last_address) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (drain_count == 3'(DRAIN_CYCLES - 1)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge test_clock) begin
    case (state)
      CLEAR: begin
        element <= '0;
        second  <= 1'b0;
        address <= '0;
      end
      MARCH: begin
        if (!single && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (last_address) begin
            element <= element + 3'd1;
            address <= element == 3'd2 || element == 3'd3 ? 8'd255 : 8'd0;
          end else begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end
        end
      end
      default: begin
      end
    endcase

    if (state == MARCH) begin
      drain_count <= '0;
    end else begin
      drain_count <= drain_count + 3'd1;
    end
  end

  // TEST PORT REGISTERS
  // The same operation goes to all three groups. The line buffer has 64
  // words and takes part only while the address is below 64.
  logic march;
  logic pattern;

  assign march       = state == MARCH;
  assign pattern     = operation_write ? element != 3'd0 && !read_value : read_value;

  // The clears are held during reset. The wrappers' compare registers have
  // no reset and are clocked only during a test or a clear, so this removes
  // a power-up value that would otherwise be compared at the first test.
  always_ff @(posedge test_clock) begin
    if (reset_q) begin
      dict_bist_enable  <= 1'b0;
      dict_bist_write   <= 1'b0;
      dict_bist_read    <= 1'b0;
      dict_bist_clear   <= 1'b1;
      entry_bist_enable <= 1'b0;
      entry_bist_write  <= 1'b0;
      entry_bist_read   <= 1'b0;
      entry_bist_clear  <= 1'b1;
      line_bist_enable  <= 1'b0;
      line_bist_write   <= 1'b0;
      line_bist_read    <= 1'b0;
      line_bist_clear   <= 1'b1;
    end else begin
      dict_bist_enable  <= test_active;
      dict_bist_write   <= march && operation_write;
      dict_bist_read    <= march && !operation_write;
      dict_bist_clear   <= state == CLEAR;
      entry_bist_enable <= test_active;
      entry_bist_write  <= march && operation_write;
      entry_bist_read   <= march && !operation_write;
      entry_bist_clear  <= state == CLEAR;
      line_bist_enable  <= test_active;
      line_bist_write   <= march && operation_write && address[7:6] == 2'd0;
      line_bist_read    <= march && !operation_write && address[7:6] == 2'd0;
      line_bist_clear   <= state == CLEAR;
    end
  end

  always_ff @(posedge test_clock) begin
    dict_bist_address  <= address;
    dict_bist_pattern  <= pattern;
    entry_bist_address <= address;
    entry_bist_pattern <= pattern;
    line_bist_address  <= address[5:0];
    line_bist_pattern  <= pattern;
  end

  // RESULTS
  logic [15:0] dict_failures;

  always_comb begin
    dict_failures = '0;
    for (int k = 0; k < LANES; k++) begin
      dict_failures[2 * k]     = dict_bist_fail_high[k];
      dict_failures[2 * k + 1] = dict_bist_fail_low[k];
    end
  end

  always_ff @(posedge test_clock) begin
    if (reset_q) begin
      running  <= 1'b0;
      finished <= 1'b0;
      failures <= '0;
    end else begin
      running <= state != IDLE || start;
      if (state == DRAIN && drain_count == 3'(DRAIN_CYCLES - 1)) begin
        finished <= 1'b1;
        failures <= {line_bist_fail, entry_bist_fail, dict_failures};
      end
    end
  end

endmodule
