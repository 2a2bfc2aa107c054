Refinement: the accumulator wraps only on an edge that removes a step, as
"Joint carrier phase recovery: specification", section "Refinement (edges 64
to 70)", gives it. tests/wrap_edge_tb.sv (make test-wrap) fails without it.

--- a/rtl/jcpr_refine.sv
+++ b/rtl/jcpr_refine.sv
@@ -192,14 +192,16 @@
   logic signed [PENDING_W-1:0] pending;
 
   // Remove the step in the edge that takes the new estimate, within half a turn
+  // Only that edge wraps, as in the specification. Any other edge takes the
+  // accumulator as it is, also at half a turn.
   always_comb begin
     base_raw = BASE_W'(track);
     if (angle_valid && remove_steps) begin
       base_raw = base_raw - BASE_W'(step) * BASE_W'(64) + BASE_W'(pending);
     end
-    if (base_raw >= HALF_TURN_TRACK) begin
+    if (angle_valid && remove_steps && base_raw >= HALF_TURN_TRACK) begin
       base = TRACK_W'(base_raw - TURN_TRACK);
-    end else if (base_raw < -HALF_TURN_TRACK) begin
+    end else if (angle_valid && remove_steps && base_raw < -HALF_TURN_TRACK) begin
       base = TRACK_W'(base_raw + TURN_TRACK);
     end else begin
       base = TRACK_W'(base_raw);
