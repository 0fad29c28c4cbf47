diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -58,7 +58,8 @@
       "+test=reset",
       "+test=dr9",
       "+test=translation",
-      "+test=positions"
+      "+test=positions",
+      "+test=fill_error"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/model/cdu_model.py b/model/cdu_model.py
--- a/model/cdu_model.py
+++ b/model/cdu_model.py
@@ -21,6 +21,24 @@
 ERASED_BYTE = 0xFF
 ERROR = "error"
 
+# CONFIGURATION LINK
+ENABLE = 0x1
+DISABLE = 0x2
+FLUSH = 0x3
+TABLE_BASE = 0x4
+DICT_LOAD = 0x5
+BIST_START = 0x6
+STATUS = 0x7
+BIST_RESULT = 0x8
+DONE = 0
+REFUSED = 1
+UNKNOWN = 2
+RESP_OKAY = 0
+RESP_EXOKAY = 1
+RESP_SLVERR = 2
+RESP_DECERR = 3
+FILL_ERROR_BIT = 18
+
 Translation = namedtuple("Translation", "start length error")
 
 
@@ -212,6 +230,40 @@
     return join_line(slots)
 
 
+# FILL ERROR FLAG
+
+def errored_response(response):
+    return bool(response & 2)
+
+
+class FillErrorFlag:
+    # The flag is advanced one clock edge at a time. A beat taken at edge b sets it at edge b + 1, so a status
+    # word loaded at edge b does not show that beat and one loaded at b + 1 does. Line, entry and over-read
+    # beats count alike.
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.seen = False
+        self.arriving = False
+
+    def edge(self, response=None, answered=None):
+        # response: RRESP of a fill beat taken at this edge. answered: (command, result) of the status word
+        # loaded at this edge. Returns the flag after the edge, which that status word shows.
+        flush = answered is not None and answered == (FLUSH, DONE)
+        self.seen = self.arriving or (self.seen and not flush)
+        self.arriving = response is not None and errored_response(response)
+        return self.seen
+
+
+def status_detail(command, fill_error, bist_failures=0, bist_finished=False, loaded_high=False, loaded_low=False):
+    # Bits [21:0] of a status word. BIST_RESULT keeps line-buffer macro 0's failure bit in bit 18.
+    if command == BIST_RESULT:
+        return bist_failures & 0x3FFFFF
+    passed = bist_finished and bist_failures == 0
+    return passed << 21 | loaded_high << 20 | loaded_low << 19 | bool(fill_error) << FILL_ERROR_BIT
+
+
 # COMPRESSOR
 
 @dataclass
diff -ruN a/tb/cdu_tb.sv b/tb/cdu_tb.sv
--- a/tb/cdu_tb.sv
+++ b/tb/cdu_tb.sv
@@ -137,6 +137,7 @@
     .cfg_out_ready    (cfg_out_ready),
     .cfg_out_data     (cfg_out_data),
     .quiet            (quiet),
+    .error_beat       (beat_taken && fill_rresp[1]),
     .core_in_flight   (core_in_flight),
     .core_oldest_accept (core_oldest_accept),
     .port_may_be_open (port_may_be_open)
@@ -457,11 +458,14 @@
 
     // The first packet after reset must be taken in the first cycle after the
     // unit leaves reset, three edges after rst_n is sampled high.
+    logic [31:0] after_reset_status;
+
     task check_after_reset();
       logic [31:0] status;
       int          id;
       id = send(CMD_STATUS, '0, RESULT_DONE);
       wait_status(id, status);
+      after_reset_status = status;
       if (cfg.command_cycles[id] != release_cycle + 3)
         fail($sformatf("first packet after reset taken at cycle %0d, expected %0d",
                        cfg.command_cycles[id], release_cycle + 3));
@@ -1630,6 +1634,202 @@
       quiesce();
     endtask
 
+    // FILL ERROR FLAG
+    function void check_flag(input logic [31:0] status, input bit expected, input string what);
+      if (status[BIT_FILL_ERROR] !== expected)
+        fail($sformatf("%s: status %08h shows fill error %0b, expected %0b", what, status, status[BIT_FILL_ERROR],
+                       expected));
+    endfunction
+
+    task expect_fill_error(input bit expected, input string what);
+      logic [31:0] status;
+      command(CMD_STATUS, '0, RESULT_DONE, status);
+      check_flag(status, expected, what);
+    endtask
+
+    task flush_flag();
+      logic [31:0] status;
+      quiesce();
+      clear_arms();
+      command(CMD_FLUSH, '0, RESULT_DONE, status);
+      check_flag(status, 1'b0, "FLUSH");
+    endtask
+
+    // Each trial holds an errored beat back while STATUS packets stream, and
+    // lets it go a cycle later than the trial before. Status words are loaded
+    // a few edges apart, so the trials place one at the beat's edge and one
+    // an edge after it.
+    task fill_error_edge();
+      logic [31:0] status;
+      logic [16:0] line = line_of(36, 8);
+      int          ids[$];
+      int          offset;
+      int unsigned beats_before;
+      bit          seen_at_beat = 1'b0;
+      bit          seen_after = 1'b0;
+      int          trials = 0;
+
+      for (int trial = 0; trial < 16 && !(seen_at_beat && seen_after); trial++) begin
+        trials++;
+        flush_flag();
+        arm_beat(first_beat(line), RESP_SLVERR);
+        enable();
+        single(line_of(36, 1));
+        flash.hold_data = 1'b1;
+        fetch(line);
+        while (flash.bursts.size() == 0)
+          @(negedge clk);
+        repeat (flash.first_beat_cycles + 2) @(negedge clk);
+        ids.delete();
+        for (int i = 0; i < 6; i++)
+          ids.push_back(send(CMD_STATUS, '0, RESULT_DONE));
+        repeat (4 + trial) @(negedge clk);
+        beats_before = cfg.error_beat_count;
+        flash.hold_data = 1'b0;
+        wait_done();
+        wait_all();
+        if (cfg.error_beat_count != beats_before + 1) begin
+          fail($sformatf("edge trial %0d: %0d errored beats taken, expected 1", trial,
+                         cfg.error_beat_count - beats_before));
+          continue;
+        end
+        foreach (ids[i]) begin
+          offset = int'(cfg.load_cycles[ids[i]]) - int'(cfg.error_beat_cycle);
+          check_flag(cfg.statuses[ids[i]], offset >= 1,
+                     $sformatf("edge trial %0d, STATUS loaded %0d edges after the errored beat", trial, offset));
+          if (offset >= -1 && offset <= 2)
+            $display("edge trial %0d: errored beat at edge %0d, STATUS loaded at edge %0d shows %0b", trial,
+                     cfg.error_beat_cycle, cfg.load_cycles[ids[i]], cfg.statuses[ids[i]][BIT_FILL_ERROR]);
+          seen_at_beat |= offset == 0;
+          seen_after   |= offset == 1;
+        end
+      end
+      $display("fill error edge: %0d trials, %0d errored beats taken in all", trials, cfg.error_beat_count);
+      if (!seen_at_beat || !seen_after)
+        fail($sformatf("edge trials: status word at the beat's edge %0s, one edge after %0s",
+                       seen_at_beat ? "seen" : "never seen", seen_after ? "seen" : "never seen"));
+    endtask
+
+    task test_fill_error();
+      logic [31:0] status;
+      logic [16:0] line;
+      logic [31:0] beat;
+      logic [31:0] start;
+      int          found;
+      int unsigned beats_before;
+
+      apply_reset(5);
+      check_after_reset();
+      check_flag(after_reset_status, 1'b0, "first STATUS after power-up reset");
+      configure();
+
+      // Clean traffic leaves the flag clear
+      stream(30, 32);
+      wait_done();
+      expect_fill_error(1'b0, "after traffic without errors");
+
+      // An errored line beat, kept by every packet but a FLUSH carried out
+      quiesce();
+      line = line_of(34, 6);
+      arm_beat(first_beat(line) + BEAT_BYTES, RESP_SLVERR);
+      enable();
+      single(line);
+      expect_fill_error(1'b1, "after an errored line beat");
+      command(CMD_DISABLE, '0, RESULT_DONE, status);
+      check_flag(status, 1'b1, "DISABLE");
+      wait_idle();
+      clear_arms();
+      set_table_base(table_base);
+      load_dictionaries();
+      command(CMD_BIST_RESULT, '0, RESULT_DONE, status);
+      if (status[BIT_FILL_ERROR] !== 1'b0)
+        fail($sformatf("BIST_RESULT %08h shows the fill error flag in macro 0's failure bit", status));
+      command(4'hA, '0, RESULT_UNKNOWN, status);
+      check_flag(status, 1'b1, "unknown command");
+      command(CMD_ENABLE, '0, RESULT_DONE, status);
+      check_flag(status, 1'b1, "ENABLE");
+      expect_fill_error(1'b1, "after ENABLE");
+      stream(40, 48);
+      wait_done();
+      command(CMD_FLUSH, '0, RESULT_REFUSED, status);
+      check_flag(status, 1'b1, "FLUSH refused while enabled");
+      expect_fill_error(1'b1, "after traffic and a refused FLUSH");
+      flush_flag();
+      expect_fill_error(1'b0, "after FLUSH");
+
+      // An errored translation entry beat alone
+      line = line_of(80, 2);
+      arm_beat(entry_address(line), RESP_SLVERR);
+      enable();
+      single(line);
+      expect_fill_error(1'b1, "after an errored entry beat");
+      flush_flag();
+
+      // An errored beat past the decoded end of line 15, whose line is returned without the error
+      found = -1;
+      for (int group = 0; group < 63 && found < 0; group += 2) begin
+        start = line_start(line_of(group, 15));
+        beat  = last_beat(line_of(group, 15)) + BEAT_BYTES;
+        if (beat < start + MAX_LINE_BYTES)
+          found = group;
+      end
+      if (found < 0) begin
+        fail("no line 15 with a whole beat in its over-read");
+      end else begin
+        arm_beat(beat, RESP_SLVERR);
+        enable();
+        flash.clear_log();
+        beats_before = core.error_count;
+        single(line_of(found, 15), EXPECT_MISS);
+        expect_reads(beat, 1, "beat past the decoded end of line 15");
+        if (core.error_count != beats_before)
+          fail("line 15 answered with the error of a beat past its decoded end");
+        expect_fill_error(1'b1, "after an errored beat past a line's decoded end");
+        flush_flag();
+      end
+
+      // The exact edge
+      fill_error_edge();
+
+      // A memory test keeps the flag, and BIST_RESULT keeps macro 0's bit
+      quiesce();
+      clear_arms();
+      command(CMD_BIST_START, '0, RESULT_DONE, status);
+      check_flag(status, 1'b1, "BIST_START");
+      wait_bist_done();
+      command(CMD_BIST_RESULT, '0, RESULT_DONE, status);
+      if (status[BIT_FILL_ERROR] !== 1'b0)
+        fail($sformatf("BIST_RESULT %08h shows the fill error flag in macro 0's failure bit", status));
+      expect_fill_error(1'b1, "after a memory test");
+
+      // Reset alone clears the flag, also for a STATUS taken in the first cycle after it
+      apply_reset(3);
+      check_after_reset();
+      check_flag(after_reset_status, 1'b0, "first STATUS after a reset");
+
+      // Reset in mid-traffic with errored beats
+      configure(1'b0);
+      for (int k = 0; k < 16; k += 3)
+        arm_beat(last_beat(line_of(52, k)), RESP_DECERR);
+      enable();
+      beats_before = cfg.error_beat_count;
+      stream(50, 96);
+      while (cfg.error_beat_count == beats_before)
+        @(negedge clk);
+      expect_fill_error(1'b1, "in traffic with errored beats");
+      if (core.in_flight == 0)
+        fail("traffic ended before the reset");
+      restart("traffic with errored beats");
+      check_flag(after_reset_status, 1'b0, "first STATUS after a reset in mid-traffic");
+      clear_arms();
+      configure(1'b0);
+      open_with_fetch(line_of(50, 0));
+      stream(50, 32);
+      wait_done();
+      expect_fill_error(1'b0, "after traffic without errors");
+      quiesce();
+    endtask
+
   endclass
 
   // RUN
@@ -1655,6 +1855,7 @@
       "dr9":         tests.test_dr9();
       "translation": tests.test_translation();
       "positions":   tests.test_positions();
+      "fill_error":  tests.test_fill_error();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tb/cdu_tb_pkg.sv b/tb/cdu_tb_pkg.sv
--- a/tb/cdu_tb_pkg.sv
+++ b/tb/cdu_tb_pkg.sv
@@ -27,6 +27,7 @@
   localparam int BIT_BIST_PASSED  = 21;
   localparam int BIT_HIGH_LOADED  = 20;
   localparam int BIT_LOW_LOADED   = 19;
+  localparam int BIT_FILL_ERROR   = 18;       // BIST_RESULT: line-buffer macro 0 failed
 
   // FLASH AND LINES
   localparam int BEAT_BYTES      = 16;
diff -ruN a/tb/cfg_driver.sv b/tb/cfg_driver.sv
--- a/tb/cfg_driver.sv
+++ b/tb/cfg_driver.sv
@@ -16,6 +16,7 @@
   input  logic [31:0] cfg_out_data,
 
   input  logic        quiet,               // nothing in flight or outstanding for a while
+  input  logic        error_beat,          // fill beat taken with SLVERR or DECERR
   input  int          core_in_flight,
   input  int unsigned core_oldest_accept,
   output logic        port_may_be_open
@@ -52,6 +53,7 @@
   logic [31:0] statuses     [int];
   int unsigned status_cycles[int];
   int unsigned command_cycles[int];
+  int unsigned load_cycles  [int];
   int          next_id        = 0;
   bit          word_taken     = 1'b0;
   bit          status_taken   = 1'b0;
@@ -61,6 +63,10 @@
   int          out_wait_edges = 0;
   logic [31:0] held_out_data  = '0;
   int          enable_packets = 0;
+  int unsigned word_load_cycle = 0;
+  bit          word_fill_error = 1'b0;
+  int unsigned status_load_cycle = 0;
+  bit          status_fill_error = 1'b0;
 
   // MODEL OF THE UNIT
   bit          enabled           = 1'b0;
@@ -71,6 +77,17 @@
   int unsigned bist_start_cycle  = 0;
   int unsigned bist_finish_cycle = 0;
 
+  // FILL ERROR FLAG
+  // A beat taken at edge b sets the flag at edge b + 1, and a FLUSH that is
+  // carried out clears it at the edge that loads its status word. The model
+  // runs one edge behind the link, because a FLUSH is only seen to be carried
+  // out once its word appears.
+  bit          fill_error         = 1'b0;       // after the edge before the last one sampled
+  bit          error_beat_last    = 1'b0;
+  bit          error_beat_before  = 1'b0;
+  int unsigned error_beat_cycle   = 0;
+  int unsigned error_beat_count   = 0;
+
   initial begin
     cfg_in_valid     = 1'b0;
     cfg_in_data      = '0;
@@ -86,6 +103,9 @@
     bist_done         = 1'b0;
     bist_start_cycle  = 0;
     bist_finish_cycle = 0;
+    fill_error        = 1'b0;
+    error_beat_last   = 1'b0;
+    error_beat_before = 1'b0;
   endfunction
 
   // CONTROL FROM THE TESTS
@@ -156,7 +176,26 @@
       end
       out_waiting    = 1'b0;
       out_wait_edges = 0;
+      fill_error        = 1'b0;
+      error_beat_last   = 1'b0;
+      error_beat_before = 1'b0;
     end else begin
+      // Fill error flag after the edge before this one
+      if (cfg_out_valid && !out_waiting) begin
+        fill_error = error_beat_before
+                     || fill_error && !(cfg_out_data[31:28] == CMD_FLUSH && cfg_out_data[27:26] == 2'(RESULT_DONE));
+        word_load_cycle = cycle - 1;
+        word_fill_error = fill_error;
+      end else begin
+        fill_error = error_beat_before || fill_error;
+      end
+      error_beat_before = error_beat_last;
+      error_beat_last   = error_beat;
+      if (error_beat) begin
+        error_beat_cycle = cycle;
+        error_beat_count++;
+      end
+
       if (out_waiting) begin
         if (!cfg_out_valid)
           fail("cfg_out_valid fell before cfg_out_ready");
@@ -187,9 +226,11 @@
       end
 
       if (cfg_out_valid && cfg_out_ready) begin
-        status_taken = 1'b1;
-        status_word  = cfg_out_data;
-        status_cycle = cycle;
+        status_taken      = 1'b1;
+        status_word       = cfg_out_data;
+        status_cycle      = cycle;
+        status_load_cycle = word_load_cycle;
+        status_fill_error = word_fill_error;
       end
       if ($isunknown(cfg_out_valid) || (cfg_out_valid && $isunknown(cfg_out_data)))
         fail("status port carries unknown bits");
@@ -267,6 +308,7 @@
     packet = packets.pop_front();
     statuses[packet.id] = status;
     status_cycles[packet.id] = received_cycle;
+    load_cycles[packet.id] = status_load_cycle;
     if (packet.words_left == packet.word_count) begin
       fail($sformatf("status word %08h before the command word of packet %0d was taken", status, packet.id));
       return;
@@ -361,7 +403,11 @@
         check_field(packet, status, "all macros passed", 32'(status[BIT_BIST_PASSED]), 32'(bist_fail_expected == '0));
       check_field(packet, status, "high dictionary loaded", 32'(status[BIT_HIGH_LOADED]), 32'(high_loaded));
       check_field(packet, status, "low dictionary loaded", 32'(status[BIT_LOW_LOADED]), 32'(low_loaded));
-      check_field(packet, status, "bits 18 to 0", 32'(status[18:0]), 32'(19'd0));
+      if (status[BIT_FILL_ERROR] !== status_fill_error)
+        fail($sformatf("%s (packet %0d, status loaded at edge %0d) status %08h: fill error is %0b, expected %0b (last errored beat at edge %0d)",
+                       name_of(packet.code), packet.id, status_load_cycle, status, status[BIT_FILL_ERROR],
+                       status_fill_error, error_beat_cycle));
+      check_field(packet, status, "bits 17 to 0", 32'(status[17:0]), 32'(18'd0));
     end
   endfunction
 
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -183,6 +183,75 @@
         raise AssertionError(f"layout {bases} accepted")
 
 
+# FILL ERROR FLAG
+
+def flag_after(events):
+    # events: one (response, answered) pair for each edge, from reset on. Returns the flag after every edge.
+    flag = model.FillErrorFlag()
+    return [flag.edge(response, answered) for response, answered in events]
+
+
+def test_fill_error_responses():
+    for response, errored in ((model.RESP_OKAY, False), (model.RESP_EXOKAY, False),
+                              (model.RESP_SLVERR, True), (model.RESP_DECERR, True)):
+        flag = model.FillErrorFlag()
+        assert flag.edge(response) is False
+        assert flag.edge() is errored, response
+        assert flag.edge() is errored, response
+
+
+def test_fill_error_edge():
+    # Beat at edge 3: a word loaded at edge 3 shows 0, one loaded at edge 4 shows 1
+    events = [(None, None)] * 8
+    events[3] = (model.RESP_SLVERR, None)
+    assert flag_after(events) == [False] * 4 + [True] * 4
+
+    # A FLUSH loaded at edge 4 meets the beat and loses, one at edge 3 clears before it
+    events[4] = (None, (model.FLUSH, model.DONE))
+    assert flag_after(events) == [False] * 4 + [True] * 4
+    events[4] = (None, None)
+    events[3] = (model.RESP_SLVERR, (model.FLUSH, model.DONE))
+    assert flag_after(events) == [False] * 4 + [True] * 4
+    events[5] = (None, (model.FLUSH, model.DONE))
+    assert flag_after(events) == [False] * 4 + [True] + [False] * 3
+
+
+def test_fill_error_kept():
+    kept = [(code, model.DONE) for code in (model.ENABLE, model.DISABLE, model.STATUS, model.TABLE_BASE,
+                                            model.DICT_LOAD, model.BIST_START, model.BIST_RESULT)]
+    kept += [(code, model.REFUSED) for code in (model.FLUSH, model.ENABLE, model.TABLE_BASE, model.DICT_LOAD,
+                                                model.BIST_START)]
+    kept += [(0x0, model.UNKNOWN), (0xF, model.UNKNOWN)]
+    for answered in kept:
+        events = [(model.RESP_DECERR, None), (None, None), (None, answered), (model.RESP_OKAY, None), (None, None)]
+        assert flag_after(events) == [False, True, True, True, True], answered
+
+
+def test_fill_error_cleared():
+    flag = model.FillErrorFlag()
+    flag.edge(model.RESP_SLVERR)
+    assert flag.edge() and flag.edge()
+    assert flag.edge(answered=(model.FLUSH, model.DONE)) is False
+    assert flag.edge() is False
+
+    # Reset drops the flag and a beat taken at the edge before it
+    flag.edge(model.RESP_SLVERR)
+    assert flag.edge(model.RESP_DECERR)
+    flag.reset()
+    assert flag.edge() is False
+    assert flag.edge() is False
+
+
+def test_status_detail():
+    for fill_error in (False, True):
+        detail = model.status_detail(model.STATUS, fill_error, 0, True, True, False)
+        assert detail == (1 << 21 | 1 << 20 | fill_error << 18), (fill_error, hex(detail))
+        for failures in (0, 1 << 18, 0x3FFFFF, 0x000081):
+            assert model.status_detail(model.BIST_RESULT, fill_error, failures, True) == failures
+    assert model.status_detail(model.FLUSH, True, 1 << 18, True) == 1 << 18
+    assert model.status_detail(model.DISABLE, False, 1 << 18, True) == 0
+
+
 # COMMITTED CASES
 
 def test_cases_regenerate_identically():
diff -ruN a/tests/unit/config_unit_tb.sv b/tests/unit/config_unit_tb.sv
--- a/tests/unit/config_unit_tb.sv
+++ b/tests/unit/config_unit_tb.sv
@@ -25,6 +25,7 @@
   logic        bist_running = 1'b0;
   logic        bist_finished = 1'b0;
   logic [21:0] bist_failures = '0;
+  logic        fill_error_beat = 1'b0;
 
   config_unit u_config_unit (.*);
 
@@ -86,6 +87,50 @@
     end
   end
 
+  // FILL ERROR FLAG MODEL
+  // An errored beat sampled at an edge sets the flag at that edge, and a
+  // FLUSH that is carried out clears it at the edge that loads its status
+  // word, unless a beat is sampled at the same edge. The model runs an edge
+  // behind, because a FLUSH is only known to be carried out once its word
+  // appears.
+  logic        flag_model;
+  logic        beat_before;
+  logic        out_waiting;
+  logic        word_flag;
+  int          word_load_cycle;
+  int          flush_load_cycle;
+  logic [31:0] flush_status;
+  int          words_loaded;
+
+  always @(posedge clk) begin
+    if (reset) begin
+      flag_model  = 1'b0;
+      beat_before = 1'b0;
+      out_waiting = 1'b0;
+    end else begin
+      if (cfg_out_valid && !out_waiting) begin
+        flag_model = beat_before || flag_model && !(cfg_out_data[31:26] == {FLUSH, 2'd0});
+        word_flag       = flag_model;
+        word_load_cycle = cycle - 1;
+        if (cfg_out_data[31:28] == FLUSH) begin
+          flush_load_cycle = cycle - 1;
+          flush_status     = cfg_out_data;
+        end
+        if (cfg_out_data[31:28] == BIST_RESULT ? cfg_out_data[18] !== bist_failures[18]
+                                               : cfg_out_data[18] !== word_flag) begin
+          fail($sformatf("status %h loaded at cycle %0d: bit 18 is %b, expected %b", cfg_out_data,
+                         word_load_cycle, cfg_out_data[18],
+                         cfg_out_data[31:28] == BIST_RESULT ? bist_failures[18] : word_flag));
+        end
+        words_loaded++;
+      end else begin
+        flag_model = beat_before || flag_model;
+      end
+      beat_before = fill_error_beat;
+      out_waiting = cfg_out_valid && !cfg_out_ready;
+    end
+  end
+
   always @(posedge clk) begin
     if (reset) begin
       cfg_out_ready <= 1'b0;
@@ -190,7 +235,7 @@
       if (bist_left == 0) begin
         bist_running  <= 1'b0;
         bist_finished <= 1'b1;
-        bist_failures <= 22'h00_0081;
+        bist_failures <= 22'h04_0081;
       end
     end
   end
@@ -201,7 +246,8 @@
   // Expect a status word: command, result, then the state bits [25:19] as
   // given, where a negative value leaves them unchecked.
   task automatic packet(input logic [3:0] code, input logic [1:0] result, input int state = -1,
-                        input int data_words = 0, input logic [27:0] argument = '0, input logic [31:0] data = '0);
+                        input int data_words = 0, input logic [27:0] argument = '0, input logic [31:0] data = '0,
+                        input int flag = -1);
     logic [31:0] mask;
     logic [31:0] value;
     words.push_back({code, argument});
@@ -214,6 +260,10 @@
       mask  |= 32'h03f8_0000;
       value |= 32'(state) << 19;
     end
+    if (flag >= 0) begin
+      mask  |= 32'h0004_0000;
+      value |= 32'(flag) << 18;
+    end
     expected_value.push_back(value);
     expected_mask.push_back(mask);
   endtask
@@ -231,6 +281,45 @@
     repeat (3) @(posedge clk);
   endtask
 
+  // One errored beat, sampled at the next edge.
+  task automatic error_beat();
+    @(negedge clk);
+    fill_error_beat = 1'b1;
+    @(negedge clk);
+    fill_error_beat = 1'b0;
+  endtask
+
+  // A FLUSH whose command word is taken with a beat sampled at the edge
+  // that loads its status word, or an edge either side of it. Only the beat
+  // at that edge survives the FLUSH.
+  task automatic flush_against_beat(input int offset);
+    int accept_cycle;
+    int beat_cycle;
+    words.push_back({FLUSH, 28'd0});
+    expected_value.push_back({FLUSH, 2'd0, 26'd0});
+    expected_mask.push_back(32'hfc00_0000);
+    while (!(cfg_in_valid && cfg_in_ready && cfg_in_data[31:28] == FLUSH)) begin
+      @(negedge clk);
+    end
+    accept_cycle = cycle;
+    // The word is taken at the next edge and its status word loaded at the one after.
+    repeat (1 + offset) @(negedge clk);
+    fill_error_beat = 1'b1;
+    beat_cycle = cycle;
+    @(negedge clk);
+    fill_error_beat = 1'b0;
+    settle();
+    if (flush_load_cycle != beat_cycle - offset) begin
+      fail($sformatf("FLUSH taken at cycle %0d loaded its status word at %0d, expected %0d", accept_cycle,
+                     flush_load_cycle, beat_cycle - offset));
+    end
+    if (flush_status[18] !== (offset == 0)) begin
+      fail($sformatf("FLUSH with a beat %0d edges after its word: bit 18 is %b", offset, flush_status[18]));
+    end
+    packet(STATUS, 2'd0, -1, 0, '0, '0, offset >= 0);
+    settle();
+  endtask
+
   // State bits [25:19]: enabled, idle, running, finished, passed, loaded high, loaded low.
   function automatic int state_bits(input logic enabled_bit, input logic idle_bit, input logic running_bit,
                                     input logic finished_bit, input logic passed_bit, input logic high_bit,
@@ -315,6 +404,29 @@
       fail($sformatf("%0d flushes after the idle FLUSH, expected 2", flushes));
     end
 
+    // FILL ERROR FLAG: SET, THEN KEPT BY EVERY PACKET BUT A FLUSH CARRIED OUT
+    packet(STATUS, 2'd0, state_bits(0, 1, 0, 0, 0, 1, 1), 0, '0, '0, 0);
+    settle();
+    error_beat();
+    repeat (2) error_beat();
+    packet(STATUS, 2'd0, state_bits(0, 1, 0, 0, 0, 1, 1), 0, '0, '0, 1);
+    packet(TABLE_BASE, 2'd0, -1, 1, '0, 32'h1234_5678, 1);
+    packet(4'h9, 2'd2, -1, 0, '0, '0, 1);
+    packet(BIST_RESULT, 2'd0, -1, 0, '0, '0, 0);
+    packet(ENABLE, 2'd0, state_bits(1, 0, 0, 0, 0, 1, 1), 0, '0, '0, 1);
+    packet(FLUSH, 2'd1, state_bits(1, 0, 0, 0, 0, 1, 1), 0, '0, '0, 1);
+    packet(STATUS, 2'd0, state_bits(1, 0, 0, 0, 0, 1, 1), 0, '0, '0, 1);
+    packet(DISABLE, 2'd0, state_bits(0, 1, 0, 0, 0, 1, 1), 0, '0, '0, 1);
+    settle();
+    if (flushes != 3) begin
+      fail($sformatf("%0d flushes after the second ENABLE, expected 3", flushes));
+    end
+    dict_writes   = 0;
+    expect_select = 1'b0;
+    packet(DICT_LOAD, 2'd0, state_bits(0, 1, 0, 0, 0, 1, 1), 256, 28'd0, '0, 1);
+    packet(STATUS, 2'd0, state_bits(0, 1, 0, 0, 0, 1, 1), 0, '0, '0, 1);
+    settle();
+
     // MEMORY TEST
     packet(BIST_START, 2'd0, state_bits(0, 0, 1, 0, 0, 0, 0));
     packet(STATUS, 2'd0, state_bits(0, 0, 1, 0, 0, 0, 0));
@@ -327,6 +439,24 @@
     packet(ENABLE, 2'd1, state_bits(0, 1, 0, 1, 0, 0, 0));
     settle();
 
+    // FILL ERROR FLAG: CLEARED BY A FLUSH CARRIED OUT
+    packet(STATUS, 2'd0, -1, 0, '0, '0, 1);
+    packet(FLUSH, 2'd0, state_bits(0, 1, 0, 1, 0, 0, 0), 0, '0, '0, 0);
+    packet(STATUS, 2'd0, -1, 0, '0, '0, 0);
+    packet(BIST_RESULT, 2'd0, -1, 0, '0, '0, 1);
+    settle();
+    if (flushes != 4) begin
+      fail($sformatf("%0d flushes after the FLUSH that clears the flag, expected 4", flushes));
+    end
+
+    // FILL ERROR FLAG: A BEAT AGAINST A FLUSH
+    for (int offset = -1; offset <= 1; offset++) begin
+      error_beat();
+      flush_against_beat(offset);
+    end
+    packet(FLUSH, 2'd0, -1, 0, '0, '0, 0);
+    settle();
+
     // BACK-PRESSURE ON THE STATUS WORDS
     ready_percent = 20;
     for (int i = 0; i < 20; i++) begin
@@ -334,11 +464,26 @@
       packet(BIST_RESULT, 2'd0);
     end
     settle();
-    if (last_status[21:0] != 22'h00_0081) begin
+    if (last_status[21:0] != 22'h04_0081) begin
       fail($sformatf("BIST_RESULT reported %h", last_status[21:0]));
     end
 
-    $display("config_unit_tb: %0d status words", statuses);
+    // FILL ERROR FLAG: CLEARED BY RESET
+    error_beat();
+    packet(STATUS, 2'd0, -1, 0, '0, '0, 1);
+    settle();
+    @(negedge clk);
+    reset = 1'b1;
+    repeat (3) @(negedge clk);
+    reset = 1'b0;
+    repeat (3) @(posedge clk);
+    if (!cfg_in_ready) begin
+      fail("cfg_in_ready low in the first cycle after the second reset");
+    end
+    packet(STATUS, 2'd0, state_bits(0, 1, 0, 0, 0, 0, 0), 0, '0, '0, 0);
+    settle();
+
+    $display("config_unit_tb: %0d status words", words_loaded);
     if (errors == 0) begin
       $display("config_unit_tb: PASS");
     end
diff -ruN a/tests/unit/fill_master_tb.sv b/tests/unit/fill_master_tb.sv
--- a/tests/unit/fill_master_tb.sv
+++ b/tests/unit/fill_master_tb.sv
@@ -41,6 +41,7 @@
   logic [127:0] entry_beat_data;
   logic         entry_beat_error;
   logic         quiet;
+  logic         error_beat;
 
   fill_master u_fill_master (.*);
 
@@ -80,7 +81,7 @@
   logic [27:0] burst_first [$];
   int          burst_beats [$];
   int          burst_due   [$];
-  bit          error_beat  [logic [27:0]];
+  bit          errored_beats [logic [27:0]];
   int          beat_in_burst;
   int          outstanding;
   int          most_outstanding;
@@ -128,7 +129,7 @@
       if (burst_first.size() != 0 && cycle + 1 >= burst_due[0] && !stall()) begin
         fill_rvalid <= 1'b1;
         fill_rdata  <= beat_pattern(burst_first[0] + 28'(beat_in_burst));
-        fill_rresp  <= error_beat.exists(burst_first[0] + 28'(beat_in_burst)) ? 2'b10 : 2'b00;
+        fill_rresp  <= errored_beats.exists(burst_first[0] + 28'(beat_in_burst)) ? 2'b10 : 2'b00;
         fill_rlast  <= beat_in_burst == burst_beats[0] - 1;
       end else begin
         fill_rvalid <= 1'b0;
@@ -136,6 +137,33 @@
     end
   end
 
+  // ERROR BEAT OUTPUT
+  // error_beat is high in the cycle after an errored beat is taken, and
+  // stays high only while the port register holds that beat.
+  logic last_taken_errored;
+  logic taken_before;
+  int   error_beats_taken;
+
+  always @(posedge clk) begin
+    if (reset) begin
+      last_taken_errored = 1'b0;
+      taken_before       = 1'b0;
+      error_beats_taken  = 0;
+    end else begin
+      if (taken_before && last_taken_errored && error_beat !== 1'b1) begin
+        fail("error_beat low in the cycle after an errored beat was taken");
+      end
+      if (error_beat !== 1'b0 && !last_taken_errored) begin
+        fail($sformatf("error_beat is %b, but the last beat taken had no error", error_beat));
+      end
+      taken_before = fill_rvalid && fill_rready;
+      if (taken_before) begin
+        last_taken_errored = fill_rresp[1];
+        error_beats_taken += int'(fill_rresp[1]);
+      end
+    end
+  end
+
   always @(posedge clk) begin
     if (!reset && outstanding > MAX_READS) begin
       fail($sformatf("%0d reads outstanding", outstanding));
@@ -239,7 +267,7 @@
           if (beat_data != beat_pattern(expected_beats[0])) begin
             fail($sformatf("line beat %0d: data of beat %h, expected beat %h", line_beats, beat_data[31:0], expected_beats[0]));
           end
-          if (beat_error != error_beat.exists(expected_beats[0])) begin
+          if (beat_error != errored_beats.exists(expected_beats[0])) begin
             fail($sformatf("line beat %h: error bit %b", expected_beats[0], beat_error));
           end
           if (deliveries.exists(expected_beats[0])) begin
@@ -260,7 +288,7 @@
         if (expected_entry_beats.size() == 0 || entry_beat_data != beat_pattern(expected_entry_beats[0])) begin
           fail($sformatf("entry beat %h not expected", entry_beat_data[31:0]));
         end else begin
-          if (entry_beat_error != error_beat.exists(expected_entry_beats[0])) begin
+          if (entry_beat_error != errored_beats.exists(expected_entry_beats[0])) begin
             fail($sformatf("entry beat %h: error bit %b", expected_entry_beats[0], entry_beat_error));
           end
           void'(expected_entry_beats.pop_front());
@@ -395,8 +423,8 @@
     end
 
     // ERRORED BEATS
-    error_beat[28'h0004_010] = 1'b1;
-    error_beat[28'h0000_235] = 1'b1;
+    errored_beats[28'h0004_010] = 1'b1;
+    errored_beats[28'h0000_235] = 1'b1;
     requests.push_back(line_request(20, 32'h0004_00f8, 19));
     requests.push_back(line_request(21, 32'h0004_010b, 18));
     requests.push_back(entry_request(32'h0000_2350));
@@ -404,6 +432,9 @@
     wait_drained(500);
 
     repeat (10) @(posedge clk);
+    if (error_beats_taken < 2) begin
+      fail($sformatf("%0d errored beats taken, expected the line beat and the entry beat", error_beats_taken));
+    end
     if (errors == 0) begin
       $display("fill_master_tb: %0d requests, %0d bursts, stalls %0d%%: PASS", requests.size(), bursts_issued,
                stall_percent);
