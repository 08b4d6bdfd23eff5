Lane ingress: an old word on a recent lane is late and leaves L alone

--- a/rtl/cuttyhunk_lane_ingress.sv
+++ b/rtl/cuttyhunk_lane_ingress.sv
@@ -234,15 +234,18 @@
   assign join_ok = !pass_against_release || !join_margin[STAMP_BITS];
 
   // A recent lane keeps its own time after leaving the joined state. A word that its own time places more than half a stamp period from where the reference places it cannot be unwrapped against R, so it is dropped as late and does not join.
+  // A word older than L on a recent lane is dropped as late and leaves L alone, whether the lane has joined or not.
   logic far;
+  logic old_word;
   logic [WIDE_BITS-1:0] word_time;
   logic [WIDE_BITS-1:0] word_mark;
   logic word_late;
 
   assign far = recent && pass_against_release && own_differs;
+  assign old_word = recent && step_back;
   assign word_time = (joined_now || far) ? {own_high, pass_stamp} : {pass_unwrapped_high, pass_stamp};
   assign word_mark = (joined_now || far) ? {own_mark, pass_mark_low} : {reference_mark, pass_mark_low};
-  assign word_late = joined_now ? step_back : (!join_ok || far);
+  assign word_late = joined_now ? step_back : (!join_ok || far || old_word);
 
   // The watermark is loaded with L, so a lane reports its join with a valid watermark.
   logic [WIDE_BITS-1:0] watermark_time;
@@ -254,11 +257,11 @@
       joined_state <= 1'b0;
       recent_timer <= 8'd0;
     end else begin
-      if (take && !(joined_now && step_back)) begin
+      if (take && !old_word) begin
         last_time <= word_time;
         watermark_time <= word_mark;
       end
-      joined_state <= active && (joined_now || (take && join_ok && !far));
+      joined_state <= active && (joined_now || (take && join_ok && !far && !old_word));
       if (!active) begin
         recent_timer <= 8'd0;
       end else if (take) begin
