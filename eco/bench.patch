diff --git a/tests/gates/fill_config.cases b/tests/gates/fill_config.cases
index 3759dce..fcb1aa0 100644
--- a/tests/gates/fill_config.cases
+++ b/tests/gates/fill_config.cases
@@ -39,7 +39,6 @@ config_packet_reset         rtl/config_unit.sv       u_packet_gate        reset_
 # memory test sequencer, test port and result registers
 bist_test_closed            rtl/memory_bist.sv       u_test_gate          closed
 bist_test_start             rtl/memory_bist.sv       u_test_gate          start
-bist_test_running           rtl/memory_bist.sv       u_test_gate          running
 bist_test_clear             rtl/memory_bist.sv       u_test_gate          dict_bist_clear
 bist_test_reset             rtl/memory_bist.sv       u_test_gate          reset_q
 
diff --git a/tests/mutants/bad_inputs.sh b/tests/mutants/bad_inputs.sh
index 680c44b..65f8530 100755
--- a/tests/mutants/bad_inputs.sh
+++ b/tests/mutants/bad_inputs.sh
@@ -15,8 +15,8 @@ changes=(
   "0,all,rtl/line_tags.sv:229: u_line_tags.g_state_bank[1].done_in_bank stuck at 1"
   "16,all,rtl/memory_bist.sv:94: 'element == 3'd0' stuck at 0"
   "24,all,rtl/line_tags.sv:247: bit 0 of a constant inverted in 'bank_state[j] <= FAILED;'"
+  "13,all,rtl/sram_translation.sv:55: u_translation.g_entry[0].u_entry_ram.read_issued stuck at 1"
   "25,all,rtl/line_tags.sv:229: u_line_tags.g_state_bank[3].failed_in_bank stuck at 1"
-  "31,all,rtl/slot_locator.sv:183: u_slot_locator.stage2_valid stuck at 1"
   "95,control,rtl/fetch_queue.sv:116: 'line_done_entry == head_entry' stuck at 1"
   "99,control,rtl/line_aligner.sv:188: u_line_aligner.emit stuck at 0"
 )
diff --git a/tests/mutants/cdu_seed3.13.patch b/tests/mutants/cdu_seed3.13.patch
new file mode 100644
index 0000000..5888e65
--- /dev/null
+++ b/tests/mutants/cdu_seed3.13.patch
@@ -0,0 +1,11 @@
+--- a/rtl/sram_translation.sv
++++ b/rtl/sram_translation.sv
+@@ -57,7 +57,7 @@
+       read_issued  <= 1'b0;
+       bist_enabled <= 1'b0;
+     end else begin
+-      read_issued  <= read_enable;
++      read_issued  <= 1'b1;
+       bist_enabled <= bist_enable;
+     end
+   end
diff --git a/tests/mutants/cdu_seed3.31.patch b/tests/mutants/cdu_seed3.31.patch
deleted file mode 100644
index 8c11809..0000000
--- a/tests/mutants/cdu_seed3.31.patch
+++ /dev/null
@@ -1,11 +0,0 @@
---- a/rtl/slot_locator.sv
-+++ b/rtl/slot_locator.sv
-@@ -185,7 +185,7 @@
-         group_high_valid <= 1'b0;
-         hub_valid        <= 1'b0;
-       end else begin
--        group_low_valid  <= stage2_valid;
-+        group_low_valid  <= 1'b1;
-         group_high_valid <= stage2_valid;
-         hub_valid        <= stage2_valid;
-       end
diff --git a/tests/mutants/survivors b/tests/mutants/survivors
index 436df46..93063a5 100644
--- a/tests/mutants/survivors
+++ b/tests/mutants/survivors
@@ -2,9 +2,9 @@
 # mutant's number, and NAME.patch applies the mutant to rtl/. A caught-by= field names a run of the control unit
 # tests, as the test and its plusargs, that must fail on the patched copy.
 cdu_seed3.0    caught-by=line_tags   Bank 1's state gate is open in every cycle. An enable wider than its bank's loads changes no output, and the tag unit test counts 20 edges on that gate in 20 idle cycles.
+cdu_seed3.13   caught-by=cdu_smoke+case=tests/cases/main   Entry macro 0's read capture takes the read as issued in every cycle after reset, so its gate stays open and the capture register reloads the macro's held output, which changes no output. The patch holds both entry macros' captures so, because the wrapper has no instance parameter. The smoke test's quiet check fails on any single gate's edges, and its first count is entry 0's gate, 20 edges in 20 quiet cycles.
 cdu_seed3.16   caught-by=memory_bist   The first march element takes two steps for every word and writes it twice. The result is unchanged, and the memory test unit test counts 1,536 dictionary writes for 1,280.
 cdu_seed3.24   A failed translation of entry 56 leaves the entry INVALID in place of FAILED. Neither state matches a lookup, the victim choice reads only the pinned mask and the tree, and every event moves a FAILED entry where it moves an INVALID one, except the release that makes it INVALID. The entry is therefore alike at every output from then on. Only the state gate of bank 7 opens for fewer cycles.
 cdu_seed3.25   caught-by=line_tags   Bank 3's state gate is open in every cycle. The tag unit test counts 20 edges on that gate in 20 idle cycles.
-cdu_seed3.31   caught-by=cdu_smoke+case=tests/cases/main   The valid of lanes 0 to 3 is high in every cycle after reset, so those lanes read their dictionaries and clock their slot registers while no line is in flight. The line assembler takes their slots on the hub's own valid, when the lanes hold the line's slots, so no output changes. The smoke test counts 600 gated clock edges and macro accesses in 20 quiet cycles.
 cdu_seed3.95   caught-by=fetch_queue   The head of the fetch queue is taken as done by any line. The fetch queue unit test sees request 27 passed through without its line.
 cdu_seed3.99   Buffer byte 30 of the line aligner also loads when a line ends. Lines are 18 to 34 bytes long, so at most 15 bytes are left over after a line and the byte count is then 15 or less. Byte 30 is read only while the count is above 30, which takes a beat accepted without a line end, and every such beat loads byte 30 again first.
diff --git a/tests/unit/cdu_smoke_tb.sv b/tests/unit/cdu_smoke_tb.sv
index 8a661a5..f0689d7 100644
--- a/tests/unit/cdu_smoke_tb.sv
+++ b/tests/unit/cdu_smoke_tb.sv
@@ -75,6 +75,13 @@ module cdu_smoke_tb;
   int          burst_due   [$];
   int          beat_in_burst;
   int          last_beat_cycle;
+  int          first_beat_cycles = FIRST_BEAT_CYCLES;
+  bit          errored_beats [logic [27:0]];       // answered with SLVERR
+
+  // Bursts that cover one watched beat
+  logic [27:0] watch_beat;
+  bit          watch_on = 1'b0;
+  int          watch_reads;
 
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -85,7 +92,10 @@ module cdu_smoke_tb;
       if (fill_arvalid && fill_arready) begin
         burst_first.push_back(fill_araddr[31:4]);
         burst_beats.push_back(int'(fill_arlen) + 1);
-        burst_due.push_back(cycle + FIRST_BEAT_CYCLES);
+        burst_due.push_back(cycle + first_beat_cycles);
+        if (watch_on && fill_araddr[31:4] <= watch_beat && watch_beat <= fill_araddr[31:4] + 28'(fill_arlen)) begin
+          watch_reads++;
+        end
       end
       if (window_beats_open && !(fill_rvalid && fill_rready)) begin
         gap_cycles++;
@@ -105,7 +115,7 @@ module cdu_smoke_tb;
         automatic logic [27:0] beat = burst_first[0] + 28'(beat_in_burst);
         fill_rvalid <= 1'b1;
         fill_rdata  <= beat < FLASH_BEATS ? flash[beat] : '0;
-        fill_rresp  <= beat < FLASH_BEATS ? 2'b00 : 2'b11;
+        fill_rresp  <= beat >= FLASH_BEATS ? 2'b11 : errored_beats.exists(beat) ? 2'b10 : 2'b00;
         fill_rlast  <= beat_in_burst == burst_beats[0] - 1;
       end else begin
         fill_rvalid <= 1'b0;
@@ -162,8 +172,12 @@ module cdu_smoke_tb;
   int          accepted   [$];                     // accept cycle of each request in flight
   logic [16:0] in_flight  [$];
   int          responses;
+  int          all_responses = 0;                   // across resets
   int          hit_latency;
   int          miss_latency;
+  logic [16:0] last_line;
+  logic        last_error;
+  logic [255:0] last_data;
 
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -201,8 +215,12 @@ module cdu_smoke_tb;
           end
           hit_latency  = cycle - accept_cycle;
           miss_latency = cycle - last_beat_cycle;
+          last_line    = line;
+          last_error   = fetch_rsp_error;
+          last_data    = fetch_rsp_data;
         end
         responses++;
+        all_responses++;
       end
     end
   end
@@ -225,6 +243,102 @@ module cdu_smoke_tb;
     end
   endtask
 
+  task automatic wait_idle();
+    int polls;
+    polls = 0;
+    do begin
+      configure({4'h7, 28'd0});
+      polls++;
+    end while (!statuses[$][24] && polls < 500);
+    if (!statuses[$][24]) begin
+      fail($sformatf("not idle after %0d status words: status %h", polls, statuses[$]));
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // CLOSED FETCH PORT
+  // ---------------------------------------------------------------------------
+  // From the edge that loads DISABLE's status word until ENABLE's word, the
+  // port must stay closed. A DISABLE meets the request limit when
+  // fetch_req_ready is low at the edge that takes its word on the link and at
+  // the edge after, where the unit carries it out.
+  bit          port_closed;
+  bit          closed_reported;
+  bit          disable_arriving;
+  logic        ready_at_take;
+  int          disables_answered;
+  int          limit_disables;
+  int          open_after_disable;
+  int          taken_after_disable;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      port_closed      = 1'b0;
+      disable_arriving = 1'b0;
+    end else begin
+      if (disable_arriving) begin
+        limit_disables   += int'(!ready_at_take && !fetch_req_ready);
+        disable_arriving = 1'b0;
+      end
+      if (cfg_in_valid && cfg_in_ready && cfg_in_data[31:28] == 4'h2) begin
+        disable_arriving = 1'b1;
+        ready_at_take    = fetch_req_ready;
+      end
+      if (cfg_out_valid && cfg_out_ready) begin
+        if (cfg_out_data[31:28] == 4'h2 && !port_closed) begin
+          port_closed     = 1'b1;
+          closed_reported = 1'b0;
+          disables_answered++;
+        end else if (cfg_out_data[31:28] == 4'h1 && cfg_out_data[27:26] == 2'd0) begin
+          port_closed = 1'b0;
+        end
+      end
+      if (port_closed && fetch_req_ready) begin
+        open_after_disable++;
+        if (fetch_req_valid) begin
+          taken_after_disable++;
+        end
+        if (!closed_reported) begin
+          fail($sformatf("cycle %0d: fetch_req_ready high after the edge that loaded DISABLE's status word%s",
+                         cycle, fetch_req_valid ? $sformatf(", request for line %0d taken", fetch_req_addr) : ""));
+          closed_reported = 1'b1;
+        end
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // FLASH LAYOUT
+  // ---------------------------------------------------------------------------
+  function automatic logic [127:0] entry_of(input int line);
+    return flash[28'(params[0] >> 4) + 28'(line >> 4)];
+  endfunction
+
+  function automatic int line_length(input int line);
+    logic [127:0] entry;
+    entry = entry_of(line);
+    return int'(entry[32 + 6 * (line % 16) +: 6]);
+  endfunction
+
+  function automatic int line_start(input int line);
+    logic [127:0] entry;
+    int           start;
+    entry = entry_of(line);
+    start = int'(entry[31:0]);
+    for (int i = 0; i < line % 16; i++) begin
+      start += int'(entry[32 + 6 * i +: 6]);
+    end
+    return start;
+  endfunction
+
+  function automatic logic [7:0] flash_byte(input int address);
+    return flash[address >> 4][8 * (address % 16) +: 8];
+  endfunction
+
+  task automatic write_flash_byte(input int address, input logic [7:0] value);
+    flash[address >> 4][8 * (address % 16) +: 8] = value;
+  endtask
+
   // ---------------------------------------------------------------------------
   // QUIET UNIT
   // ---------------------------------------------------------------------------
@@ -256,6 +370,237 @@ module cdu_smoke_tb;
     end
   endtask
 
+  // ---------------------------------------------------------------------------
+  // KEPT FILL BEAT
+  // ---------------------------------------------------------------------------
+  // Line A's last beat holds the start of line B. After A is read the port is
+  // closed and B's bytes are changed in flash, or the shared beat is made to
+  // answer OKAY where it gave SLVERR. The flush at ENABLE (and a FLUSH before
+  // it) restarts the fill stream, so B must read the shared beat again and
+  // decode the flash as it now is. Line C, of B's length, gives B's new bytes.
+  task automatic kept_beat(input int search_from, input bit flush_first, input bit error_first);
+    string       name;
+    int          a;
+    int          b;
+    int          c;
+    int          start_b;
+    int          start_c;
+    int          length_b;
+    int          head_bytes;
+    logic [27:0] shared;
+    logic [7:0]  saved [34];
+    logic [255:0] saved_line;
+    bit          differs;
+
+    name = flush_first ? "kept beat (FLUSH, ENABLE" : "kept beat (ENABLE";
+    name = {name, error_first ? ", SLVERR before)" : ", bytes rewritten)"};
+
+    // LINES A, B AND C
+    a = -1;
+    for (int line = search_from; line < 2190 && a < 0; line++) begin
+      if (line % 16 < 14 && line_start(line + 1) % 16 != 0 && !line_error[line][0] && !line_error[line + 1][0]) begin
+        a = line;
+      end
+    end
+    b          = a + 1;
+    start_b    = line_start(b);
+    length_b   = line_length(b);
+    shared     = 28'(start_b >> 4);
+    head_bytes = 16 - start_b % 16;
+    c = -1;
+    for (int line = 1024; line < 2190 && c < 0 && !error_first; line++) begin
+      if (line % 16 != 15 && line != a && line != b && !line_error[line][0] && line_length(line) == length_b
+          && lines[line] != lines[b]) begin
+        differs = 1'b0;
+        for (int i = 0; i < head_bytes; i++) begin
+          differs |= flash_byte(line_start(line) + i) != flash_byte(start_b + i);
+        end
+        if (differs) begin
+          c = line;
+        end
+      end
+    end
+    if (a < 0 || (!error_first && c < 0)) begin
+      fail($sformatf("%s: no lines found", name));
+      return;
+    end
+    $display("%s: line %0d ends in beat %h, where line %0d starts at byte %h (%0d bytes)%s", name, a, shared, b,
+             start_b, length_b, error_first ? "" : $sformatf(", rewritten with the bytes of line %0d", c));
+
+    // LINE A READ WITH THE OLD BEAT
+    if (error_first) begin
+      errored_beats[shared] = 1'b1;
+      line_error[a]         = 4'd1;
+    end
+    configure({4'h1, 28'd0});
+    fetch(17'(a));
+    if (last_error != error_first) begin
+      fail($sformatf("%s: line %0d answered with error %b, expected %b", name, a, last_error, error_first));
+    end
+    configure({4'h2, 28'd0});
+    wait_idle();
+
+    // FLASH CHANGED WHILE DISABLED
+    if (error_first) begin
+      errored_beats.delete(shared);
+      line_error[a] = 4'd0;
+    end else begin
+      start_c    = line_start(c);
+      saved_line = lines[b];
+      for (int i = 0; i < length_b; i++) begin
+        saved[i] = flash_byte(start_b + i);
+        write_flash_byte(start_b + i, flash_byte(start_c + i));
+      end
+      lines[b] = lines[c];
+    end
+    if (flush_first) begin
+      configure({4'h3, 28'd0});
+    end
+    configure({4'h1, 28'd0});
+
+    // LINE B
+    watch_beat  = shared;
+    watch_reads = 0;
+    watch_on    = 1'b1;
+    fetch(17'(b));
+    watch_on = 1'b0;
+    if (watch_reads == 0) begin
+      fail($sformatf("%s: line %0d was fetched without reading its first beat %h again", name, b, shared));
+    end
+    if (last_line != 17'(b) || last_error || last_data != lines[b]) begin
+      fail($sformatf("%s: line %0d answered with error %b and data %h, expected the decode of the flash as it now is, %h",
+                     name, b, last_error, last_data[63:0], lines[b][63:0]));
+    end
+    configure({4'h2, 28'd0});
+    wait_idle();
+
+    if (!error_first) begin
+      for (int i = 0; i < length_b; i++) begin
+        write_flash_byte(start_b + i, saved[i]);
+      end
+      lines[b] = saved_line;
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // DISABLE AT THE REQUEST LIMIT
+  // ---------------------------------------------------------------------------
+  // Slow misses keep 32 requests in flight while the core requests in every
+  // cycle, and DISABLE arrives one cycle later in each try, so that some tries
+  // meet a response that frees a slot at the edge that takes DISABLE.
+  localparam int LIMIT_TRIES      = 32;
+  localparam int SLOW_FIRST_BEAT  = 12;
+
+  task automatic disable_at_limit();
+    int waited;
+    int open_before;
+    int failed_tries;
+    first_beat_cycles   = SLOW_FIRST_BEAT;
+    disables_answered   = 0;
+    limit_disables      = 0;
+    open_after_disable  = 0;
+    taken_after_disable = 0;
+    failed_tries        = 0;
+    for (int try_index = 0; try_index < LIMIT_TRIES; try_index++) begin
+      configure({4'h1, 28'd0});
+      for (int i = 0; i < 160; i++) begin
+        requests.push_back(17'(1024 + (160 * try_index + i) % 1168));
+      end
+      waited = 0;
+      while (in_flight.size() < 32 && waited < 1000) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (in_flight.size() < 32) begin
+        fail($sformatf("DISABLE at the limit, try %0d: only %0d requests in flight", try_index, in_flight.size()));
+      end
+      repeat (try_index) @(posedge clk);
+      open_before = open_after_disable;
+      configure({4'h2, 28'd0});
+      while (in_flight.size() != 0) begin
+        @(posedge clk);
+      end
+      wait_idle();
+      requests.delete();
+      repeat (2) @(posedge clk);
+      failed_tries += int'(open_after_disable != open_before);
+    end
+    first_beat_cycles = FIRST_BEAT_CYCLES;
+    $display("DISABLE at the limit: %0d tries, %0d at the limit, %0d with the port open after DISABLE's word (%0d cycles, %0d requests taken)",
+             LIMIT_TRIES, limit_disables, failed_tries, open_after_disable, taken_after_disable);
+    if (disables_answered != LIMIT_TRIES) begin
+      fail($sformatf("DISABLE at the limit: %0d DISABLE words seen for %0d tries", disables_answered, LIMIT_TRIES));
+    end
+    if (limit_disables == 0) begin
+      fail("DISABLE at the limit: no try answered DISABLE while the request limit held the port closed");
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // MEMORY TEST STATUS
+  // ---------------------------------------------------------------------------
+  // BIST_START is followed by STATUS words back to back. Before the first
+  // test since reset ends, a word shows running alone, and after it finished
+  // and passed alone. A word is loaded about every third cycle, so each run
+  // starts its STATUS words one cycle later after BIST_START's word, and the
+  // words meet the end of the test in every phase.
+  localparam int BIST_PHASES = 4;
+
+  task automatic bist_status(input int phase);
+    int       first;
+    int       running_words;
+    int       finished_words;
+    int       waited;
+    logic [31:0] word;
+    rst_n <= 1'b0;
+    repeat (4) @(posedge clk);
+    rst_n <= 1'b1;
+    repeat (3) @(posedge clk);
+    first          = statuses.size();
+    running_words  = 0;
+    finished_words = 0;
+    waited         = 0;
+    cfg_words.push_back({4'h6, 28'd0});
+    while (statuses.size() == first) begin
+      @(posedge clk);
+    end
+    repeat (phase) @(posedge clk);
+    cfg_words.push_back({4'h7, 28'd0});
+    while (finished_words < 3 && waited < 5000) begin
+      if (cfg_words.size() < 2) begin
+        cfg_words.push_back({4'h7, 28'd0});
+      end
+      @(posedge clk);
+      waited++;
+      while (first < statuses.size()) begin
+        word = statuses[first];
+        first++;
+        if (word[31:28] == 4'h6) begin
+          if (word != 32'h6080_0000) begin
+            fail($sformatf("memory test, phase %0d: BIST_START answered with %h, expected 60800000", phase, word));
+          end
+        end else if (word == 32'h7080_0000 && finished_words == 0) begin
+          running_words++;
+        end else if (word == 32'h7160_0000) begin
+          finished_words++;
+        end else begin
+          fail($sformatf("memory test, phase %0d: status word %h after %0d running and %0d finished words, expected %s",
+                         phase, word, running_words, finished_words, finished_words == 0 ? "70800000 or 71600000"
+                                                                                            : "71600000"));
+        end
+      end
+    end
+    while (cfg_words.size() != 0 || cfg_in_valid) begin
+      @(posedge clk);
+    end
+    repeat (10) @(posedge clk);
+    if (finished_words == 0) begin
+      fail($sformatf("memory test, phase %0d: no finished status word after %0d cycles", phase, waited));
+    end
+    $display("memory test, phase %0d: %0d running and %0d finished status words", phase, running_words,
+             finished_words);
+  endtask
+
   // ---------------------------------------------------------------------------
   // SEQUENCE
   // ---------------------------------------------------------------------------
@@ -342,7 +687,22 @@ module cdu_smoke_tb;
       fail($sformatf("not idle after disable: status %h", statuses[$]));
     end
 
-    $display("cdu_smoke_tb: %0d responses", responses);
+    // KEPT FILL BEAT ACROSS ENABLE AND FLUSH
+    kept_beat(1030, 1'b0, 1'b0);
+    kept_beat(1130, 1'b1, 1'b0);
+    kept_beat(1230, 1'b0, 1'b1);
+    kept_beat(1330, 1'b1, 1'b1);
+
+    // DISABLE AT THE REQUEST LIMIT
+    disable_at_limit();
+
+    // MEMORY TEST STATUS, THE FIRST TEST SINCE EACH RESET
+    // The test leaves the dictionaries unloaded, so this comes last.
+    for (int phase = 0; phase < BIST_PHASES; phase++) begin
+      bist_status(phase);
+    end
+
+    $display("cdu_smoke_tb: %0d responses", all_responses);
     if (errors == 0) begin
       $display("cdu_smoke_tb: PASS");
     end else begin
diff --git a/tests/unit/fill_master_tb.sv b/tests/unit/fill_master_tb.sv
index 25c5560..382b0aa 100644
--- a/tests/unit/fill_master_tb.sv
+++ b/tests/unit/fill_master_tb.sv
@@ -43,8 +43,12 @@ module fill_master_tb;
   logic         entry_beat_error;
   logic         quiet;
   logic         error_beat;
+  logic         flush = 1'b0;
 
-  fill_master u_fill_master (.*);
+  fill_master u_fill_master (
+    .flush (flush),
+    .*
+  );
 
   // TEST CONTROL
   int unsigned random_state;
@@ -228,6 +232,10 @@ module fill_master_tb;
       sent          = 0;
       model_valid   = 1'b0;
     end else begin
+      // The flush comes only while the unit is idle, and the next line starts a new stream.
+      if (flush) begin
+        model_valid = 1'b0;
+      end
       if (request_valid && request_ready) begin
         expect_request(requests[sent]);
         sent++;
@@ -252,6 +260,10 @@ module fill_master_tb;
   // ---------------------------------------------------------------------------
   int line_beats;
   int first_beat_cycle;
+  logic flushed_contiguous [int];                  // descriptor of each line read after a flush
+  logic [27:0] watch_beat = '1;
+  int          watch_deliveries;                   // line beats that carry the watched beat's data
+
   int last_beat_cycle;
   int descriptors_taken;
   bit hold_descriptors;
@@ -264,6 +276,7 @@ module fill_master_tb;
       descriptors_taken = 0;
     end else begin
       if (beat_valid && beat_ready) begin
+        watch_deliveries += int'(beat_data == beat_pattern(watch_beat));
         if (expected_beats.size() == 0) begin
           fail($sformatf("line beat %h not expected", beat_data[31:0]));
         end else begin
@@ -310,6 +323,9 @@ module fill_master_tb;
           end
           void'(expected_descriptors.pop_front());
         end
+        if (flushed_contiguous.exists(int'(line_desc_entry))) begin
+          flushed_contiguous[int'(line_desc_entry)] = line_desc_contiguous;
+        end
         descriptors_taken++;
       end
 
@@ -468,6 +484,54 @@ module fill_master_tb;
     requests.push_back(entry_request(32'h0000_2360));
     wait_drained(500);
 
+    // FLUSH BETWEEN LINES THAT FOLLOW IN FLASH
+    // Each pair shares beat 0x6001, or 0x6101 with an entry read between the
+    // flush and the second line, as after ENABLE. The flash may have changed
+    // while the unit was idle, so the second line reads the shared beat again.
+    for (int pair = 0; pair < 2; pair++) begin
+      logic [27:0] shared;
+      int          waited;
+      address = 32'h0006_0003 + 32'(pair) * 32'h100;
+      shared  = 28'((address + 20) >> 4);
+      requests.push_back(line_request(40 + pair, address, 20));
+      wait_drained(500);
+      watch_beat       = shared;
+      watch_deliveries = 0;
+      @(negedge clk);
+      flush = 1'b1;
+      @(negedge clk);
+      flush = 1'b0;
+      if (pair == 1) begin
+        requests.push_back(entry_request(32'h0000_2370));
+      end
+      flushed_contiguous[42 + pair] = 1'bx;
+      requests.push_back(line_request(42 + pair, address + 20, 19));
+      waited = 0;
+      while (!(sent == requests.size() && !request_valid && quiet && flushed_contiguous[42 + pair] !== 1'bx)
+             && waited < 500) begin
+        @(posedge clk);
+        waited++;
+      end
+      // A line that skipped the shared beat leaves it expected, which is
+      // dropped here so that the later sequences still line up.
+      if (expected_beats.size() != 0 || expected_entry_beats.size() != 0 || expected_descriptors.size() != 0) begin
+        fail($sformatf("flush: the unit went quiet with %0d beats (first %h) and %0d descriptors still expected",
+               expected_beats.size(), expected_beats.size() != 0 ? expected_beats[0] : 28'd0,
+               expected_descriptors.size()));
+        expected_beats.delete();
+        expected_entry_beats.delete();
+        expected_descriptors.delete();
+      end
+      if (flushed_contiguous[42 + pair] !== 1'b0) begin
+        fail($sformatf("flush: the line at %h after the flush has line_desc_contiguous %b, expected 0", address + 20,
+               flushed_contiguous[42 + pair]));
+      end
+      if (watch_deliveries != 1) begin
+        fail($sformatf("flush: beat %h, shared by the lines before and after the flush, was delivered %0d times after the flush, expected once",
+               shared, watch_deliveries));
+      end
+    end
+
     // FULL DESCRIPTOR QUEUE
     // The queue fills with no descriptor taken, then gives one at a time, so
     // that a full queue holds its head on each of the 32 entries in turn.
diff --git a/tests/unit/memory_bist_tb.sv b/tests/unit/memory_bist_tb.sv
index e49f70c..02f77b9 100644
--- a/tests/unit/memory_bist_tb.sv
+++ b/tests/unit/memory_bist_tb.sv
@@ -43,6 +43,10 @@ module memory_bist_tb;
   // Index of the macro with a stuck-at-0 read bit, in result bit order, or -1.
   int fault;
 
+  // A second stuck-at-0 bit, forced only for the last test so that its
+  // result differs from the one before.
+  int late_fault = -1;
+
   // Gated clock edges counted while the test is idle
   bit idle_window;
   int idle_edges;
@@ -87,6 +91,8 @@ module memory_bist_tb;
         if (fault == 2 * k + h) begin
           force u_dict.ram_data[5] = 1'b0;
         end
+        wait (late_fault == 2 * k + h);
+        force u_dict.ram_data[5] = 1'b0;
       end
     end
 
@@ -122,6 +128,8 @@ module memory_bist_tb;
       if (fault == 16 + i) begin
         force u_entry_ram.ram_data[40] = 1'b0;
       end
+      wait (late_fault == 16 + i);
+      force u_entry_ram.ram_data[40] = 1'b0;
     end
   end
 
@@ -153,6 +161,8 @@ module memory_bist_tb;
       if (fault == 18 + m) begin
         force u_line_ram.ram_data[63] = 1'b0;
       end
+      wait (late_fault == 18 + m);
+      force u_line_ram.ram_data[63] = 1'b0;
     end
   end
 
@@ -226,16 +236,36 @@ module memory_bist_tb;
     end
   endtask
 
+  // While a test runs, finished and failures keep the result of the last
+  // test that ended (none after reset). running falls at the edge at which
+  // finished rises and failures load.
+  int tests_run = 0;
+
   task automatic run_test(input logic [21:0] expected);
+    logic        finished_before;
+    logic [21:0] failures_before;
+    bit          reported;
+    finished_before = finished;
+    failures_before = failures;
+    reported        = 1'b0;
+    tests_run++;
     @(negedge clk);
     start = 1'b1;
     @(negedge clk);
     start = 1'b0;
     cycles = 1;
     while (running && cycles < 4000) begin
+      if ((finished !== finished_before || failures !== failures_before) && !reported) begin
+        fail($sformatf("test %0d, cycle %0d: finished %b and failures %h while running is still high, expected %b and %h until running falls",
+                       tests_run, cycles, finished, failures, finished_before, failures_before));
+        reported = 1'b1;
+      end
       @(negedge clk);
       cycles++;
     end
+    if (!running && !finished) begin
+      fail($sformatf("test %0d: running fell after %0d cycles, before finished rose", tests_run, cycles));
+    end
     if (running || !finished) begin
       fail($sformatf("test still running after %0d cycles", cycles));
     end
@@ -276,6 +306,10 @@ module memory_bist_tb;
     // A second test starts from cleared flags and finds the same.
     run_test(fault >= 0 ? 22'(1) << fault : '0);
 
+    // A third test with one more stuck bit, whose result loads only as running falls.
+    late_fault = fault == 5 ? 12 : 5;
+    run_test((fault >= 0 ? 22'(1) << fault : '0) | 22'(1) << late_fault);
+
     if (errors == 0) begin
       $display("memory_bist_tb: PASS");
     end else begin
