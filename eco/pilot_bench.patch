--- a/design.json
+++ b/design.json
@@ -74,7 +74,8 @@
       "+test=stress +seed=9",
       "+test=steps +seed=10",
       "+test=laser +seed=13",
-      "+test=ramp +seed=14"
+      "+test=ramp +seed=14",
+      "+test=pilots +seed=12"
     ],
     "timescale": "1ns/1ps"
   },
--- a/designs/jcpr_part.json
+++ b/designs/jcpr_part.json
@@ -63,7 +63,8 @@
       "+test=stress +seed=9",
       "+test=steps +seed=10",
       "+test=laser +seed=13",
-      "+test=ramp +seed=14"
+      "+test=ramp +seed=14",
+      "+test=pilots +seed=12"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tb/jcpr_model.sv
+++ b/tb/jcpr_model.sv
@@ -95,6 +95,7 @@
       .strobe_in   (strobe_w),
       .align_delay ({delay[4*n+3], delay[4*n+2], delay[4*n+1], delay[4*n]}),
       .threshold   (threshold),
+      .part_index  (2'(n)),
       .est_in      (est),
       .metric_out  (metric_out[n]),
       .sym_out     (sym_out[n]),
--- a/tb/jcpr_model_part.sv
+++ b/tb/jcpr_model_part.sv
@@ -10,6 +10,7 @@
   input  logic                     strobe_in,
   input  logic [19:0]              align_delay,
   input  logic [6:0]               threshold,
+  input  logic [1:0]               part_index,
   input  logic [EST_W-1:0]         est_in,
   output logic [PART_METRIC_W-1:0] metric_out,
   output logic [127:0]             sym_out,
@@ -34,6 +35,8 @@
   localparam int RATE_MAX = 511;
   localparam int DEAD_ZONE = 33;
   localparam int PULL = 2;
+  localparam int PILOT_SPACING = 32;
+  localparam logic [6:0] PILOT_SEED = 7'h7f;
 
   // Slice, classify and turn points
 
@@ -334,6 +337,44 @@
     end
   end
 
+  // Track the pilot positions at R4
+  // Position, generator and framing belong to the symbol that enters R4, and step
+  // on every valid symbol there.
+  int         pilot_position;
+  logic [6:0] pilot_state;
+  logic       framed;
+  int         symbol_position;
+  logic [6:0] symbol_state;
+  logic       symbol_framed;
+
+  always_comb begin
+    symbol_position = s3r ? 0 : pilot_position;
+    symbol_state = s3r ? PILOT_SEED : pilot_state;
+    symbol_framed = s3r || framed;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      pilot_position <= 0;
+      pilot_state <= '0;
+      framed <= 1'b0;
+    end else if (v3r) begin
+      pilot_position <= (symbol_position + 1) % PILOT_SPACING;
+      pilot_state <= {symbol_state[5:0], symbol_state[6] ^ symbol_state[5]};
+      framed <= symbol_framed;
+    end
+  end
+
+  // Give the slip reference of a pilot, I from bit 0 and Q from bit 1 of the state
+  function automatic logic [3:0] pilot_reference(input logic [6:0] state);
+    return {2{!state[0], !state[1]}};
+  endfunction
+
+  // Mark the pilot of a local subcarrier
+  function automatic bit is_pilot(input int k);
+    return symbol_framed && symbol_position == 2 * (SUBCARRIERS * int'(part_index) + k);
+  endfunction
+
   // Refine each subcarrier
 
   always_ff @(posedge clk) begin
@@ -452,6 +493,7 @@
           slip_ref[k][2*p+1] <= (ri3[k][p] >= 0);
           slip_ref[k][2*p] <= (rq3[k][p] >= 0);
         end
+        if (is_pilot(k)) slip_ref[k] <= pilot_reference(symbol_state);
         ri4[k] <= ri3[k];
         rq4[k] <= rq3[k];
         ep4[k] <= ep3[k];
--- a/tb/jcpr_tb.f
+++ b/tb/jcpr_tb.f
@@ -9,6 +9,7 @@
 rtl/jcpr_metric_align.sv
 rtl/jcpr_min_search.sv
 rtl/jcpr_part.sv
+rtl/jcpr_pilot.sv
 rtl/jcpr_ram_128x64.sv
 rtl/jcpr_ram_32x46.sv
 rtl/jcpr_ram_64x64.sv
--- a/tb/jcpr_tb.sv
+++ b/tb/jcpr_tb.sv
@@ -15,6 +15,9 @@
   localparam real COARSE_STEP = PI / 2.0 / real'(ANGLES);
   localparam real FINE_STEP = COARSE_STEP / 8.0;
   localparam int LEVEL [4] = '{-96, -32, 32, 96};
+  localparam int PILOT_SPACING = 32;
+  localparam int PILOT_LEVEL = 96;
+  localparam logic [6:0] PILOT_SEED = 7'h7f;
   localparam real WALK_STEP = 0.02;
   // Noise of 3 against a half decision distance of 32 makes no errors of its own, so
   // every error of the walk is tracking lag. Six seeds gave 0 to 2.1e-4, and an angle
@@ -251,6 +254,7 @@
     bit           counted;
     int           group;
     logic [15:0]  masked;
+    logic [15:0]  turned;
   } sent_t;
 
   // Keep the decisions of one stretch by symbol, with the wrong ones for each quadrant
@@ -276,6 +280,11 @@
   int     unrotated_left = 0;
   bit     slip_pairs_checked = 1'b0;
   bit     slip_last [SUBCARRIERS];
+  int     pilot_slip_count [SUBCARRIERS];
+  int     quarter_turns [SUBCARRIERS];
+  bit     turn_pending [SUBCARRIERS];
+  bit     turned_out [SUBCARRIERS];
+  int     turned_back [SUBCARRIERS];
   bit     drop_lost = 1'b0;
   longint symbols_lost = 0;
 
@@ -293,10 +302,18 @@
     return (x < -64) ? 0 : (x < 0) ? 1 : (x < 64) ? 2 : 3;
   endfunction
 
+  // Step the pilot generator, x^7 + x^6 + 1
+  function automatic logic [6:0] pilot_step(input logic [6:0] state);
+    return {state[5:0], state[6] ^ state[5]};
+  endfunction
+
   // Generate the symbols
 
-  real common_phase [64];
-  int  frame_count = 0;
+  real        common_phase [64];
+  int         frame_count = 0;
+  int         pilot_position = 0;
+  logic [6:0] pilot_state = '0;
+  bit         pilot_framed = 1'b0;
 
   // Draws of the laser run restart the generator from a seed of their own, and can
   // take the common phase from a recorded walk instead of drawing it
@@ -325,6 +342,11 @@
       excursion_quiet[k] = 0;
       slip_count[k] = 0;
       slips_expected[k] = 0;
+      pilot_slip_count[k] = 0;
+      quarter_turns[k] = 0;
+      turn_pending[k] = 1'b0;
+      turned_out[k] = 1'b0;
+      turned_back[k] = 0;
     end
     for (int g = 0; g < GROUPS; g++) clear_group(g);
     void'($value$plusargs("seed=%d", seed));
@@ -357,7 +379,14 @@
       end else begin
         sent_t entry;
         int    index;
+        bit    strobe;
         index = int'(symbols_in % 64);
+        strobe = (frame_count == 0);
+        if (strobe) begin
+          pilot_position = 0;
+          pilot_state = PILOT_SEED;
+          pilot_framed = 1'b1;
+        end
         phase_centre += phase_drift;
         if (replaying) begin
           if (replay_position < replayed_walk.size()) common_phase[index] = replayed_walk[replay_position];
@@ -368,8 +397,13 @@
                               - phase_pull * (common_phase[(index + 63) % 64] - phase_centre);
         end
         entry.masked = '0;
+        entry.turned = '0;
         for (int k = 0; k < SUBCARRIERS; k++) begin
           real phase, c, s;
+          bit  pilot;
+          pilot = pilot_framed && pilot_position == 2 * k;
+          entry.turned[k] = turn_pending[k];
+          turn_pending[k] = 1'b0;
           if (excursion[k] < excursion_target[k])
             excursion[k] = (excursion_target[k] - excursion[k] < excursion_rate) ? excursion_target[k]
                                                                                   : excursion[k] + excursion_rate;
@@ -379,7 +413,7 @@
           if (excursion[k] != 0.0) excursion_quiet[k] = 200;
           else if (excursion_quiet[k] > 0) excursion_quiet[k]--;
           entry.masked[k] = (excursion_quiet[k] > 0);
-          phase = common_phase[(index + 64 - walkoff[k]) % 64] + excursion[k];
+          phase = common_phase[(index + 64 - walkoff[k]) % 64] + excursion[k] + real'(quarter_turns[k]) * PI / 2.0;
           c = $cos(phase);
           s = $sin(phase);
           for (int p = 0; p < 2; p++) begin
@@ -387,8 +421,13 @@
             real gain;
             symbol = 2 * k + p;
             gain = (p == 0) ? x_gain : 1.0;
+            // Draw data on pilots too, so that a seed sends the base revision's traffic around them
             i_level = LEVEL[symbol_random.range(3)];
             q_level = LEVEL[symbol_random.range(3)];
+            if (pilot) begin
+              i_level = pilot_state[0] ? -PILOT_LEVEL : PILOT_LEVEL;
+              q_level = pilot_state[1] ? -PILOT_LEVEL : PILOT_LEVEL;
+            end
             entry.ideal[16*symbol +: 16] = {8'(i_level), 8'(q_level)};
             if (zero_input) begin
               eq_sym[16*symbol +: 16] = '0;
@@ -409,8 +448,10 @@
           end
         end
         eq_valid = 1'b1;
-        eq_strobe = (frame_count == 0);
+        eq_strobe = strobe;
         frame_count = (frame_count + 1) % FRAME;
+        pilot_position = (pilot_position + 1) % PILOT_SPACING;
+        pilot_state = pilot_step(pilot_state);
         entry.received = eq_sym;
         entry.edge_number = cycle + 1;
         entry.ordinal = symbols_in;
@@ -426,13 +467,56 @@
     end
   end
 
+  // Follow the pilot positions at the outputs
+  // The partitions lose their framing in a core reset, and every symbol that leaves
+  // after one arrived after it.
+  int          out_position = 0;
+  bit          out_framed = 1'b0;
+  logic [15:0] out_pilot;
+
+  task automatic follow_pilots();
+    int position;
+    position = (dm_strobe === 1'b1) ? 0 : out_position;
+    out_pilot = '0;
+    for (int k = 0; k < SUBCARRIERS; k++)
+      out_pilot[k] = dm_valid === 1'b1 && (out_framed || dm_strobe === 1'b1) && position == 2 * k;
+    if (model.g_part[0].u_part.reset) begin
+      out_position = 0;
+      out_framed = 1'b0;
+    end else if (dm_valid === 1'b1) begin
+      out_position = (position + 1) % PILOT_SPACING;
+      out_framed = out_framed || dm_strobe === 1'b1;
+    end
+  endtask
+
+  // Give a subcarrier's reference quarter
+  function automatic int reference_quarter(input int k);
+    case (k / 4)
+      0: return model.g_part[0].u_part.rq[k % 4];
+      1: return model.g_part[1].u_part.rq[k % 4];
+      2: return model.g_part[2].u_part.rq[k % 4];
+      default: return model.g_part[3].u_part.rq[k % 4];
+    endcase
+  endfunction
+
   // Score the decisions
+  // A turn by a pilot steps the reference quarter and is counted apart from the
+  // other slips, since it depends on the quadrant that the subcarrier was locked in.
+  // The quarter steps one edge before the flag leaves.
+  int quarter_seen [SUBCARRIERS];
+  int quarter_before [SUBCARRIERS];
 
   always @(negedge clk) begin
+    follow_pilots();
     if (check_core && dm_valid === 1'b1) begin
       valid_out_cycles++;
       for (int k = 0; k < SUBCARRIERS; k++) begin
-        if (dm_slip[k]) slip_count[k]++;
+        if (dm_slip[k] && quarter_seen[k] != quarter_before[k]) begin
+          pilot_slip_count[k]++;
+          if (!out_pilot[k]) fail($sformatf("subcarrier %0d turned by a pilot off its pilot position", k));
+        end else if (dm_slip[k]) begin
+          slip_count[k]++;
+        end
         if (slip_pairs_checked && dm_slip[k] && slip_last[k])
           fail($sformatf("subcarrier %0d flagged slips on two successive symbols", k));
         slip_last[k] = dm_slip[k];
@@ -457,13 +541,22 @@
             if (dm_sym !== entry.received || dm_slip !== '0)
               fail($sformatf("symbol %0d after the reset left turned or flagged", UNROTATED - unrotated_left));
           end
+          // A subcarrier turned at the transmitter must turn back at its first pilot
+          for (int k = 0; k < SUBCARRIERS; k++) begin
+            if (entry.turned[k]) turned_out[k] = 1'b1;
+            if (turned_out[k] && out_pilot[k]) begin
+              turned_out[k] = 1'b0;
+              turned_back[k]++;
+              if (dm_slip[k] !== 1'b1) fail($sformatf("subcarrier %0d not flagged at its first pilot after a turn", k));
+            end
+          end
           if (entry.counted) begin
             decision_t decision;
             decision.ordinal = entry.ordinal;
             decision.wrong = '{0, 0, 0, 0};
             for (int s = 0; s < 32; s++) begin
               int ideal_i, ideal_q, got_i, got_q;
-              if (entry.masked[s/2]) continue;
+              if (entry.masked[s/2] || turned_out[s/2]) continue;
               ideal_i = int'($signed(entry.ideal[16*s+8 +: 8]));
               ideal_q = int'($signed(entry.ideal[16*s +: 8]));
               got_i = LEVEL[level_of(dm_sym[16*s+8 +: 8])];
@@ -485,6 +578,10 @@
         end
       end
     end
+    for (int k = 0; k < SUBCARRIERS; k++) begin
+      quarter_before[k] = quarter_seen[k];
+      quarter_seen[k] = reference_quarter(k);
+    end
   end
 
   // Drive APB transfers
@@ -1904,6 +2001,91 @@
     $display("phase: %0d steps of %0d coarse steps that the wrap decides", wrap_cases, turn);
   endtask
 
+  // Turn a subcarrier at the transmitter by whole quarters from its next symbol on
+  task automatic turn_subcarrier(input int k, input int quarters);
+    @(posedge clk);
+    quarter_turns[k] += quarters;
+    turn_pending[k] = 1'b1;
+  endtask
+
+  // Send the next strobe well inside a frame, away from the pilot period's start
+  task automatic restart_frame();
+    int target;
+    target = test_random.range(PILOT_SPACING - 5, 5);
+    do @(posedge clk); while (frame_count % PILOT_SPACING != target);
+    frame_count = 0;
+    $display("phase: strobe sent %0d symbols into a pilot period", target);
+  endtask
+
+  task automatic check_absolute_decisions();
+    real rate;
+    if (symbols_counted < 1000) begin
+      fail($sformatf("only %0d symbols counted for the error rate", symbols_counted));
+      return;
+    end
+    rate = real'(symbols_counted - quadrant_tally[0]) / real'(symbols_counted);
+    $display("phase: symbol error rate %0.5f over %0d symbols, against the transmitted quadrants", rate, symbols_counted);
+    if (rate > 0.0) fail($sformatf("symbol error rate %0.5f against the transmitted quadrants", rate));
+    if (sent.size() != 0) fail($sformatf("%0d symbols never left", sent.size()));
+  endtask
+
+  // A subcarrier turned by whole quarters at the transmitter keeps its tracked offset,
+  // so no threshold sees it, and only its next pilot can turn it back. After the reset
+  // every subcarrier is locked in the quadrant of the common estimate, which the first
+  // pilots correct together.
+  task automatic test_pilots();
+    int          quarter, half, late, turns_at_lock;
+    int          pilot_slips_before [SUBCARRIERS];
+    logic [15:0] turned;
+    offset_phase_centre();
+    gap_probability = 0.1;
+    traffic = 1'b1;
+    run_cycles(300);
+    turns_at_lock = pilot_slip_count[0];
+    $display("phase: %0d turns by the first pilots after the reset", turns_at_lock);
+    for (int k = 0; k < SUBCARRIERS; k++) begin
+      if (pilot_slip_count[k] != turns_at_lock)
+        fail($sformatf("subcarrier %0d turned %0d times after the reset, subcarrier 0 %0d times", k,
+                       pilot_slip_count[k], turns_at_lock));
+      pilot_slips_before[k] = pilot_slip_count[k];
+    end
+
+    quarter = test_random.range(3);
+    half = 4 + test_random.range(11);
+    $display("phase: subcarrier %0d turned a quarter and subcarrier %0d half a turn at the transmitter", quarter, half);
+    counting = 1'b1;
+    turn_subcarrier(quarter, 1);
+    turn_subcarrier(half, 2);
+    run_cycles(LATENCY + 2 * PILOT_SPACING);
+
+    restart_frame();
+    do late = test_random.range(SUBCARRIERS - 1); while (late == quarter || late == half);
+    $display("phase: subcarrier %0d turned a quarter the other way at the transmitter after the strobe", late);
+    turn_subcarrier(late, -1);
+    run_cycles(LATENCY + 3 * PILOT_SPACING);
+    gap_probability = 0.0;
+    run_cycles(200);
+    counting = 1'b0;
+    drain();
+
+    turned = '0;
+    turned[quarter] = 1'b1;
+    turned[half] = 1'b1;
+    turned[late] = 1'b1;
+    for (int k = 0; k < SUBCARRIERS; k++) begin
+      int wanted;
+      wanted = turned[k] ? 1 : 0;
+      if (turned_back[k] != wanted)
+        fail($sformatf("subcarrier %0d reached %0d pilots after a turn, expected %0d", k, turned_back[k], wanted));
+      if (pilot_slip_count[k] - pilot_slips_before[k] != wanted)
+        fail($sformatf("subcarrier %0d turned %0d times by pilots, expected %0d", k,
+                       pilot_slip_count[k] - pilot_slips_before[k], wanted));
+      if (turned_out[k]) fail($sformatf("subcarrier %0d still turned at the end", k));
+    end
+    check_absolute_decisions();
+    check_slips('0, 0);
+  endtask
+
   // Select and run the tests
 
   task automatic run_test(input string name);
@@ -1923,6 +2105,7 @@
       "laser": test_laser();
       "ramp": test_ramp();
       "traffic_resets": test_traffic_resets();
+      "pilots": test_pilots();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
