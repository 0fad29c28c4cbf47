// Clock gate opens for whole high phases only, on enable or test_enable.
`timescale 1ns / 1ps

module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;

  always #3.125 clk = !clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  int checks;
  int failures;
  int gated_edges;
  bit expected_open;

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $error("%s", message);
    end
  endtask

  // GLITCH WATCH
  always @(gated_clk) begin
    if (gated_clk === 1'b1) begin
      check(clk === 1'b1, "gated clock rose while the clock was low");
    end
  end

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // ENABLES SET IN THE LOW PHASE, DISTURBED IN THE HIGH PHASE
  initial begin
    int seed;
    int opened;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    @(negedge clk);

    for (int cycle = 0; cycle < 400; cycle++) begin
      #0.5;
      enable        = 1'($urandom_range(0, 1));
      test_enable   = $urandom_range(0, 3) == 0;
      expected_open = enable || test_enable;
      opened += int'(expected_open);

      @(posedge clk);
      #0.5;
      check(gated_clk === expected_open, $sformatf("cycle %0d: gated clock %b, expected %b", cycle,
                                                   gated_clk, expected_open));
      enable      = !enable;
      test_enable = !test_enable;
      #1.0;
      check(gated_clk === expected_open, $sformatf("cycle %0d: gate changed in the high phase", cycle));
      @(negedge clk);
    end

    check(gated_edges == opened, $sformatf("%0d gated edges, expected %0d", gated_edges, opened));
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "clock gate test failed");
    end
    $finish;
  end

endmodule
