diff -ru a/rtl/cuttyhunk_cluster_engine.sv b/rtl/cuttyhunk_cluster_engine.sv
--- a/rtl/cuttyhunk_cluster_engine.sv
+++ b/rtl/cuttyhunk_cluster_engine.sv
@@ -24,6 +24,7 @@
   output logic [SUM_BITS-1:0] cluster_energy,
   output logic [STAMP_BITS-1:0] cluster_time,
   output progress_t progress,
+  output logic progress_waiting,
   output logic idle
 );
 
@@ -190,7 +191,8 @@
     .release_seen (release_seen),
     .flush_seen (flush_seen),
     .release_floor (release_floor),
-    .progress (progress)
+    .progress (progress),
+    .waiting (progress_waiting)
   );
 
   // report idle once the end-of-stream mark has left the selector
diff -ru a/rtl/cuttyhunk_core.sv b/rtl/cuttyhunk_core.sv
--- a/rtl/cuttyhunk_core.sv
+++ b/rtl/cuttyhunk_core.sv
@@ -258,9 +258,11 @@
   logic [1:0][SUM_BITS-1:0] cluster_energy;
   logic [1:0][STAMP_BITS-1:0] cluster_time;
   progress_t [1:0] engine_progress;
+  logic [1:0] engine_waiting;
   logic [1:0] single_valid;
   single_t [1:0] single;
   progress_t [1:0] single_progress;
+  logic [1:0] single_waiting;
 
   for (genvar plate = 0; plate < 2; plate++) begin : g_plate
     cuttyhunk_cluster_engine #(.CANDIDATES(CANDIDATES)) u_engine (
@@ -283,6 +285,7 @@
       .cluster_energy (cluster_energy[plate]),
       .cluster_time (cluster_time[plate]),
       .progress (engine_progress[plate]),
+      .progress_waiting (engine_waiting[plate]),
       .idle (engine_idle[plate])
     );
 
@@ -294,13 +297,15 @@
       .cluster_energy (cluster_energy[plate]),
       .cluster_time (cluster_time[plate]),
       .progress_in (engine_progress[plate]),
+      .waiting_in (engine_waiting[plate]),
       .compton_edge (cfg.compton_edge),
       .energy_low (cfg.energy_low),
       .energy_high (cfg.energy_high),
       .scatter_table (scatter_table),
       .single_valid (single_valid[plate]),
       .single (single[plate]),
-      .progress_out (single_progress[plate])
+      .progress_out (single_progress[plate]),
+      .waiting_out (single_waiting[plate])
     );
   end
 
@@ -321,6 +326,7 @@
     .single_valid (single_valid),
     .single (single),
     .progress (single_progress),
+    .progress_waiting (single_waiting),
     .prompt_window (cfg.prompt_window),
     .delay (cfg.delay),
     .pair_mask (cfg.pair_mask),
diff -ru a/rtl/cuttyhunk_pairing.sv b/rtl/cuttyhunk_pairing.sv
--- a/rtl/cuttyhunk_pairing.sv
+++ b/rtl/cuttyhunk_pairing.sv
@@ -9,6 +9,7 @@
   input  logic [1:0] single_valid,
   input  single_t [1:0] single,
   input  progress_t [1:0] progress,
+  input  logic [1:0] progress_waiting,
   input  logic [9:0] prompt_window,
   input  logic [6:0] delay,
   input  logic [15:0] pair_mask,
@@ -35,13 +36,16 @@
   // on all later singles, so it must never be newer than the queue contents.
   progress_t [1:0] progress_held;
   progress_t delayed_progress;
+  logic [1:0] waiting_held;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       progress_held <= '0;
       delayed_progress <= '0;
+      waiting_held <= '0;
     end else begin
       progress_held <= progress;
+      waiting_held <= progress_waiting;
       delayed_progress.final_mark <= progress[1].final_mark;
       delayed_progress.stamp <= {progress[1].stamp[15:6] - {3'd0, delay}, progress[1].stamp[5:0]};
     end
@@ -118,6 +122,7 @@
     .grant (prompt_grant),
     .pair_stamp (pair_stamp),
     .progress (progress_held),
+    .progress_waiting (waiting_held),
     .accept (prompt_accept),
     .request (prompt_request),
     .pair_index (prompt_pair_index),
@@ -147,6 +152,7 @@
     .grant (delayed_grant),
     .pair_stamp (shifted_stamp),
     .progress ({delayed_progress, progress_held[0]}),
+    .progress_waiting (waiting_held),
     .accept (delayed_accept),
     .request (delayed_request),
     .pair_index (delayed_pair_index),
@@ -230,10 +236,10 @@
 
   // check the progress contract and the event difference
   for (genvar plate = 0; plate < 2; plate++) begin : g_check
-    assert property (@(posedge clk) disable iff (!rst_n) single_valid[plate] && !progress_held[plate].final_mark |-> not_before(single[plate].stamp, progress_held[plate].stamp))
+    assert property (@(posedge clk) disable iff (!rst_n) single_valid[plate] && !progress_held[plate].final_mark && !waiting_held[plate] |-> not_before(single[plate].stamp, progress_held[plate].stamp))
       else $error("single older than the progress of its plate");
 
-    assert property (@(posedge clk) disable iff (!rst_n) !progress[plate].final_mark && !progress_held[plate].final_mark && !(&queue_empty) |-> not_before(progress[plate].stamp, progress_held[plate].stamp))
+    assert property (@(posedge clk) disable iff (!rst_n) !progress[plate].final_mark && !progress_held[plate].final_mark && !waiting_held[plate] && !(&queue_empty) |-> not_before(progress[plate].stamp, progress_held[plate].stamp))
       else $error("progress moved backward");
   end
 
diff -ru a/rtl/cuttyhunk_pairing_search.sv b/rtl/cuttyhunk_pairing_search.sv
--- a/rtl/cuttyhunk_pairing_search.sv
+++ b/rtl/cuttyhunk_pairing_search.sv
@@ -11,6 +11,7 @@
   input  logic [1:0] grant,
   input  logic [1:0][1:0][STAMP_BITS-1:0] pair_stamp,
   input  progress_t [1:0] progress,
+  input  logic [1:0] progress_waiting,
   input  logic accept,
   output logic [1:0] request,
   output logic [1:0][4:0] pair_index,
@@ -91,11 +92,13 @@
   logic [1:0][STAMP_BITS-1:0] bound;
   logic [1:0] bound_ok;
   logic [1:0] beyond;
+  logic [1:0] settled;
 
   for (genvar plate = 0; plate < 2; plate++) begin : g_bound
+    assign settled[plate] = drained[plate] && !progress_waiting[plate];
     assign bound[plate] = next_valid[plate] ? next_stamp[plate] : progress[plate].stamp;
-    assign bound_ok[plate] = (next_valid[plate] || drained[plate]) && ((!next_valid[plate] && progress[plate].final_mark) || not_before(bound[plate], head_stamp[1-plate]));
-    assign beyond[plate] = drained[plate] && (progress[plate].final_mark || after(progress[plate].stamp, end_time));
+    assign bound_ok[plate] = (next_valid[plate] || settled[plate]) && ((!next_valid[plate] && progress[plate].final_mark) || not_before(bound[plate], head_stamp[1-plate]));
+    assign beyond[plate] = settled[plate] && (progress[plate].final_mark || after(progress[plate].stamp, end_time));
   end
 
   // choose this cycle's step
diff -ru a/rtl/cuttyhunk_progress.sv b/rtl/cuttyhunk_progress.sv
--- a/rtl/cuttyhunk_progress.sv
+++ b/rtl/cuttyhunk_progress.sv
@@ -15,7 +15,8 @@
   input  logic release_seen,
   input  logic flush_seen,
   input  logic [STAMP_BITS-1:0] release_floor,
-  output progress_t progress
+  output progress_t progress,
+  output logic waiting
 );
 
   function automatic logic earlier(input logic [STAMP_BITS-1:0] a, input logic [STAMP_BITS-1:0] b);
@@ -82,4 +83,8 @@
     end
   end
 
+  // flag the time before the first bound
+  // The held stamp belongs to no epoch then, so the pairing unit must not judge a window against it.
+  assign waiting = !started && !progress.final_mark;
+
 endmodule
diff -ru a/rtl/cuttyhunk_release.sv b/rtl/cuttyhunk_release.sv
--- a/rtl/cuttyhunk_release.sv
+++ b/rtl/cuttyhunk_release.sv
@@ -290,6 +290,12 @@
   assign reference_time = release_register;
   assign reference_valid = epoch_valid;
 
+  // check that a lane that joins without turning live leaves the joined state within two cycles
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_joined_check
+    assert property (@(posedge clk) disable iff (!rst_n) !(joined[lane] && !live[lane] && $past(joined[lane] && !live[lane]) && $past(joined[lane] && !live[lane], 2)))
+      else $error("lane joined for three cycles without being live");
+  end
+
   // check that R never moves backward
   assert property (@(posedge clk) disable iff (!rst_n) release_valid && $past(release_valid) |-> !earlier(release_time, $past(release_time)));
 
diff -ru a/rtl/cuttyhunk_selector.sv b/rtl/cuttyhunk_selector.sv
--- a/rtl/cuttyhunk_selector.sv
+++ b/rtl/cuttyhunk_selector.sv
@@ -12,13 +12,15 @@
   input  logic [SUM_BITS-1:0] cluster_energy,
   input  logic [STAMP_BITS-1:0] cluster_time,
   input  progress_t progress_in,
+  input  logic waiting_in,
   input  logic [9:0] compton_edge,
   input  logic [9:0] energy_low,
   input  logic [9:0] energy_high,
   input  logic [31:0][7:0] scatter_table,
   output logic single_valid,
   output single_t single,
-  output progress_t progress_out
+  output progress_t progress_out,
+  output logic waiting_out
 );
 
   localparam int LATENCY = 2;
@@ -54,6 +56,7 @@
   logic [ENERGY_BITS-1:0] weighed_energy;
   logic [STAMP_BITS-1:0] weighed_time;
   progress_t weighed_progress;
+  logic weighed_waiting;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -65,9 +68,11 @@
       weighed_energy <= '0;
       weighed_time <= '0;
       weighed_progress <= '0;
+      weighed_waiting <= 1'b0;
     end else begin
       weighed_valid <= kept;
       weighed_progress <= progress_in;
+      weighed_waiting <= waiting_in;
       if (kept) begin
         weighed_key <= key;
         for (int k = 0; k < CANDIDATES; k++) begin
@@ -118,9 +123,11 @@
       single_valid <= 1'b0;
       single <= '0;
       progress_out <= '0;
+      waiting_out <= 1'b0;
     end else begin
       single_valid <= weighed_valid;
       progress_out <= weighed_progress;
+      waiting_out <= weighed_waiting;
       if (weighed_valid) begin
         single.module_id <= chosen_module;
         single.row <= chosen_row;
@@ -137,6 +144,8 @@
   assert property (@(posedge clk) TAKE_TO_CLUSTER + LATENCY <= LATENCY_LIMIT);
   assert property (@(posedge clk) disable iff (!rst_n) single_valid == $past(kept, LATENCY));
   assert property (@(posedge clk) disable iff (!rst_n) progress_out == $past(progress_in, LATENCY));
+  // The flag is high in reset while its registers clear, so the check starts LATENCY cycles after reset.
+  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n, LATENCY) |-> waiting_out == $past(waiting_in, LATENCY));
   assert property (@(posedge clk) disable iff (!rst_n) $onehot(chosen));
 
 endmodule
