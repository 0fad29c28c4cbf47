// Self-checking test of the memory test on the kit's macro models.
module memory_bist_tb;

  localparam int LANES = 8;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic test_enable = 1'b0;

  always #5 clk = !clk;

  logic             start = 1'b0;
  logic             running;
  logic             finished;
  logic [21:0]      failures;
  logic             dict_bist_enable;
  logic             dict_bist_write;
  logic             dict_bist_read;
  logic [7:0]       dict_bist_address;
  logic             dict_bist_pattern;
  logic             dict_bist_clear;
  logic [LANES-1:0] dict_bist_fail_high;
  logic [LANES-1:0] dict_bist_fail_low;
  logic             entry_bist_enable;
  logic             entry_bist_write;
  logic             entry_bist_read;
  logic [7:0]       entry_bist_address;
  logic             entry_bist_pattern;
  logic             entry_bist_clear;
  logic [1:0]       entry_bist_fail;
  logic             line_bist_enable;
  logic             line_bist_write;
  logic             line_bist_read;
  logic [5:0]       line_bist_address;
  logic             line_bist_pattern;
  logic             line_bist_clear;
  logic [3:0]       line_bist_fail;

  memory_bist #(
    .LANES (LANES)
  ) u_memory_bist (.*);

  // Index of the macro with a stuck-at-0 read bit, in result bit order, or -1.
  int fault;

  // Gated clock edges counted while the test is idle
  bit idle_window;
  int idle_edges;

  always @(posedge u_memory_bist.test_clock) begin
    idle_edges += int'(idle_window);
  end

  initial begin
    if (!$value$plusargs("fault=%d", fault)) begin
      fault = -1;
    end
  end

  // MACROS
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    for (genvar h = 0; h < 2; h++) begin : g_dict
      sram_dictionary u_dict (
        .clk          (clk),
        .reset        (reset),
        .test_enable  (test_enable),
        .read_enable  (1'b0),
        .write_enable (1'b0),
        .address      (8'd0),
        .write_data   (16'd0),
        .read_data    (),
        .bist_enable  (dict_bist_enable),
        .bist_write   (dict_bist_write),
        .bist_read    (dict_bist_read),
        .bist_address (dict_bist_address),
        .bist_pattern (dict_bist_pattern),
        .bist_clear   (dict_bist_clear),
        .bist_fail    ()
      );

      always @(posedge u_dict.u_bist_compare.compare_clock) begin
        idle_edges += int'(idle_window);
      end

      initial begin
        #1;
        if (fault == 2 * k + h) begin
          force u_dict.ram_data[5] = 1'b0;
        end
      end
    end

    assign dict_bist_fail_high[k] = g_dict[0].u_dict.bist_fail;
    assign dict_bist_fail_low[k]  = g_dict[1].u_dict.bist_fail;
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    sram_translation u_entry_ram (
      .clk          (clk),
      .reset        (reset),
      .test_enable  (test_enable),
      .read_enable  (1'b0),
      .write_enable (1'b0),
      .address      (8'd0),
      .write_data   (64'd0),
      .read_data    (),
      .bist_enable  (entry_bist_enable),
      .bist_write   (entry_bist_write),
      .bist_read    (entry_bist_read),
      .bist_address (entry_bist_address),
      .bist_pattern (entry_bist_pattern),
      .bist_clear   (entry_bist_clear),
      .bist_fail    (entry_bist_fail[i])
    );

    always @(posedge u_entry_ram.u_bist_compare.compare_clock) begin
      idle_edges += int'(idle_window);
    end

    initial begin
      #1;
      if (fault == 16 + i) begin
        force u_entry_ram.ram_data[40] = 1'b0;
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_bank
    sram_line u_line_ram (
      .clk          (clk),
      .reset        (reset),
      .test_enable  (test_enable),
      .read_enable  (1'b0),
      .write_enable (1'b0),
      .address      (6'd0),
      .write_data   (64'd0),
      .read_data    (),
      .bist_enable  (line_bist_enable),
      .bist_write   (line_bist_write),
      .bist_read    (line_bist_read),
      .bist_address (line_bist_address),
      .bist_pattern (line_bist_pattern),
      .bist_clear   (line_bist_clear),
      .bist_fail    (line_bist_fail[m])
    );

    always @(posedge u_line_ram.u_bist_compare.compare_clock) begin
      idle_edges += int'(idle_window);
    end

    initial begin
      #1;
      if (fault == 18 + m) begin
        force u_line_ram.ram_data[63] = 1'b0;
      end
    end
  end

  // STALE COMPARE PIPES
  // One macro of each group is forced into the reset with a read waiting in its compare pipe and captured data
  // that fails it. The compare registers have no reset, so only the clears held in reset flush that read before
  // the first test.
  initial begin
    if ($test$plusargs("stale_compare")) begin
      repeat (2) @(posedge clk);
      @(negedge clk);
      force g_lane[0].g_dict[0].u_dict.read_data = '1;
      force g_lane[0].g_dict[0].u_dict.u_bist_compare.check_pipe = 2'b11;
      force g_lane[0].g_dict[0].u_dict.u_bist_compare.expected_pipe = 2'b00;
      force g_entry[0].u_entry_ram.read_data = '1;
      force g_entry[0].u_entry_ram.u_bist_compare.check_pipe = 2'b11;
      force g_entry[0].u_entry_ram.u_bist_compare.expected_pipe = 2'b00;
      force g_bank[0].u_line_ram.read_data = '1;
      force g_bank[0].u_line_ram.u_bist_compare.check_pipe = 2'b11;
      force g_bank[0].u_line_ram.u_bist_compare.expected_pipe = 2'b00;
      #1;
      release g_lane[0].g_dict[0].u_dict.read_data;
      release g_lane[0].g_dict[0].u_dict.u_bist_compare.check_pipe;
      release g_lane[0].g_dict[0].u_dict.u_bist_compare.expected_pipe;
      release g_entry[0].u_entry_ram.read_data;
      release g_entry[0].u_entry_ram.u_bist_compare.check_pipe;
      release g_entry[0].u_entry_ram.u_bist_compare.expected_pipe;
      release g_bank[0].u_line_ram.read_data;
      release g_bank[0].u_line_ram.u_bist_compare.check_pipe;
      release g_bank[0].u_line_ram.u_bist_compare.expected_pipe;
    end
  end

  // SEQUENCE
  int errors = 0;
  int cycles;
  int writes;
  int reads;
  int line_writes;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  always @(posedge clk) begin
    if (reset || start) begin
      writes      = 0;
      reads       = 0;
      line_writes = 0;
    end else begin
      writes      += int'(dict_bist_write);
      reads       += int'(dict_bist_read);
      line_writes += int'(line_bist_write);
    end
  end

  // An idle test keeps its own gate and every compare gate closed.
  task automatic check_idle(input string when);
    if ({dict_bist_enable, dict_bist_write, dict_bist_read, dict_bist_clear, entry_bist_enable, entry_bist_write,
         entry_bist_read, entry_bist_clear, line_bist_enable, line_bist_write, line_bist_read, line_bist_clear}
        !== '0) begin
      fail($sformatf("test ports not idle %s", when));
    end
    idle_edges  = 0;
    idle_window = 1'b1;
    repeat (20) @(negedge clk);
    idle_window = 1'b0;
    if (idle_edges != 0) begin
      fail($sformatf("%0d gated clock edges in 20 idle cycles %s", idle_edges, when));
    end
  endtask

  task automatic run_test(input logic [21:0] expected);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (running && cycles < 4000) begin
      @(negedge clk);
      cycles++;
    end
    if (running || !finished) begin
      fail($sformatf("test still running after %0d cycles", cycles));
    end
    if (failures !== expected) begin
      fail($sformatf("failures %h, expected %h", failures, expected));
    end
    // March C-: 10 operations on each of 256 words, 5 of them writes.
    if (writes != 5 * 256 || reads != 5 * 256 || line_writes != 5 * 64) begin
      fail($sformatf("%0d writes and %0d reads of 256 words, %0d writes of 64 words", writes, reads, line_writes));
    end
    check_idle("after the test");
    $display("memory test took %0d cycles, failures %h", cycles, failures);
  endtask

  initial begin
    // RESET
    // From the second edge of reset the clears are high and the rest of
    // every test port is low.
    repeat (2) @(posedge clk);
    repeat (2) begin
      @(negedge clk);
      if ({dict_bist_clear, entry_bist_clear, line_bist_clear} !== 3'b111
          || {dict_bist_enable, dict_bist_write, dict_bist_read, entry_bist_enable, entry_bist_write, entry_bist_read,
              line_bist_enable, line_bist_write, line_bist_read} !== '0) begin
        fail("test ports not held in reset");
      end
    end
    @(posedge clk);
    reset <= 1'b0;
    repeat (3) @(posedge clk);
    if (running || finished || failures != '0) begin
      fail("memory test state not clear after reset");
    end
    check_idle("after reset");

    run_test(fault >= 0 ? 22'(1) << fault : '0);

    // A second test starts from cleared flags and finds the same.
    run_test(fault >= 0 ? 22'(1) << fault : '0);

    if (errors == 0) begin
      $display("memory_bist_tb: PASS");
    end else begin
      $display("memory_bist_tb: %0d errors: FAIL", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    fail("watchdog");
    $display("memory_bist_tb: watchdog: FAIL");
    $finish;
  end

endmodule
