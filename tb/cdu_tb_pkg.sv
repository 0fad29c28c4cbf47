// Constants and the failure report shared by the testbench modules.
package cdu_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // COMMAND CODES
  localparam logic [3:0] CMD_ENABLE      = 4'h1;
  localparam logic [3:0] CMD_DISABLE     = 4'h2;
  localparam logic [3:0] CMD_FLUSH       = 4'h3;
  localparam logic [3:0] CMD_TABLE_BASE  = 4'h4;
  localparam logic [3:0] CMD_DICT_LOAD   = 4'h5;
  localparam logic [3:0] CMD_BIST_START  = 4'h6;
  localparam logic [3:0] CMD_STATUS      = 4'h7;
  localparam logic [3:0] CMD_BIST_RESULT = 4'h8;

  // STATUS WORD
  localparam int RESULT_DONE    = 0;
  localparam int RESULT_REFUSED = 1;
  localparam int RESULT_UNKNOWN = 2;
  localparam int RESULT_EITHER  = -1;     // done or refused, decided by the state model

  localparam int BIT_ENABLED      = 25;
  localparam int BIT_IDLE         = 24;
  localparam int BIT_BIST_RUNNING = 23;
  localparam int BIT_BIST_DONE    = 22;
  localparam int BIT_BIST_PASSED  = 21;
  localparam int BIT_HIGH_LOADED  = 20;
  localparam int BIT_LOW_LOADED   = 19;
  localparam int BIT_FILL_ERROR   = 18;       // BIST_RESULT: line-buffer macro 0 failed

  // FLASH AND LINES
  localparam int BEAT_BYTES      = 16;
  localparam int MIN_LINE_BYTES  = 18;
  localparam int MAX_LINE_BYTES  = 34;
  localparam int MAX_FLASH_BEATS = 8192;
  localparam int MAX_LINES       = 1 << 17;
  localparam int MAX_IN_FLIGHT   = 32;
  localparam int MAX_OUTSTANDING = 4;
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Memory test length: March C- takes 10 operations on each of 256 words,
  // so a finish before 2,560 cycles is a fault. The upper bound is the
  // bench's own allowance for "a little over".
  localparam int BIST_MIN_CYCLES = 2560;
  localparam int BIST_MAX_CYCLES = 3000;

  // REQUEST CHECKS
  typedef enum int {
    CHECK_LINE,          // lines.hex and errors.hex, with armed beat errors
    CHECK_ERROR,         // the response must carry the error
    CHECK_DATA_OF,       // data of another line address, for a moved table
    CHECK_NONE           // counted only, for lines behind a corrupted entry
  } check_t;

  typedef enum int {
    EXPECT_ANY,
    EXPECT_HIT,
    EXPECT_MISS
  } expect_t;

  // FAILURE REPORT
  int unsigned failures = 0;
  int unsigned failure_limit = 20;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL: stopping after %0d failed checks", failures);
      $finish;
    end
  endfunction

endpackage
