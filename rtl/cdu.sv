// Code decompression unit between the DSP core's fetch unit and the code flash.
module cdu #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // FETCH PORT
  input  logic         fetch_req_valid,
  output logic         fetch_req_ready,
  input  logic [16:0]  fetch_req_addr,
  output logic         fetch_rsp_valid,
  output logic         fetch_rsp_error,
  output logic [255:0] fetch_rsp_data,

  // FILL PORT
  output logic         fill_arvalid,
  input  logic         fill_arready,
  output logic [31:0]  fill_araddr,
  output logic [7:0]   fill_arlen,
  input  logic         fill_rvalid,
  output logic         fill_rready,
  input  logic [127:0] fill_rdata,
  input  logic [1:0]   fill_rresp,
  input  logic         fill_rlast,

  // CONFIGURATION LINK
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  input  logic [31:0]  cfg_in_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  output logic [31:0]  cfg_out_data,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // RESET PORT REGISTER
  // ---------------------------------------------------------------------------
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // The chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_in_unused = ^scan_in;
  assign scan_out       = '0;

  // ---------------------------------------------------------------------------
  // CONTROL SIGNALS
  // ---------------------------------------------------------------------------
  // Configuration
  logic         enabled;
  logic         flush;
  logic [27:0]  table_base;
  logic         dict_write_valid;
  logic         dict_write_select;
  logic [7:0]   dict_write_address;
  logic [15:0]  dict_write_data;

  // Lookup and misses
  logic         lookup_valid;
  logic [16:0]  lookup_addr;
  logic         lookup_hit;
  logic         lookup_pending;
  logic [5:0]   lookup_entry;
  logic [63:0]  pinned;
  logic         miss_valid;
  logic [16:0]  miss_addr;
  logic [5:0]   miss_entry;

  // Line events and responses
  logic         line_done_valid;
  logic [5:0]   line_done_entry;
  logic         line_done_error;
  logic         line_fail_valid;
  logic [5:0]   line_fail_entry;
  logic         rsp_cmd_valid;
  logic [1:0]   rsp_cmd_kind;
  logic [5:0]   rsp_cmd_entry;

  // Reads
  logic         request_valid;
  logic         request_ready;
  logic         request_entry_read;
  logic [5:0]   request_entry;
  logic [31:0]  request_address;
  logic [5:0]   request_length;
  logic         request_length_known;
  logic         entry_beat_valid;
  logic [127:0] entry_beat_data;
  logic         entry_beat_error;

  // Beats and descriptors
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         beat_error;
  logic         line_desc_valid;
  logic         line_desc_ready;
  logic [5:0]   line_desc_entry;
  logic         line_desc_contiguous;
  logic [3:0]   line_desc_offset;
  logic [5:0]   line_desc_length;
  logic         line_desc_length_known;

  // Idle
  logic         fetch_quiet;
  logic         translation_quiet;
  logic         fill_quiet;
  logic         fill_error_beat;
  logic         aligner_empty;
  logic         locator_empty;
  logic         assembler_empty;
  logic         traffic_quiet;

  assign traffic_quiet = fetch_quiet && translation_quiet && fill_quiet && aligner_empty && locator_empty && assembler_empty;

  // Memory test
  logic             bist_start;
  logic             bist_running;
  logic             bist_finished;
  logic [21:0]      bist_failures;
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

  // ---------------------------------------------------------------------------
  // REQUESTS AND TAGS
  // ---------------------------------------------------------------------------
  fetch_queue u_fetch_queue (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (scan_en),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_addr  (fetch_req_addr),
    .enable          (enabled),
    .lookup_valid    (lookup_valid),
    .lookup_addr     (lookup_addr),
    .lookup_hit      (lookup_hit),
    .lookup_pending  (lookup_pending),
    .lookup_entry    (lookup_entry),
    .line_done_valid (line_done_valid),
    .line_done_entry (line_done_entry),
    .line_done_error (line_done_error),
    .line_fail_valid (line_fail_valid),
    .line_fail_entry (line_fail_entry),
    .rsp_cmd_valid   (rsp_cmd_valid),
    .rsp_cmd_kind    (rsp_cmd_kind),
    .rsp_cmd_entry   (rsp_cmd_entry),
    .pinned          (pinned),
    .quiet           (fetch_quiet)
  );

  line_tags u_line_tags (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (scan_en),
    .flush           (flush),
    .lookup_valid    (lookup_valid),
    .lookup_addr     (lookup_addr),
    .lookup_hit      (lookup_hit),
    .lookup_pending  (lookup_pending),
    .lookup_entry    (lookup_entry),
    .miss_valid      (miss_valid),
    .miss_addr       (miss_addr),
    .miss_entry      (miss_entry),
    .line_done_valid (line_done_valid),
    .line_done_entry (line_done_entry),
    .line_done_error (line_done_error),
    .line_fail_valid (line_fail_valid),
    .line_fail_entry (line_fail_entry),
    .pinned          (pinned)
  );

  // ---------------------------------------------------------------------------
  // TRANSLATION AND FILL
  // ---------------------------------------------------------------------------
  translation u_translation (
    .clk                  (clk),
    .reset                (reset),
    .test_enable          (scan_en),
    .flush                (flush),
    .table_base           (table_base),
    .miss_valid           (miss_valid),
    .miss_addr            (miss_addr),
    .miss_entry           (miss_entry),
    .request_valid        (request_valid),
    .request_ready        (request_ready),
    .request_entry_read   (request_entry_read),
    .request_entry        (request_entry),
    .request_address      (request_address),
    .request_length       (request_length),
    .request_length_known (request_length_known),
    .entry_beat_valid     (entry_beat_valid),
    .entry_beat_data      (entry_beat_data),
    .entry_beat_error     (entry_beat_error),
    .line_fail_valid      (line_fail_valid),
    .line_fail_entry      (line_fail_entry),
    .bist_enable          (entry_bist_enable),
    .bist_write           (entry_bist_write),
    .bist_read            (entry_bist_read),
    .bist_address         (entry_bist_address),
    .bist_pattern         (entry_bist_pattern),
    .bist_clear           (entry_bist_clear),
    .bist_fail            (entry_bist_fail),
    .quiet                (translation_quiet)
  );

  fill_master u_fill_master (
    .clk                    (clk),
    .reset                  (reset),
    .test_enable            (scan_en),
    .fill_arvalid           (fill_arvalid),
    .fill_arready           (fill_arready),
    .fill_araddr            (fill_araddr),
    .fill_arlen             (fill_arlen),
    .fill_rvalid            (fill_rvalid),
    .fill_rready            (fill_rready),
    .fill_rdata             (fill_rdata),
    .fill_rresp             (fill_rresp),
    .fill_rlast             (fill_rlast),
    .request_valid          (request_valid),
    .request_ready          (request_ready),
    .request_entry_read     (request_entry_read),
    .request_entry          (request_entry),
    .request_address        (request_address),
    .request_length         (request_length),
    .request_length_known   (request_length_known),
    .beat_valid             (beat_valid),
    .beat_ready             (beat_ready),
    .beat_data              (beat_data),
    .beat_error             (beat_error),
    .line_desc_valid        (line_desc_valid),
    .line_desc_ready        (line_desc_ready),
    .line_desc_entry        (line_desc_entry),
    .line_desc_contiguous   (line_desc_contiguous),
    .line_desc_offset       (line_desc_offset),
    .line_desc_length       (line_desc_length),
    .line_desc_length_known (line_desc_length_known),
    .entry_beat_valid       (entry_beat_valid),
    .entry_beat_data        (entry_beat_data),
    .entry_beat_error       (entry_beat_error),
    .quiet                  (fill_quiet),
    .error_beat             (fill_error_beat)
  );

  // ---------------------------------------------------------------------------
  // DECODE
  // ---------------------------------------------------------------------------
  logic                    window_valid;
  logic                    window_ready;
  logic [271:0]            window_data;
  logic [33:0]             window_byte_error;
  logic [5:0]              window_entry;
  logic [5:0]              window_length;
  logic                    window_length_known;
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0][271:0] lane_window;
  logic [LANES-1:0][14:0]  lane_start;
  logic                    line_valid;
  logic [5:0]              line_entry;
  logic                    line_error;
  logic [7:0]              slot_write;
  logic [7:0][2:0]         slot_lane;
  logic [7:0]              slot_current;
  logic [LANES-1:0][31:0]  decoded_slot;

  line_aligner u_line_aligner (
    .clk                    (clk),
    .reset                  (reset),
    .test_enable            (scan_en),
    .beat_valid             (beat_valid),
    .beat_ready             (beat_ready),
    .beat_data              (beat_data),
    .beat_error             (beat_error),
    .line_desc_valid        (line_desc_valid),
    .line_desc_ready        (line_desc_ready),
    .line_desc_entry        (line_desc_entry),
    .line_desc_contiguous   (line_desc_contiguous),
    .line_desc_offset       (line_desc_offset),
    .line_desc_length       (line_desc_length),
    .line_desc_length_known (line_desc_length_known),
    .window_ready           (window_ready),
    .window_valid           (window_valid),
    .window_data            (window_data),
    .window_byte_error      (window_byte_error),
    .window_entry           (window_entry),
    .window_length          (window_length),
    .window_length_known    (window_length_known),
    .pipeline_empty         (aligner_empty)
  );

  slot_locator #(
    .LANES (LANES)
  ) u_slot_locator (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .window_valid        (window_valid),
    .window_ready        (window_ready),
    .window_data         (window_data),
    .window_byte_error   (window_byte_error),
    .window_entry        (window_entry),
    .window_length       (window_length),
    .window_length_known (window_length_known),
    .lane_valid          (lane_valid),
    .lane_window         (lane_window),
    .lane_start          (lane_start),
    .line_valid          (line_valid),
    .line_entry          (line_entry),
    .line_error          (line_error),
    .slot_write          (slot_write),
    .slot_lane           (slot_lane),
    .slot_current        (slot_current),
    .pipeline_empty      (locator_empty)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    decode_lane #(
      .LANES (LANES),
      .LANE  (k)
    ) u_lane (
      .clk                (clk),
      .reset              (reset),
      .test_enable        (scan_en),
      .slot_valid         (lane_valid[k]),
      .slot_window        (lane_window[k]),
      .slot_start         (lane_start[k]),
      .decoded_slot       (decoded_slot[k]),
      .dict_write_valid   (dict_write_valid),
      .dict_write_select  (dict_write_select),
      .dict_write_address (dict_write_address),
      .dict_write_data    (dict_write_data),
      .bist_enable        (dict_bist_enable),
      .bist_write         (dict_bist_write),
      .bist_read          (dict_bist_read),
      .bist_address       (dict_bist_address),
      .bist_pattern       (dict_bist_pattern),
      .bist_clear         (dict_bist_clear),
      .bist_fail_high     (dict_bist_fail_high[k]),
      .bist_fail_low      (dict_bist_fail_low[k])
    );
  end

  line_assembler #(
    .LANES (LANES)
  ) u_line_assembler (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (scan_en),
    .line_valid      (line_valid),
    .line_entry      (line_entry),
    .line_error      (line_error),
    .slot_write      (slot_write),
    .slot_lane       (slot_lane),
    .slot_current    (slot_current),
    .decoded_slot    (decoded_slot),
    .line_done_valid (line_done_valid),
    .line_done_entry (line_done_entry),
    .line_done_error (line_done_error),
    .rsp_cmd_valid   (rsp_cmd_valid),
    .rsp_cmd_kind    (rsp_cmd_kind),
    .rsp_cmd_entry   (rsp_cmd_entry),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_error (fetch_rsp_error),
    .fetch_rsp_data  (fetch_rsp_data),
    .bist_enable     (line_bist_enable),
    .bist_write      (line_bist_write),
    .bist_read       (line_bist_read),
    .bist_address    (line_bist_address),
    .bist_pattern    (line_bist_pattern),
    .bist_clear      (line_bist_clear),
    .bist_fail       (line_bist_fail),
    .pipeline_empty  (assembler_empty)
  );

  // ---------------------------------------------------------------------------
  // CONFIGURATION AND TEST
  // ---------------------------------------------------------------------------
  config_unit u_config_unit (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_ready       (cfg_in_ready),
    .cfg_in_data        (cfg_in_data),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_ready      (cfg_out_ready),
    .cfg_out_data       (cfg_out_data),
    .enabled            (enabled),
    .flush              (flush),
    .table_base         (table_base),
    .fetch_open         (fetch_req_ready),
    .traffic_quiet      (traffic_quiet),
    .dict_write_valid   (dict_write_valid),
    .dict_write_select  (dict_write_select),
    .dict_write_address (dict_write_address),
    .dict_write_data    (dict_write_data),
    .bist_start         (bist_start),
    .bist_running       (bist_running),
    .bist_finished      (bist_finished),
    .bist_failures      (bist_failures),
    .fill_error_beat    (fill_error_beat)
  );

  memory_bist #(
    .LANES (LANES)
  ) u_memory_bist (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .start               (bist_start),
    .running             (bist_running),
    .finished            (bist_finished),
    .failures            (bist_failures),
    .dict_bist_enable    (dict_bist_enable),
    .dict_bist_write     (dict_bist_write),
    .dict_bist_read      (dict_bist_read),
    .dict_bist_address   (dict_bist_address),
    .dict_bist_pattern   (dict_bist_pattern),
    .dict_bist_clear     (dict_bist_clear),
    .dict_bist_fail_high (dict_bist_fail_high),
    .dict_bist_fail_low  (dict_bist_fail_low),
    .entry_bist_enable   (entry_bist_enable),
    .entry_bist_write    (entry_bist_write),
    .entry_bist_read     (entry_bist_read),
    .entry_bist_address  (entry_bist_address),
    .entry_bist_pattern  (entry_bist_pattern),
    .entry_bist_clear    (entry_bist_clear),
    .entry_bist_fail     (entry_bist_fail),
    .line_bist_enable    (line_bist_enable),
    .line_bist_write     (line_bist_write),
    .line_bist_read      (line_bist_read),
    .line_bist_address   (line_bist_address),
    .line_bist_pattern   (line_bist_pattern),
    .line_bist_clear     (line_bist_clear),
    .line_bist_fail      (line_bist_fail)
  );

endmodule
