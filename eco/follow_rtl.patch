--- a/rtl/jcpr_refine.sv
+++ b/rtl/jcpr_refine.sv
@@ -163,6 +163,21 @@
     end
   end
 
+  // Start the store again on a step against what it holds
+  // What it holds came from steps that the loop has since followed, or that the
+  // walk took back, so a step netted against it would leave too little to give
+  // back when the walk turns fast.
+  logic signed [STORE_W-1:0] store_next;
+
+  always_comb begin
+    store_next = store_step;
+    if (step > 0 && store < 0) begin
+      store_next = STORE_W'(64);
+    end else if (step < 0 && store > 0) begin
+      store_next = -STORE_W'(64);
+    end
+  end
+
   // Take the rate in eighths, rounded toward zero
   assign rate_biased = (rate < 0) ? rate + RATE_W'(63) : rate;
   assign drift = (RATE_W - 6)'(rate_biased >>> 6);
@@ -488,7 +503,7 @@
       store <= '0;
       pending <= '0;
     end else if (angle_valid && remove_steps) begin
-      store <= store_step;
+      store <= store_next;
       pending <= PENDING_W'(give) + PENDING_W'(drift) + PENDING_W'(pull);
     end
   end
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -397,7 +397,8 @@
            : 0
      drift = tz(rate, 6)
      pull  = fo > 33 ? -2 : (fo < -33 ? 2 : 0)
-     acc  <= clamp(acc - give + 64 du, 127)
+     against = du > 0 and acc < 0  or  du < 0 and acc > 0
+     acc  <= against ? 64 sign(du) : clamp(acc - give + 64 du, 127)
      pend <= give + drift + pull
      fo   <= fo + ((track - fo) >>> 2)
    else:
@@ -469,7 +470,14 @@
   between them and leaves the offset within half a coarse step of either,
   so a toggle moves the angle not at all. When the phase really moves by a
   coarse step, the offset leaves the dead zone and the angle follows at up
-  to one fine step a symbol.
+  to one fine step a symbol. A step against the sign of what is stored
+  starts the store again at one coarse step in that step's direction. What
+  was stored came from earlier steps that the loop has since followed by its
+  own moves, or that the walk took back, and netting the new step against it
+  would leave too little to give back when the walk turns fast. The angle
+  would then follow at the loop's 3/8 of a fine step a symbol while the rate
+  still pushed the old way, as the run record "Follow: bursts of the laser
+  walk" shows.
 * Learnt rate. ``rate`` sums the loop's own steps, and ``tz(rate, 6)``, at
   most 7 eighths, joins the accumulator with every valid symbol. A phase
   ramp, such as a frequency offset left by the equalizer, is thus followed
