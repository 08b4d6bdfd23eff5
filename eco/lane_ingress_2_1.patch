diff -ru a/rtl/cuttyhunk_lane_ingress.sv b/rtl/cuttyhunk_lane_ingress.sv
--- a/rtl/cuttyhunk_lane_ingress.sv
+++ b/rtl/cuttyhunk_lane_ingress.sv
@@ -233,7 +233,7 @@
   assign join_margin = {pass_reference_step[STAMP_BITS-1], pass_reference_step} + (STAMP_BITS+1)'(signed'(pass_offset));
   assign join_ok = !pass_against_release || !join_margin[STAMP_BITS];
 
-  // A recent lane keeps its own time after leaving the joined state. A word that its own time places more than half a stamp period from where the reference places it cannot be unwrapped against R, so it is dropped as late and does not join.
+  // A recent lane keeps its own time after leaving the joined state. A word that its own time places more than half a stamp period from where the reference places it is dropped as late and does not join, against R while R is valid and against the first word's time before.
   // A word older than L on a recent lane is dropped as late and leaves L alone, whether the lane has joined or not.
   logic far;
   logic old_word;
@@ -241,7 +241,7 @@
   logic [WIDE_BITS-1:0] word_mark;
   logic word_late;
 
-  assign far = recent && pass_against_release && own_differs;
+  assign far = recent && own_differs;
   assign old_word = recent && step_back;
   assign word_time = (joined_now || far) ? {own_high, pass_stamp} : {pass_unwrapped_high, pass_stamp};
   assign word_mark = (joined_now || far) ? {own_mark, pass_mark_low} : {reference_mark, pass_mark_low};
diff -ru a/rtl/cuttyhunk_release.sv b/rtl/cuttyhunk_release.sv
--- a/rtl/cuttyhunk_release.sv
+++ b/rtl/cuttyhunk_release.sv
@@ -108,13 +108,23 @@
   logic epoch_valid;
 
   // find the live lanes
+  // A lane turns live a cycle after it starts to report, once the lag check has judged its watermark, so a lane that joins far behind the leading time is never live.
   logic [3:0] reporting;
   logic [3:0] stale;
+  logic [3:0] unreported;
 
   assign reporting = joined & recent;
-  assign live = reporting & ~stale;
+  assign live = reporting & ~stale & ~unreported;
   assign lag_stale = stale;
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      unreported <= '0;
+    end else begin
+      unreported <= ~reporting;
+    end
+  end
+
   // order each pair of watermarks
   logic low_pair_order;
   logic high_pair_order;
@@ -223,7 +233,8 @@
   logic waited;
   logic all_joined;
 
-  assign all_joined = &(joined | ~lane_enable);
+  // A lane that joins stale by lag is never live, and it must not start R either.
+  assign all_joined = &(live | ~lane_enable);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
