diff --git a/rtl/cdu.sv b/rtl/cdu.sv
index 0a60345..4a85490 100644
--- a/rtl/cdu.sv
+++ b/rtl/cdu.sv
@@ -239,6 +239,7 @@ module cdu #(
     .clk                    (clk),
     .reset                  (reset),
     .test_enable            (scan_en),
+    .flush                  (flush),
     .fill_arvalid           (fill_arvalid),
     .fill_arready           (fill_arready),
     .fill_araddr            (fill_araddr),
diff --git a/rtl/config_unit.sv b/rtl/config_unit.sv
index b0af3a6..bb490bb 100644
--- a/rtl/config_unit.sv
+++ b/rtl/config_unit.sv
@@ -118,11 +118,14 @@ module config_unit (
 
   // A word that ends a packet waits until the status register is free.
   // DISABLE clears the enable at once but is answered only once the fetch
-  // port is closed, so that its idle bit cannot miss a request that is still
-  // taken at the port. No word is taken while that answer waits.
+  // port is closed with the enable already clear. At the request limit the
+  // ready that loads at the clearing edge can still rise for a freed slot,
+  // so the answer always waits at least one edge, and its idle bit cannot
+  // miss a request that is still taken at the port. No word is taken while
+  // that answer waits.
   logic disable_answer;
 
-  assign closing        = is_command && command == DISABLE && fetch_open;
+  assign closing        = is_command && command == DISABLE;
   assign consume        = word_valid && !disable_wait && (!answers || closing || !cfg_out_valid);
   assign disable_answer = disable_wait && !fetch_open && !cfg_out_valid;
   assign status_load    = consume && answers && !closing || disable_answer;
diff --git a/rtl/fill_master.sv b/rtl/fill_master.sv
index 16a8d6d..928c081 100644
--- a/rtl/fill_master.sv
+++ b/rtl/fill_master.sv
@@ -3,6 +3,7 @@ module fill_master (
   input  logic         clk,
   input  logic         reset,
   input  logic         test_enable,
+  input  logic         flush,                      // ENABLE and FLUSH, carried out only while idle
 
   // FILL PORT
   output logic         fill_arvalid,
@@ -102,8 +103,10 @@ module fill_master (
     end
   end
 
+  // The flush of ENABLE and FLUSH forgets the last line, because the flash
+  // may have been rewritten while the unit was disabled.
   always_ff @(posedge clk) begin
-    if (reset_q) begin
+    if (reset_q || flush) begin
       last_valid <= 1'b0;
     end else if (request_take && !request_entry_read) begin
       last_valid <= 1'b1;
diff --git a/rtl/memory_bist.sv b/rtl/memory_bist.sv
index 0e753fd..b569391 100644
--- a/rtl/memory_bist.sv
+++ b/rtl/memory_bist.sv
@@ -57,18 +57,18 @@ module memory_bist #(
   end
 
   // TEST CLOCK
-  // Every register here holds while the test is idle. The gate stays open
-  // for the edge after the return to idle, while running is still high,
-  // because that edge clears the running and macro BIST enable flags. It is
-  // also open while the clears are high, which ends the clear held in reset.
+  // Every register here holds while the test is idle. The gate is also open
+  // while the clears are high, which ends the clear held in reset.
   logic [1:0] state;
   logic       test_active;
+  logic       drain_end;
+  logic       test_continues;
 
   logic test_clock;
   logic test_gate_enable;
 
   assign test_active      = state != IDLE;
-  assign test_gate_enable = test_active | start | running | dict_bist_clear | reset_q;
+  assign test_gate_enable = test_active | start | dict_bist_clear | reset_q;
 
   clock_gate u_test_gate (
     .clk         (clk),
@@ -95,6 +95,8 @@ module memory_bist #(
   assign last_address    = descending ? address == 8'd0 : address == 8'd255;
   assign operation_write = element == 3'd0 || (!single && second);
   assign read_value      = element == 3'd2 || element == 3'd4;
+  assign drain_end       = state == DRAIN && drain_count == 3'(DRAIN_CYCLES - 1);
+  assign test_continues  = test_active && !drain_end;
 
   always_ff @(posedge test_clock) begin
     if (reset_q) begin
@@ -115,7 +117,7 @@ module memory_bist #(
           end
         end
         default: begin
-          if (drain_count == 3'(DRAIN_CYCLES - 1)) begin
+          if (drain_end) begin
             state <= IDLE;
           end
         end
@@ -181,15 +183,15 @@ module memory_bist #(
       line_bist_read    <= 1'b0;
       line_bist_clear   <= 1'b1;
     end else begin
-      dict_bist_enable  <= test_active;
+      dict_bist_enable  <= test_continues;
       dict_bist_write   <= march && operation_write;
       dict_bist_read    <= march && !operation_write;
       dict_bist_clear   <= state == CLEAR;
-      entry_bist_enable <= test_active;
+      entry_bist_enable <= test_continues;
       entry_bist_write  <= march && operation_write;
       entry_bist_read   <= march && !operation_write;
       entry_bist_clear  <= state == CLEAR;
-      line_bist_enable  <= test_active;
+      line_bist_enable  <= test_continues;
       line_bist_write   <= march && operation_write && address[7:6] == 2'd0;
       line_bist_read    <= march && !operation_write && address[7:6] == 2'd0;
       line_bist_clear   <= state == CLEAR;
@@ -206,6 +208,8 @@ module memory_bist #(
   end
 
   // RESULTS
+  // Running, the macro BIST enables, finished and the failures change at one
+  // edge, so that no status word shows a test both running and finished.
   logic [15:0] dict_failures;
 
   always_comb begin
@@ -222,8 +226,8 @@ module memory_bist #(
       finished <= 1'b0;
       failures <= '0;
     end else begin
-      running <= state != IDLE || start;
-      if (state == DRAIN && drain_count == 3'(DRAIN_CYCLES - 1)) begin
+      running <= test_continues || start;
+      if (drain_end) begin
         finished <= 1'b1;
         failures <= {line_bist_fail, entry_bist_fail, dict_failures};
       end
