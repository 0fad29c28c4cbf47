diff -ruN a/rtl/cdu.sv b/rtl/cdu.sv
--- a/rtl/cdu.sv
+++ b/rtl/cdu.sv
@@ -116,6 +116,7 @@
   logic         fetch_quiet;
   logic         translation_quiet;
   logic         fill_quiet;
+  logic         fill_error_beat;
   logic         aligner_empty;
   logic         locator_empty;
   logic         assembler_empty;
@@ -266,7 +267,8 @@
     .entry_beat_valid       (entry_beat_valid),
     .entry_beat_data        (entry_beat_data),
     .entry_beat_error       (entry_beat_error),
-    .quiet                  (fill_quiet)
+    .quiet                  (fill_quiet),
+    .error_beat             (fill_error_beat)
   );
 
   // ---------------------------------------------------------------------------
@@ -419,7 +421,8 @@
     .bist_start         (bist_start),
     .bist_running       (bist_running),
     .bist_finished      (bist_finished),
-    .bist_failures      (bist_failures)
+    .bist_failures      (bist_failures),
+    .fill_error_beat    (fill_error_beat)
   );
 
   memory_bist #(
diff -ruN a/rtl/config_unit.sv b/rtl/config_unit.sv
--- a/rtl/config_unit.sv
+++ b/rtl/config_unit.sv
@@ -28,7 +28,10 @@
   output logic        bist_start,
   input  logic        bist_running,
   input  logic        bist_finished,
-  input  logic [21:0] bist_failures
+  input  logic [21:0] bist_failures,
+
+  // FILL ERRORS
+  input  logic        fill_error_beat
 );
 
   localparam logic [3:0] ENABLE      = 4'h1;
@@ -257,6 +260,22 @@
     dict_write_data    <= word[15:0];
   end
 
+  // FILL ERROR FLAG
+  // Only a FLUSH packet that is carried out clears the flag, not the flush at
+  // ENABLE. An errored beat in the same cycle wins, so that no error is lost.
+  // The status word takes the next value with the reset in it, which is what
+  // the register loads.
+  logic fill_error_seen;
+  logic fill_error_clear;
+  logic fill_error_next;
+
+  assign fill_error_clear = consume && is_command && command == FLUSH && command_allowed;
+  assign fill_error_next  = !reset_q && (fill_error_beat || fill_error_seen && !fill_error_clear);
+
+  always_ff @(posedge clk) begin
+    fill_error_seen <= fill_error_next;
+  end
+
   // STATUS WORD
   // The state bits show the state after the packet, so they come from the
   // next-state values. A memory test counts as running from its start pulse.
@@ -271,7 +292,7 @@
     if (answered_command == BIST_RESULT) begin
       detail = bist_failures;
     end else begin
-      detail = {bist_finished && bist_failures == '0, loaded_high_next, loaded_low_next, 19'd0};
+      detail = {bist_finished && bist_failures == '0, loaded_high_next, loaded_low_next, fill_error_next, 18'd0};
     end
   end
 
diff -ruN a/rtl/fill_master.sv b/rtl/fill_master.sv
--- a/rtl/fill_master.sv
+++ b/rtl/fill_master.sv
@@ -45,7 +45,8 @@
   output logic [127:0] entry_beat_data,
   output logic         entry_beat_error,
 
-  output logic         quiet
+  output logic         quiet,
+  output logic         error_beat                  // the port register holds an errored beat
 );
 
   localparam int DESC_DEPTH  = 32;
@@ -404,6 +405,10 @@
 
   assign quiet = outstanding == '0 && !build_valid && !run_valid && desc_count == '0 && !out_valid;
 
+  // Every beat is loaded into the port register, line data, entry data and
+  // beats past a line's end alike, so the error flag is taken from there.
+  assign error_beat = port_valid && port_error;
+
   // CHECKS
   assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
     out_valid |-> outstanding != '0);
