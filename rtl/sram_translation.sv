// Translation-entry macro, one half of a 128-bit entry.
module sram_translation (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // FUNCTIONAL PORT
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  // MEMORY TEST PORT
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic        bist_pattern,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [63:0] ram_data;

  // MACRO
  RM_IHPSG13_1P_256x64_c2_bm_bist u_ram (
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
  // The memory test compares through this register, so its gate opens on a
  // test as well as on the read of the last edge.
  logic read_issued;                               // read sampled by the macro at the last edge
  logic bist_enabled;
  logic read_data_clock;
  logic read_data_gate_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued  <= 1'b0;
      bist_enabled <= 1'b0;
    end else begin
      read_issued  <= read_enable;
      bist_enabled <= bist_enable;
    end
  end

  assign read_data_gate_enable = read_issued | bist_enabled;

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_data_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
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
