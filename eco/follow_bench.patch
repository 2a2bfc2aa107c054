--- a/tb/jcpr_model_part.sv
+++ b/tb/jcpr_model_part.sv
@@ -380,7 +380,14 @@
         ep1[k] <= qc[k];
       end
       if (v0 && remove) begin
-        acc[k] <= clamp(acc[k] - give[k] + COARSE_EIGHTHS * du0[k], STORE_MAX);
+        // Restart the store at one coarse step on a step against its sign
+        // What it holds was already followed by the loop or taken back by the walk.
+        if (du0[k] > 0 && acc[k] < 0)
+          acc[k] <= COARSE_EIGHTHS;
+        else if (du0[k] < 0 && acc[k] > 0)
+          acc[k] <= -COARSE_EIGHTHS;
+        else
+          acc[k] <= clamp(acc[k] - give[k] + COARSE_EIGHTHS * du0[k], STORE_MAX);
         pend_give[k] <= give[k];
         pend_own[k] <= drift[k] + pull[k];
         fo[k] <= fo[k] + ((track[k] - fo[k]) >>> 2);
