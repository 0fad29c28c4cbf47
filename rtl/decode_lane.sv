// One decode lane: cuts its slot out of the window and expands both halves.
module decode_lane #(
  parameter int LANES = 8,
  parameter int LANE  = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // SLOT FROM THE LOCATOR (EDGE 3)
  input  logic         slot_valid,
  input  logic [271:0] slot_window,
  input  logic [14:0]  slot_start,

  // DECODED SLOT TO THE ASSEMBLER (EDGE 7 AT EIGHT LANES)
  output logic [31:0]  decoded_slot,

  // DICTIONARY LOAD
  input  logic         dict_write_valid,
  input  logic         dict_write_select,
  input  logic [7:0]   dict_write_address,
  input  logic [15:0]  dict_write_data,

  // MEMORY TEST
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_address,
  input  logic         bist_pattern,
  input  logic         bist_clear,
  output logic         bist_fail_high,
  output logic         bist_fail_low
);

  // At eight lanes lane k takes slot k at one of bits 18k + 8j, j = 0 to 2k.
  // With fewer lanes the locator cuts the slot out and passes it at bit 0.
  localparam int POSITIONS = LANES == 8 ? 2 * LANE + 1 : 1;
  localparam int FIRST_BIT = LANES == 8 ? 18 * LANE : 0;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // SLOT EXTRACTION
  logic [33:0] slot;
  logic        high_raw;
  logic        low_raw;
  logic [7:0]  high_index;
  logic [7:0]  low_index;
  logic [15:0] high_value;
  logic [15:0] low_value;

  always_comb begin
    slot = '0;
    for (int j = 0; j < POSITIONS; j++) begin
      slot |= {34{slot_start[j]}} & slot_window[FIRST_BIT + 8 * j +: 34];
    end
  end

  // SLOT REGISTER (EDGE 4)
  // At eight lanes the extraction follows the locator at the hub, up to 1 mm
  // from the lane's macros, so the cut slot is registered and the wire to the
  // macros gets a cycle of its own. With fewer lanes the distributor's
  // register already holds the cut slot.
  logic        slot_read_valid;
  logic [33:0] slot_read;

  if (LANES == 8) begin : g_slot_register
    always_ff @(posedge clk) begin
      if (reset_q) begin
        slot_read_valid <= 1'b0;
      end else begin
        slot_read_valid <= slot_valid;
      end
    end

    logic slot_read_clock;
    logic slot_read_gate_enable;

    assign slot_read_gate_enable = slot_valid;

    clock_gate u_slot_read_gate (
      .clk         (clk),
      .enable      (slot_read_gate_enable),
      .test_enable (test_enable),
      .gated_clk   (slot_read_clock)
    );

    always_ff @(posedge slot_read_clock) begin
      slot_read <= slot;
    end
  end else begin : g_slot_direct
    assign slot_read_valid = slot_valid;
    assign slot_read       = slot;
  end

  // HALF PARSING
  // The low half follows a 9-bit coded or a 17-bit raw high half.
  assign high_raw   = slot_read[0];
  assign high_index = slot_read[8:1];
  assign high_value = slot_read[16:1];
  assign low_raw    = high_raw ? slot_read[17] : slot_read[9];
  assign low_index  = high_raw ? slot_read[25:18] : slot_read[17:10];
  assign low_value  = high_raw ? slot_read[33:18] : slot_read[25:10];

  // DICTIONARY LOAD REGISTER
  // Loads are registered next to the macros because the configuration unit
  // sits far from the lane columns. They only come while the unit is idle.
  logic        load_valid;
  logic        load_select;
  logic [7:0]  load_address;
  logic [15:0] load_data;
  logic        load_high;
  logic        load_low;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= dict_write_valid;
    end
  end

  logic load_clock;
  logic load_gate_enable;

  assign load_gate_enable = dict_write_valid;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    load_select  <= dict_write_select;
    load_address <= dict_write_address;
    load_data    <= dict_write_data;
  end

  assign load_high = load_valid && !load_select;
  assign load_low  = load_valid && load_select;

  // DICTIONARIES
  logic [15:0] high_word;
  logic [15:0] low_word;

  sram_dictionary u_dict_high (
    .clk          (clk),
    .reset        (reset_q),
    .test_enable  (test_enable),
    .read_enable  (slot_read_valid && !high_raw),
    .write_enable (load_high),
    .address      (load_high ? load_address : high_index),
    .write_data   (load_data),
    .read_data    (high_word),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_high)
  );

  sram_dictionary u_dict_low (
    .clk          (clk),
    .reset        (reset_q),
    .test_enable  (test_enable),
    .read_enable  (slot_read_valid && !low_raw),
    .write_enable (load_low),
    .address      (load_low ? load_address : low_index),
    .write_data   (load_data),
    .read_data    (low_word),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_low)
  );

  // RAW HALVES ALONGSIDE THE READ
  logic        high_raw_read;                      // edge 5
  logic        low_raw_read;
  logic [15:0] high_value_read;
  logic [15:0] low_value_read;
  logic        high_raw_capture;                   // edge 6
  logic        low_raw_capture;
  logic [15:0] high_value_capture;
  logic [15:0] low_value_capture;
  logic        capture_valid;                      // edge 5
  logic        select_valid;                       // edge 6

  // Stage valids
  always_ff @(posedge clk) begin
    if (reset_q) begin
      capture_valid <= 1'b0;
      select_valid  <= 1'b0;
    end else begin
      capture_valid <= slot_read_valid;
      select_valid  <= capture_valid;
    end
  end

  logic half_read_clock;
  logic half_read_gate_enable;

  assign half_read_gate_enable = slot_read_valid;

  clock_gate u_half_read_gate (
    .clk         (clk),
    .enable      (half_read_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (half_read_clock)
  );

  always_ff @(posedge half_read_clock) begin
    high_raw_read   <= high_raw;
    low_raw_read    <= low_raw;
    high_value_read <= high_value;
    low_value_read  <= low_value;
  end

  logic half_capture_clock;
  logic half_capture_gate_enable;

  assign half_capture_gate_enable = capture_valid;

  clock_gate u_half_capture_gate (
    .clk         (clk),
    .enable      (half_capture_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (half_capture_clock)
  );

  always_ff @(posedge half_capture_clock) begin
    high_raw_capture   <= high_raw_read;
    low_raw_capture    <= low_raw_read;
    high_value_capture <= high_value_read;
    low_value_capture  <= low_value_read;
  end

  // HALF SELECT (EDGE 7)
  logic decoded_slot_clock;
  logic decoded_slot_gate_enable;

  assign decoded_slot_gate_enable = select_valid;

  clock_gate u_decoded_slot_gate (
    .clk         (clk),
    .enable      (decoded_slot_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (decoded_slot_clock)
  );

  always_ff @(posedge decoded_slot_clock) begin
    decoded_slot[31:16] <= high_raw_capture ? high_value_capture : high_word;
    decoded_slot[15:0]  <= low_raw_capture ? low_value_capture : low_word;
  end

endmodule
