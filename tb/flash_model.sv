// AXI4 read slave in front of the flash image, with wait states, injected errors and protocol checks.
`timescale 1ns/1ps
module flash_model
  import cdu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         live,
  input  int unsigned  cycle,

  input  logic         fill_arvalid,
  output logic         fill_arready,
  input  logic [31:0]  fill_araddr,
  input  logic [7:0]   fill_arlen,
  output logic         fill_rvalid,
  input  logic         fill_rready,
  output logic [127:0] fill_rdata,
  output logic [1:0]   fill_rresp,
  output logic         fill_rlast,

  output logic         beat_taken,
  output logic [31:0]  beat_address,
  output int           outstanding = 0
);

  typedef struct {
    logic [31:0] address;
    int          beats;
    int          next_beat;
    int unsigned ready_cycle;
  } burst_t;

  typedef struct {
    logic [31:0] address;
    int          beats;
    int unsigned cycle;
  } read_t;

  // IMAGE
  logic [127:0] image [0:MAX_FLASH_BEATS-1];
  int unsigned  size_bytes   = 0;
  logic [31:0]  table_base   = '0;
  int unsigned  table_groups = 0;

  // SETTINGS
  int           first_beat_cycles = 8;
  int           ar_stall_percent  = 0;
  int           r_gap_percent     = 0;
  bit           hold_data         = 1'b0;
  logic [1:0]   beat_error [logic [31:0]];
  logic [127:0] beat_patch [logic [31:0]];

  // STATE
  burst_t      bursts[$];
  read_t       read_log[$];
  int unsigned read_count  = 0;
  int unsigned beat_count  = 0;
  int unsigned beat_reads [logic [31:0]];
  bit          ar_waiting  = 1'b0;
  logic [31:0] held_araddr = '0;
  logic [7:0]  held_arlen  = '0;
  bit          r_waiting   = 1'b0;

  initial begin
    fill_arready = 1'b0;
    fill_rvalid  = 1'b0;
    fill_rdata   = '0;
    fill_rresp   = RESP_OKAY;
    fill_rlast   = 1'b0;
    beat_address = '0;
  end

  assign beat_taken = fill_rvalid && fill_rready;

  // CONTROL FROM THE TESTS
  task automatic load(input string folder, input int unsigned bytes, input logic [31:0] base, input int unsigned groups);
    for (int i = 0; i < MAX_FLASH_BEATS; i++)
      image[i] = '1;
    $readmemh({folder, "/flash.hex"}, image);
    size_bytes   = bytes;
    table_base   = base;
    table_groups = groups;
  endtask

  function automatic void arm_error(input logic [31:0] address, input logic [1:0] response);
    beat_error[address & ~32'hF] = response;
  endfunction

  function automatic void patch_beat(input logic [31:0] address, input logic [127:0] data);
    beat_patch[address & ~32'hF] = data;
  endfunction

  function automatic void clear_faults();
    beat_error.delete();
    beat_patch.delete();
  endfunction

  function automatic void clear_log();
    read_log.delete();
    beat_reads.delete();
  endfunction

  function automatic int unsigned reads_of(input logic [31:0] address);
    logic [31:0] beat = address & ~32'hF;
    if (!beat_reads.exists(beat))
      return 0;
    return beat_reads[beat];
  endfunction

  function automatic logic [127:0] beat_data(input logic [31:0] address, output logic [1:0] response);
    logic [127:0] data;
    response = RESP_OKAY;
    data = image[address >> 4];
    if (beat_patch.exists(address))
      data = beat_patch[address];
    if (address >= size_bytes) begin
      response = RESP_DECERR;
      data = {4{32'hDEC0_0BAD}};
    end
    if (beat_error.exists(address)) begin
      response = beat_error[address];
      data = ~data;
    end
    return data;
  endfunction

  // ADDRESS AND DATA CHANNEL CHECKS
  always @(posedge clk) begin
    if (!live) begin
      bursts.delete();
      ar_waiting = 1'b0;
      r_waiting  = 1'b0;
      outstanding = 0;
    end else begin
      if (r_waiting && !fill_rvalid)
        fail("flash model dropped rvalid before rready");

      if (fill_rvalid && fill_rready) begin
        beat_count++;
        if (beat_reads.exists(beat_address))
          beat_reads[beat_address]++;
        else
          beat_reads[beat_address] = 1;
        bursts[0].next_beat++;
        if (bursts[0].next_beat == bursts[0].beats)
          void'(bursts.pop_front());
      end

      if (ar_waiting) begin
        if (!fill_arvalid)
          fail($sformatf("fill_arvalid fell before fill_arready (araddr %08h)", held_araddr));
        else if (fill_araddr !== held_araddr || fill_arlen !== held_arlen)
          fail($sformatf("read address changed while waiting: %08h len %0d became %08h len %0d",
                         held_araddr, held_arlen, fill_araddr, fill_arlen));
      end

      if (fill_arvalid && fill_arready) begin
        if ($isunknown({fill_araddr, fill_arlen}))
          fail("read address or length unknown at the handshake");
        if (fill_araddr[3:0] != 4'h0)
          fail($sformatf("read address %08h is not 16-byte aligned", fill_araddr));
        if (fill_arlen > 8'd15)
          fail($sformatf("read at %08h has arlen %0d, above 15", fill_araddr, fill_arlen));
        if ({20'd0, fill_araddr[11:0]} + (32'(fill_arlen) + 1) * BEAT_BYTES > 4096)
          fail($sformatf("read at %08h of %0d beats crosses a 4 KB boundary", fill_araddr, fill_arlen + 1));
        if (fill_araddr >= table_base && fill_araddr < table_base + BEAT_BYTES * table_groups && fill_arlen != 0)
          fail($sformatf("entry read at %08h has %0d beats, not one", fill_araddr, fill_arlen + 1));
        bursts.push_back('{address: fill_araddr, beats: int'(fill_arlen) + 1, next_beat: 0,
                           ready_cycle: cycle + first_beat_cycles});
        read_log.push_back('{address: fill_araddr, beats: int'(fill_arlen) + 1, cycle: cycle});
        read_count++;
        if (bursts.size() > MAX_OUTSTANDING)
          fail($sformatf("%0d reads outstanding, more than %0d", bursts.size(), MAX_OUTSTANDING));
      end

      ar_waiting  = fill_arvalid && !fill_arready;
      held_araddr = fill_araddr;
      held_arlen  = fill_arlen;
      r_waiting   = fill_rvalid && !fill_rready;
      outstanding = bursts.size();
    end
  end

  // DRIVE AWAY FROM THE EDGE
  always @(negedge clk) begin
    if (!rst_n || !live) begin
      fill_arready = 1'b0;
      fill_rvalid  = 1'b0;
      fill_rlast   = 1'b0;
    end else begin
      fill_arready = ($urandom_range(99) >= ar_stall_percent);
      if (!r_waiting) begin
        if (bursts.size() != 0 && bursts[0].ready_cycle <= cycle && !hold_data
            && $urandom_range(99) >= r_gap_percent) begin
          beat_address = bursts[0].address + BEAT_BYTES * bursts[0].next_beat;
          fill_rdata   = beat_data(beat_address, fill_rresp);
          fill_rlast   = (bursts[0].next_beat == bursts[0].beats - 1);
          fill_rvalid  = 1'b1;
        end else begin
          fill_rvalid = 1'b0;
          fill_rlast  = 1'b0;
        end
      end
    end
  end

endmodule
