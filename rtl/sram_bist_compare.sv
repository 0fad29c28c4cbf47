// Sticky memory-test compare of one macro's captured read data.
module sram_bist_compare #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             bist_enable,
  input  logic             bist_read,
  input  logic             bist_pattern,
  input  logic             bist_clear,
  input  logic [WIDTH-1:0] read_data,     // captured one edge after the read edge
  output logic             bist_fail
);

  logic [1:0] check_pipe;
  logic [1:0] expected_pipe;

  // The memory test raises bist_enable with its clear and holds it past the
  // last compare. A reset raises bist_clear too, so the check pipe is empty
  // at the first test although these registers have no reset.
  logic compare_clock;
  logic compare_gate_enable;

  assign compare_gate_enable = bist_enable | bist_clear;

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (compare_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (compare_clock)
  );

  // EXPECTED DATA ALIGNED TO THE CAPTURE
  always_ff @(posedge compare_clock) begin
    check_pipe    <= {check_pipe[0], bist_enable & bist_read};
    expected_pipe <= {expected_pipe[0], bist_pattern};
  end

  // STICKY FAIL
  always_ff @(posedge compare_clock) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_pipe[1] && read_data != {WIDTH{expected_pipe[1]}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
