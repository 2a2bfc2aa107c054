Refinement: wrap the accumulator only on an edge that removes a step

The specification wraps the accumulator base into half a turn only on an edge
with a new estimate and step removal. tests/wrap_edge_tb.sv (make test-wrap)
fails on the unpatched refinement, where a symbol can then leave half a turn
from the model. Applied after the follow patches and before the pilot patches.

--- a/rtl/jcpr_refine.sv
+++ b/rtl/jcpr_refine.sv
@@ -192,17 +192,21 @@
   logic signed [PENDING_W-1:0] pending;
 
   // Remove the step in the edge that takes the new estimate, within half a turn
+  // Only an edge that removes a step wraps the accumulator, as the
+  // specification's refinement does. Any other edge keeps it as it is, also
+  // at exactly half a turn.
   always_comb begin
     base_raw = BASE_W'(track);
+    base = track;
     if (angle_valid && remove_steps) begin
       base_raw = base_raw - BASE_W'(step) * BASE_W'(64) + BASE_W'(pending);
-    end
-    if (base_raw >= HALF_TURN_TRACK) begin
-      base = TRACK_W'(base_raw - TURN_TRACK);
-    end else if (base_raw < -HALF_TURN_TRACK) begin
-      base = TRACK_W'(base_raw + TURN_TRACK);
-    end else begin
-      base = TRACK_W'(base_raw);
+      if (base_raw >= HALF_TURN_TRACK) begin
+        base = TRACK_W'(base_raw - TURN_TRACK);
+      end else if (base_raw < -HALF_TURN_TRACK) begin
+        base = TRACK_W'(base_raw + TURN_TRACK);
+      end else begin
+        base = TRACK_W'(base_raw);
+      end
     end
   end
 
