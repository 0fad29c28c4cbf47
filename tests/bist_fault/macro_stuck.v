// Macro models with one data bit stuck at zero in the instances that +fault_instance names.
module stuck_macro #(
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS    = 16
) (
  input  wire                    A_CLK,
  input  wire                    A_MEN,
  input  wire                    A_WEN,
  input  wire                    A_REN,
  input  wire [ADDRESS_BITS-1:0] A_ADDR,
  input  wire [DATA_BITS-1:0]    A_DIN,
  output wire [DATA_BITS-1:0]    A_DOUT,
  input  wire [DATA_BITS-1:0]    A_BM,
  input  wire                    A_BIST_CLK,
  input  wire                    A_BIST_EN,
  input  wire                    A_BIST_MEN,
  input  wire                    A_BIST_WEN,
  input  wire                    A_BIST_REN,
  input  wire [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  wire [DATA_BITS-1:0]    A_BIST_DIN,
  input  wire [DATA_BITS-1:0]    A_BIST_BM
);

  reg [DATA_BITS-1:0] words [0:(1 << ADDRESS_BITS) - 1];
  reg [DATA_BITS-1:0] read_data;
  reg [DATA_BITS-1:0] stuck_mask;
  integer             stuck_word;

  // FAULT SELECTION
  // The fault sits in every instance whose path contains the plusarg text,
  // so one string can pick one macro or a whole column of them. Without
  // +fault_word the read data output is stuck, with it one cell of the array.
  initial begin : select_fault
    reg [8*128-1:0] wanted;
    string          path;
    string          text;
    integer         stuck_bit;
    stuck_mask = '0;
    if (!$value$plusargs("fault_bit=%d", stuck_bit))
      stuck_bit = 5;
    if (!$value$plusargs("fault_word=%d", stuck_word))
      stuck_word = -1;
    if ($value$plusargs("fault_instance=%s", wanted)) begin
      text = $sformatf("%0s", wanted);
      path = $sformatf("%m");
      for (int i = 0; i + text.len() <= path.len(); i++)
        if (path.substr(i, i + text.len() - 1) == text)
          stuck_mask = DATA_BITS'(1) << stuck_bit;
      if (stuck_mask != 0 && stuck_word >= 0)
        $display("stuck-at-0 on bit %0d of word %0d of %s", stuck_bit, stuck_word, path);
      else if (stuck_mask != 0)
        $display("stuck-at-0 on data bit %0d of %s", stuck_bit, path);
    end
  end

  // PORT SELECT
  wire                    clock      = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire                    enable     = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                    write      = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                    read       = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [ADDRESS_BITS-1:0] address    = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [DATA_BITS-1:0]    data       = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [DATA_BITS-1:0]    write_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [DATA_BITS-1:0]    merged     = (words[address] & ~write_mask) | (data & write_mask);
  wire [DATA_BITS-1:0]    cell_mask  = stuck_word >= 0 && address == stuck_word ? stuck_mask : '0;
  wire [DATA_BITS-1:0]    out_mask   = stuck_word >= 0 ? '0 : stuck_mask;

  // A read together with a write returns the written word, past the array.
  always @(posedge clock) begin
    if (enable && write) begin
      words[address] <= merged & ~cell_mask;
      if (read)
        read_data <= merged;
    end else if (enable && read) begin
      read_data <= words[address];
    end
  end

  assign A_DOUT = read_data & ~out_mask;

endmodule

// KIT MACRO NAMES
module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM
);
  stuck_macro #(.ADDRESS_BITS(8), .DATA_BITS(16)) u_model (.*);
endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
  stuck_macro #(.ADDRESS_BITS(8), .DATA_BITS(64)) u_model (.*);
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [5:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [5:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
  stuck_macro #(.ADDRESS_BITS(6), .DATA_BITS(64)) u_model (.*);
endmodule
