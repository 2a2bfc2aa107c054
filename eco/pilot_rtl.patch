--- a/design.json
+++ b/design.json
@@ -9,6 +9,7 @@
     "rtl/jcpr_valid_delay.sv",
     "rtl/jcpr_estimate_delay.sv",
     "rtl/jcpr_refine.sv",
+    "rtl/jcpr_pilot.sv",
     "rtl/jcpr_clock_gate.sv",
     "rtl/jcpr_ram_32x46.sv",
     "rtl/jcpr_ram_128x64.sv",
--- a/designs/jcpr_part.json
+++ b/designs/jcpr_part.json
@@ -9,6 +9,7 @@
     "rtl/jcpr_valid_delay.sv",
     "rtl/jcpr_estimate_delay.sv",
     "rtl/jcpr_refine.sv",
+    "rtl/jcpr_pilot.sv",
     "rtl/jcpr_clock_gate.sv",
     "rtl/jcpr_ram_32x46.sv",
     "rtl/jcpr_ram_128x64.sv"
--- a/rtl/jcpr_part.sv
+++ b/rtl/jcpr_part.sv
@@ -12,9 +12,7 @@
   input  logic [EST_W-1:0]         est_in,
   input  logic [19:0]              align_delay,
   input  logic [6:0]               threshold,
-  // verilator lint_off UNUSEDSIGNAL
   input  logic [1:0]               part_index,
-  // verilator lint_on UNUSEDSIGNAL
   input  logic                     scan_en,
   // verilator lint_off UNUSEDSIGNAL
   input  logic [3:0]               scan_in,
@@ -230,6 +228,20 @@
     );
   end
 
+  // Pilot positions in the slip check's timeline
+  logic [SUBCARRIERS-1:0] pilot;
+  logic [1:0] pilot_point;
+
+  jcpr_pilot u_pilot (
+    .clk        (clk),
+    .rst_n      (reset_n),
+    .valid      (refine_valid[3]),
+    .strobe     (refine_strobe[3]),
+    .part_index (part_index),
+    .pilot      (pilot),
+    .point      (pilot_point)
+  );
+
   // Refinement and output register
   for (genvar k = 0; k < SUBCARRIERS; k++) begin : g_refine
     jcpr_refine u_refine (
@@ -242,6 +254,8 @@
       .symbol      (sym_delayed[32*k +: 32]),
       .estimate    (est_tap[k]),
       .threshold   (threshold_p),
+      .pilot       (pilot[k]),
+      .pilot_point (pilot_point),
       .sym_out     (sym_out[32*k +: 32]),
       .slip_out    (slip_out[k])
     );
--- /dev/null
+++ b/rtl/jcpr_pilot.sv
@@ -0,0 +1,57 @@
+// Pilot positions and points
+
+module jcpr_pilot
+  import jcpr_pkg::*;
+(
+  input  logic                            clk,
+  input  logic                            rst_n,
+  input  logic                            valid,
+  input  logic                            strobe,
+  input  logic [1:0]                      part_index,
+  output logic [SUBCARRIERS_PER_PART-1:0] pilot,
+  output logic [1:0]                      point
+);
+
+  localparam logic [6:0] SEED = 7'h7f;
+
+  logic [4:0] position;
+  logic [6:0] generator;
+  logic framed;
+  logic [1:0] part;
+
+  // Register the partition number, a pin tied by the top
+  always @(posedge clk) begin
+    part <= part_index;
+  end
+
+  // Position and generator state of the entering symbol
+  logic [4:0] symbol_position;
+  logic [6:0] symbol_state;
+  logic symbol_framed;
+
+  assign symbol_position = strobe ? 5'd0 : position;
+  assign symbol_state = strobe ? SEED : generator;
+  assign symbol_framed = strobe | framed;
+
+  // Mark the pilot of each local subcarrier
+  for (genvar k = 0; k < SUBCARRIERS_PER_PART; k++) begin : g_pilot
+    assign pilot[k] = valid & symbol_framed & (symbol_position == {part, 2'(k), 1'b0});
+  end
+
+  // Take the level index upper bits of the pilot point
+  assign point = {~symbol_state[0], ~symbol_state[1]};
+
+  // Step the position and the generator
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      position <= 5'd0;
+      generator <= 7'd0;
+      framed <= 1'b0;
+    end else if (valid) begin
+      position <= symbol_position + 5'd1;
+      generator <= {symbol_state[5:0], symbol_state[6] ^ symbol_state[5]};
+      framed <= symbol_framed;
+    end
+  end
+
+endmodule
--- a/rtl/jcpr_refine.sv
+++ b/rtl/jcpr_refine.sv
@@ -12,6 +12,8 @@
   input  logic [31:0]      symbol,
   input  logic [EST_W-1:0] estimate,
   input  logic [6:0]       threshold,
+  input  logic             pilot,
+  input  logic [1:0]       pilot_point,
   output logic [31:0]      sym_out,
   output logic             slip_out
 );
@@ -372,7 +374,7 @@
     tx <= tx_next;
     ty <= ty_next;
     point4 <= point3;
-    slip_ref <= {point3[1][7], ~point3[1][15], ~point3[0][15], ~point3[0][7]};
+    slip_ref <= pilot ? {pilot_point, pilot_point} : {point3[1][7], ~point3[1][15], ~point3[0][15], ~point3[0][7]};
     ep4 <= ep3;
   end
 
