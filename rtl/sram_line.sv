// Line-buffer macro holding two slots of every line.
module sram_line (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // FUNCTIONAL PORT
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  // MEMORY TEST PORT
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [5:0]  bist_address,
  input  logic        bist_pattern,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [63:0] ram_data;

  // MACRO
  RM_IHPSG13_1P_64x64_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (read_enable | write_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (ram_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_write | bist_read),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({64{bist_pattern}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ CAPTURE AT THE PINS
  logic read_issued;
  logic bist_enabled;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued  <= 1'b0;
      bist_enabled <= 1'b0;
    end else begin
      read_issued  <= read_enable;
      bist_enabled <= bist_enable;
    end
  end

  logic capture_clock;
  logic capture_gate_enable;

  assign capture_gate_enable = read_issued | bist_enabled;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_data <= ram_data;
  end

  // MEMORY TEST COMPARE
  sram_bist_compare #(
    .WIDTH (64)
  ) u_bist_compare (
    .clk          (clk),
    .test_enable  (test_enable),
    .bist_enable  (bist_enable),
    .bist_read    (bist_read),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .read_data    (read_data),
    .bist_fail    (bist_fail)
  );

endmodule
