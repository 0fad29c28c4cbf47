// Functional port, read capture and test compare of the three memory wrappers.
`timescale 1ns / 1ps

module memory_wrappers_tb;

  logic clk = 1'b0;

  always #3.125 clk = !clk;

  // ---------------------------------------------------------------------------
  // DESIGN
  // ---------------------------------------------------------------------------
  logic        reset = 1'b0;
  logic        test_enable = 1'b0;
  logic        read_enable = 1'b0;
  logic        write_enable = 1'b0;
  logic [7:0]  address = '0;
  logic [63:0] write_data = '0;
  logic        bist_enable = 1'b0;
  logic        bist_write = 1'b0;
  logic        bist_read = 1'b0;
  logic [7:0]  bist_address = '0;
  logic        bist_pattern = 1'b0;
  logic        bist_clear = 1'b0;

  logic [15:0] dictionary_data;
  logic [63:0] translation_data;
  logic [63:0] line_data;
  logic [2:0]  bist_fail;

  sram_dictionary u_dictionary (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .read_enable  (read_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[15:0]),
    .read_data    (dictionary_data),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  sram_translation u_translation (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .read_enable  (read_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (translation_data),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  sram_line u_line (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .read_enable  (read_enable),
    .write_enable (write_enable),
    .address      (address[5:0]),
    .write_data   (write_data),
    .read_data    (line_data),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address[5:0]),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

  // ---------------------------------------------------------------------------
  // CHECKS
  // ---------------------------------------------------------------------------
  int checks;
  int failures;
  logic [63:0] contents [64];

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $error("%s", message);
    end
  endtask

  task automatic idle();
    read_enable  = 1'b0;
    write_enable = 1'b0;
    bist_write   = 1'b0;
    bist_read    = 1'b0;
    bist_clear   = 1'b0;
    @(negedge clk);
  endtask

  task automatic write_word(int where, logic [63:0] data);
    write_enable = 1'b1;
    address      = 8'(where);
    write_data   = data;
    @(negedge clk);
    write_enable = 1'b0;
  endtask

  // Read in this cycle; the macro samples at the next edge and the wrapper
  // captures at the edge after.
  task automatic read_word(int where, logic [63:0] data);
    read_enable = 1'b1;
    address     = 8'(where);
    @(negedge clk);
    read_enable = 1'b0;
    address     = 8'(where + 1);
    @(negedge clk);
    check(dictionary_data === data[15:0], $sformatf("dictionary word %0d: %h, expected %h",
                                                     where, dictionary_data, data[15:0]));
    check(translation_data === data, $sformatf("translation word %0d: %h, expected %h",
                                                where, translation_data, data));
    check(line_data === data, $sformatf("line word %0d: %h, expected %h", where, line_data, data));
  endtask

  task automatic bist_access(bit write, int where, bit pattern);
    bist_write   = write;
    bist_read    = !write;
    bist_address = 8'(where);
    bist_pattern = pattern;
    @(negedge clk);
    bist_write   = 1'b0;
    bist_read    = 1'b0;
    bist_pattern = !pattern;                       // the compare must use the delayed copy
  endtask

  task automatic clear_results();
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    check(bist_fail === 3'b000, $sformatf("results not cleared: %b", bist_fail));
  endtask

  initial begin
    // Functional writes and reads
    for (int where = 0; where < 64; where++) begin
      contents[where] = {$urandom(), $urandom()};
      write_word(where, contents[where]);
    end
    for (int where = 63; where >= 0; where--) begin
      read_word(where, contents[where]);
    end

    // Read data holds while the macros are idle
    repeat (3) idle();
    check(line_data === contents[0], "read data changed without a read");

    // Solid patterns pass
    bist_enable = 1'b1;
    clear_results();
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int where = 0; where < 64; where++) begin
        bist_access(1'b1, where, pattern[0]);
      end
      for (int where = 0; where < 64; where++) begin
        bist_access(1'b0, where, pattern[0]);
      end
      repeat (3) idle();
      check(bist_fail === 3'b000, $sformatf("pattern %0d failed a good macro: %b", pattern, bist_fail));
    end

    // One flipped bit fails exactly two edges after the read edge
    for (int bit_index = 0; bit_index < 64; bit_index += 5) begin
      bist_enable = 1'b0;
      write_word(7, 64'd1 << bit_index);
      bist_enable = 1'b1;
      clear_results();
      bist_access(1'b0, 7, 1'b0);                  // read edge at the next rising edge
      @(negedge clk);
      check(bist_fail === 3'b000, "failure flagged before the compare edge");
      @(negedge clk);
      check(bist_fail === {2'b11, bit_index < 16}, $sformatf("bit %0d: fail bits %b", bit_index, bist_fail));
      repeat (4) idle();
      check(bist_fail[2:1] === 2'b11, "failure not sticky");
    end

    // A write through the test port is seen on the functional port
    bist_access(1'b1, 9, 1'b1);
    bist_enable = 1'b0;
    read_word(9, '1);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "memory wrapper test failed");
    end
    $finish;
  end

endmodule
