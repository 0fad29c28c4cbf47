// Scan shift through every chain of the final netlist.
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 25.0;     // shift clock of the shift mode, 40 MHz
  localparam int PATTERN_BITS = 256;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // FUNCTIONAL PORTS
  // Held still, because shift selects the scan data input of every flop.
  wire cfg_in_ready;
  wire cfg_out_valid;
  wire [31:0] cfg_out_data;
  wire fetch_req_ready;
  wire fetch_rsp_error;
  wire fetch_rsp_valid;
  wire [255:0] fetch_rsp_data;
  wire fill_arvalid;
  wire fill_rready;
  wire [31:0] fill_araddr;
  wire [7:0] fill_arlen;

  cdu dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cfg_in_valid(1'b0),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(32'd0),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(1'b0),
    .cfg_out_data(cfg_out_data),
    .fetch_req_valid(1'b0),
    .fetch_req_ready(fetch_req_ready),
    .fetch_req_addr(17'd0),
    .fetch_rsp_valid(fetch_rsp_valid),
    .fetch_rsp_error(fetch_rsp_error),
    .fetch_rsp_data(fetch_rsp_data),
    .fill_arvalid(fill_arvalid),
    .fill_arready(1'b0),
    .fill_araddr(fill_araddr),
    .fill_arlen(fill_arlen),
    .fill_rvalid(1'b0),
    .fill_rready(fill_rready),
    .fill_rdata(128'd0),
    .fill_rresp(2'd0),
    .fill_rlast(1'b0)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int length [CHAINS];
  int longest;
  int shortest;
  int flush_cycles;
  int cycles;
  logic stimulus [CHAINS][$];
  logic response [CHAINS][$];
  int errors = 0;

  initial begin
    // CHAIN LENGTHS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $error("no +chain_length_%0d", chain);
        $finish;
      end
    end
    longest = length[0];
    shortest = length[0];
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
      shortest = length[chain] < shortest ? length[chain] : shortest;
    end

    // STIMULUS
    // Zeros flush the chains, then a pattern that starts with a one, then zeros until the pattern is out.
    flush_cycles = longest + 16;
    cycles = flush_cycles + PATTERN_BITS + longest + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle == flush_cycles)
          stimulus[chain].push_back(1'b1);
        else if (cycle > flush_cycles && cycle < flush_cycles + PATTERN_BITS)
          stimulus[chain].push_back(1'($urandom));
        else
          stimulus[chain].push_back(1'b0);
      end
    end

    // SHIFT
    // Inputs change and outputs are sampled at the falling edge, halfway between shifts.
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain].push_back(scan_out[chain]);
        scan_in[chain] = stimulus[chain][cycle];
      end
      @(negedge clk);
    end

    // CHECKS
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_out;
      int mismatches;
      first_out = -1;
      mismatches = 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (first_out < 0 && cycle > flush_cycles && response[chain][cycle] === 1'b1)
          first_out = cycle;
        if (cycle >= length[chain] && response[chain][cycle] !== stimulus[chain][cycle - length[chain]])
          mismatches++;
      end
      $display("SCAN chain %0d: %0d flops, pattern out after %0d shifts, %0d mismatches", chain, length[chain],
               first_out < 0 ? -1 : first_out - flush_cycles, mismatches);
      if (mismatches != 0 || first_out - flush_cycles != length[chain]) begin
        $error("chain %0d does not shift through %0d flops", chain, length[chain]);
        errors++;
      end
    end
    if (longest - shortest > 1) begin
      $error("chain lengths %0d to %0d differ by more than one flop", shortest, longest);
      errors++;
    end
    $display("SCAN %s: %0d chains, %0d to %0d flops, %0d shifts", errors == 0 ? "PASS" : "FAIL", CHAINS, shortest,
             longest, cycles);
    $finish;
  end

endmodule
