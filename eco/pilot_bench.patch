--- a/design.json
+++ b/design.json
@@ -72,11 +72,11 @@
       "+test=registers +then=delay +seed=5",
       "+test=core_reset +then=settle +seed=6",
       "+test=apb_reset +then=traffic_resets +seed=7",
-      "+test=stress +seed=9",
-      "+test=steps +seed=10",
-      "+test=half_ramp +seed=12",
+      "+test=half_ramp +then=stress +seed=12",
+      "+test=steps +then=pilots +seed=10",
       "+test=laser +seed=13",
-      "+test=ramp +seed=14"
+      "+test=ramp +seed=14",
+      "+test=wrap_spin +then=pilot_turns +seed=2"
     ],
     "timescale": "1ns/1ps"
   },
--- a/designs/jcpr_part.json
+++ b/designs/jcpr_part.json
@@ -62,9 +62,10 @@
       "+test=core_reset +then=settle +seed=6",
       "+test=apb_reset +then=traffic_resets +seed=7",
       "+test=stress +seed=9",
-      "+test=steps +seed=10",
+      "+test=steps +then=pilots +seed=10",
       "+test=laser +seed=13",
-      "+test=ramp +seed=14"
+      "+test=ramp +seed=14",
+      "+test=wrap_spin +then=pilot_turns +seed=2"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tb/jcpr_model.sv
+++ b/tb/jcpr_model.sv
@@ -94,6 +94,7 @@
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
 
@@ -335,6 +338,44 @@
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
@@ -461,6 +502,7 @@
           slip_ref[k][2*p+1] <= (p == 0) ? (ri3[k][p] >= 0) : (rq3[k][p] < 0);
           slip_ref[k][2*p] <= (p == 0) ? (rq3[k][p] >= 0) : (ri3[k][p] >= 0);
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
 
@@ -293,10 +302,19 @@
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
+  int         frame_length = FRAME;
+  int         pilot_position = 0;
+  logic [6:0] pilot_state = '0;
+  bit         pilot_framed = 1'b0;
 
   // Draws of the laser run restart the generator from a seed of their own, and can
   // take the common phase from a recorded walk instead of drawing it
@@ -325,6 +343,11 @@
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
@@ -357,7 +380,14 @@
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
@@ -368,8 +398,13 @@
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
@@ -379,7 +414,7 @@
           if (excursion[k] != 0.0) excursion_quiet[k] = 200;
           else if (excursion_quiet[k] > 0) excursion_quiet[k]--;
           entry.masked[k] = (excursion_quiet[k] > 0);
-          phase = common_phase[(index + 64 - walkoff[k]) % 64] + excursion[k];
+          phase = common_phase[(index + 64 - walkoff[k]) % 64] + excursion[k] + real'(quarter_turns[k]) * PI / 2.0;
           c = $cos(phase);
           s = $sin(phase);
           for (int p = 0; p < 2; p++) begin
@@ -387,8 +422,13 @@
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
@@ -409,8 +449,10 @@
           end
         end
         eq_valid = 1'b1;
-        eq_strobe = (frame_count == 0);
-        frame_count = (frame_count + 1) % FRAME;
+        eq_strobe = strobe;
+        frame_count = (frame_count + 1) % frame_length;
+        pilot_position = (pilot_position + 1) % PILOT_SPACING;
+        pilot_state = pilot_step(pilot_state);
         entry.received = eq_sym;
         entry.edge_number = cycle + 1;
         entry.ordinal = symbols_in;
@@ -426,13 +468,56 @@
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
@@ -457,13 +542,23 @@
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
+          check_pilot_quadrants(entry);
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
@@ -485,6 +580,10 @@
         end
       end
     end
+    for (int k = 0; k < SUBCARRIERS; k++) begin
+      quarter_before[k] = quarter_seen[k];
+      quarter_seen[k] = reference_quarter(k);
+    end
   end
 
   // Drive APB transfers
@@ -2001,6 +2100,430 @@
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
+  // Pilots after turns
+  // A pilot up to five symbols after a turn was derotated before that turn. Every
+  // pilot must still leave in its own quadrant, which also catches a turn at a
+  // pilot where none was due. Each trial starts from a core and APB reset.
+
+  localparam int TURN_TRIALS = 14;
+  localparam int NEAR_PILOT = 5;
+  localparam int TURN_THRESHOLD = 20;
+  localparam real TURN_PHASE = 2.0 * DEGREE;
+  // Held 60 degrees off, some subcarriers crossed the threshold of 28 in the common
+  // phase's walk before THRESHOLD was lowered. At 52 degrees they track 22 to 27 fine steps.
+  localparam real TURN_EXCURSION = 52.0 * DEGREE;
+
+  bit quadrant_check = 1'b0;
+  int since_flag [SUBCARRIERS];
+  int pilots_checked = 0;
+  int near_pilots = 0;
+  int pilot_misses = 0;
+
+  function automatic int sign_quadrant(input logic [15:0] point);
+    return point[7] ? (point[15] ? 2 : 3) : (point[15] ? 1 : 0);
+  endfunction
+
+  // Check the quadrant of every pilot that leaves, and count the symbols since each flag
+  task automatic check_pilot_quadrants(input sent_t entry);
+    for (int k = 0; k < SUBCARRIERS; k++) begin
+      if (since_flag[k] < 1000) since_flag[k]++;
+      // A threshold turn on the pilot's own symbol stands until the next pilot, so it is only reported
+      if (quadrant_check && out_pilot[k] && dm_slip[k] && quarter_seen[k] == quarter_before[k]) begin
+        $display("phase: subcarrier %0d turned by the threshold on its own pilot", k);
+      end else if (quadrant_check && out_pilot[k]) begin
+        int off [2];
+        for (int p = 0; p < 2; p++)
+          off[p] = (sign_quadrant(dm_sym[16*(2*k+p) +: 16]) - sign_quadrant(entry.ideal[16*(2*k+p) +: 16])) & 3;
+        pilots_checked++;
+        if (since_flag[k] <= NEAR_PILOT) begin
+          near_pilots++;
+          $display("phase: subcarrier %0d pilot %0d symbols after a flag, %0d quarters off, flag %b",
+                   k, since_flag[k], off[0], dm_slip[k]);
+        end
+        if (off[0] != 0 || off[1] != 0) begin
+          pilot_misses++;
+          fail($sformatf("subcarrier %0d left its pilot %0d and %0d quarters off, %0d symbols after its last flag",
+                         k, off[0], off[1], since_flag[k]));
+        end
+      end
+      if (dm_slip[k]) since_flag[k] = 0;
+    end
+  endtask
+
+  // Start a trial from reset values, the common phase at 2 degrees and a strobe every 32 symbols
+  task automatic restart_turn_trial();
+    drain();
+    quadrant_check = 1'b0;
+    for (int k = 0; k < SUBCARRIERS; k++) begin
+      excursion[k] = 0.0;
+      excursion_target[k] = 0.0;
+      quarter_turns[k] = 0;
+      since_flag[k] = 1000;
+    end
+    move_phase_centre(TURN_PHASE);
+    frame_length = PILOT_SPACING;
+    frame_count = 0;
+    fork
+      core_reset(8);
+      apb_reset(3);
+    join
+    wait_apb_ready();
+    traffic = 1'b1;
+    run_cycles(200);
+    quadrant_check = 1'b1;
+  endtask
+
+  // Wait until the next symbol sent has the given index in its frame
+  task automatic wait_frame_index(input int index);
+    do @(negedge clk); while (frame_count != index);
+  endtask
+
+  // Subcarriers 1, 5, 9 and 13 drift away from the others at 0.05 fine steps a symbol,
+  // and a lower THRESHOLD then turns each of them wrongly. Their next pilot must turn
+  // them back.
+  task automatic wrong_turns();
+    int slips_before [SUBCARRIERS];
+    int pilots_before [SUBCARRIERS];
+    int near_before;
+    near_before = near_pilots;
+    excursion_rate = 0.05 * FINE_STEP;
+    for (int trial = 0; trial < TURN_TRIALS; trial++) begin
+      int wait_cycles;
+      restart_turn_trial();
+      for (int k = 1; k < SUBCARRIERS; k += 4) excursion_target[k] = TURN_EXCURSION;
+      wait_cycles = 800 + test_random.range(PILOT_SPACING - 1);
+      run_cycles(wait_cycles);
+      foreach (slips_before[k]) begin
+        slips_before[k] = slip_count[k];
+        pilots_before[k] = pilot_slip_count[k];
+      end
+      $display("phase: trial %0d, THRESHOLD written %0d after %0d cycles of traffic, offsets %0d, %0d, %0d and %0d fine steps",
+               trial, TURN_THRESHOLD, 200 + wait_cycles, tracked_offset(1), tracked_offset(5), tracked_offset(9),
+               tracked_offset(13));
+      apb_write(THRESHOLD_ADDRESS, TURN_THRESHOLD);
+      run_cycles(LATENCY + 3 * PILOT_SPACING);
+      for (int k = 0; k < SUBCARRIERS; k++) begin
+        int wanted;
+        wanted = (k % 4 == 1) ? 1 : 0;
+        if (slip_count[k] - slips_before[k] != wanted)
+          fail($sformatf("subcarrier %0d turned %0d times by the threshold, expected %0d", k,
+                         slip_count[k] - slips_before[k], wanted));
+        if (pilot_slip_count[k] - pilots_before[k] != wanted)
+          fail($sformatf("subcarrier %0d turned %0d times by pilots, expected %0d", k,
+                         pilot_slip_count[k] - pilots_before[k], wanted));
+      end
+    end
+    excursion_rate = FINE_STEP / 4.0;
+    $display("phase: %0d pilots 1 to %0d symbols after a wrong turn", near_pilots - near_before, NEAR_PILOT);
+    if (near_pilots == near_before) fail("no pilot came 1 to 5 symbols after a wrong turn");
+  endtask
+
+  // A subcarrier held as far the other way is turned a quarter at the transmitter in a gap,
+  // and the threshold turns it back on the first symbol after the gap. Its pilot
+  // follows that symbol by 1 to 5 symbols and must leave it as it is.
+  task automatic right_turns();
+    int near_before;
+    near_before = near_pilots;
+    for (int distance = 1; distance <= NEAR_PILOT; distance++) begin
+      int k, slips_before, pilots_before;
+      restart_turn_trial();
+      k = test_random.range(SUBCARRIERS - 1);
+      excursion_target[k] = -TURN_EXCURSION;
+      run_cycles(300);
+      wait_frame_index((2 * k - distance + PILOT_SPACING) % PILOT_SPACING);
+      traffic = 1'b0;
+      run_cycles(LATENCY + 10);
+      slips_before = slip_count[k];
+      pilots_before = pilot_slip_count[k];
+      $display("phase: subcarrier %0d turned a quarter at the transmitter %0d symbols before its pilot", k, distance);
+      apb_write(THRESHOLD_ADDRESS, TURN_THRESHOLD);
+      run_cycles(50);
+      quarter_turns[k] += 1;
+      traffic = 1'b1;
+      run_cycles(LATENCY + 2 * PILOT_SPACING);
+      if (slip_count[k] - slips_before != 1)
+        fail($sformatf("subcarrier %0d turned %0d times by the threshold, expected 1", k, slip_count[k] - slips_before));
+      if (pilot_slip_count[k] != pilots_before)
+        fail($sformatf("subcarrier %0d turned %0d times by pilots after a right turn", k,
+                       pilot_slip_count[k] - pilots_before));
+    end
+    $display("phase: %0d pilots 1 to %0d symbols after a right turn", near_pilots - near_before, NEAR_PILOT);
+    if (near_pilots - near_before != NEAR_PILOT)
+      fail($sformatf("%0d pilots 1 to 5 symbols after a right turn, expected %0d", near_pilots - near_before, NEAR_PILOT));
+  endtask
+
+  // Frames of 32 + 1 to 5 symbols put a subcarrier's last pilot of a frame that many
+  // symbols before its first pilot of the next. The transmitter turns the subcarrier by
+  // half a turn at its first pilot of such a frame and back at its last, and its next
+  // pilot must raise no flag.
+  task automatic short_frames();
+    int near_before;
+    near_before = near_pilots;
+    restart_turn_trial();
+    for (int extra = 1; extra <= NEAR_PILOT; extra++) begin
+      int pilots_before [SUBCARRIERS];
+      wait_frame_index(0);
+      frame_length = 2 * PILOT_SPACING;
+      wait_frame_index(1);
+      wait_frame_index(0);
+      frame_length = PILOT_SPACING + extra;
+      foreach (pilots_before[k]) pilots_before[k] = pilot_slip_count[k];
+      $display("phase: frame of %0d symbols, subcarriers below %0d turned half a turn and back", PILOT_SPACING + extra,
+               (extra + 1) / 2);
+      for (int index = 0; index < PILOT_SPACING + extra; index++) begin
+        for (int k = 0; 2 * k < extra; k++) begin
+          if (frame_count == 2 * k || frame_count == PILOT_SPACING + 2 * k) begin
+            quarter_turns[k] += (frame_count == 2 * k) ? 2 : -2;
+            turn_pending[k] = 1'b1;
+          end
+        end
+        @(negedge clk);
+      end
+      frame_length = 2 * PILOT_SPACING;
+      run_cycles(LATENCY + PILOT_SPACING);
+      for (int k = 0; k < SUBCARRIERS; k++) begin
+        int wanted;
+        wanted = (2 * k < extra) ? 2 : 0;
+        if (pilot_slip_count[k] - pilots_before[k] != wanted)
+          fail($sformatf("subcarrier %0d turned %0d times by pilots in a frame of %0d symbols, expected %0d", k,
+                         pilot_slip_count[k] - pilots_before[k], PILOT_SPACING + extra, wanted));
+      end
+    end
+    frame_length = FRAME;
+    $display("phase: %0d pilots 1 to %0d symbols after a turn by a pilot", near_pilots - near_before, NEAR_PILOT);
+    if (near_pilots - near_before != 9)
+      fail($sformatf("%0d pilots 1 to 5 symbols after a turn by a pilot, expected 9", near_pilots - near_before));
+  endtask
+
+  task automatic test_pilot_turns();
+    noise = 1.0;
+    wrong_turns();
+    right_turns();
+    short_frames();
+    drain();
+    $display("phase: %0d pilots checked, %0d of them 1 to %0d symbols after a flag, %0d left off their quadrant",
+             pilots_checked, near_pilots, NEAR_PILOT, pilot_misses);
+    $display("FIGURE pilot_quadrant_misses %0d", pilot_misses);
+    if (pilots_checked == 0) fail("no pilot checked");
+  endtask
+
+  // Spin the phase with delay writes
+
+  localparam int HALF_TURN_TRACK = 16 * QUARTER_FINE;
+  localparam int SPIN_CYCLES = 42000;
+
+  bit spin_watch = 1'b0;
+  bit spinning = 1'b0;
+  int wrap_edges = 0;
+  int spin_delay_writes = 0;
+
+  // Give a subcarrier's valid bits entering R1 and leaving R6 and its accumulator
+  function automatic void decision_state(input int k, output bit entering, output bit leaving, output int track);
+    case (k / 4)
+      0: begin
+        entering = model.g_part[0].u_part.v0;
+        leaving = model.g_part[0].u_part.v5r;
+        track = model.g_part[0].u_part.track[k % 4];
+      end
+      1: begin
+        entering = model.g_part[1].u_part.v0;
+        leaving = model.g_part[1].u_part.v5r;
+        track = model.g_part[1].u_part.track[k % 4];
+      end
+      2: begin
+        entering = model.g_part[2].u_part.v0;
+        leaving = model.g_part[2].u_part.v5r;
+        track = model.g_part[2].u_part.track[k % 4];
+      end
+      default: begin
+        entering = model.g_part[3].u_part.v0;
+        leaving = model.g_part[3].u_part.v5r;
+        track = model.g_part[3].u_part.track[k % 4];
+      end
+    endcase
+  endfunction
+
+  // Count the decisions taken with the accumulator at half a turn or beyond and no
+  // symbol entering R1. The specification does not wrap the accumulator on such an edge.
+  always @(negedge clk) begin
+    if (spin_watch) begin
+      for (int k = 0; k < SUBCARRIERS; k++) begin
+        bit entering, leaving;
+        int track;
+        decision_state(k, entering, leaving, track);
+        if (leaving && !entering && (track >= HALF_TURN_TRACK || track < -HALF_TURN_TRACK)) begin
+          wrap_edges++;
+          if (wrap_edges <= 5)
+            $display("phase: wrap edge at cycle %0d, subcarrier %0d: accumulator %0d eighths, a decision and no symbol entering R1, in dm_sym at cycle %0d",
+                     cycle + 1, k, track, cycle + 2);
+        end
+      end
+    end
+  end
+
+  // Write random delays back to back until the spin ends
+  task automatic spin_delays();
+    while (spinning) begin
+      int k, d;
+      k = test_random.range(SUBCARRIERS - 1);
+      d = test_random.range(30);
+      apb_write(DELAY_ADDRESS + 12'(4 * k), d);
+      spin_delay_writes++;
+    end
+  endtask
+
+  // Turn the common phase by a fixed rate every cycle
+  task automatic spin_phase(input real rate, input int cycles);
+    repeat (cycles) begin
+      @(posedge clk);
+      phase_centre += rate * COARSE_STEP;
+    end
+    spinning = 1'b0;
+  endtask
+
+  // Steps of the estimate in a spin, from delay writes and gaps, together with a pilot
+  // turn can leave an accumulator a few eighths beyond half a turn. The spins go on
+  // until a decision falls on an edge with the accumulator there and no symbol entering
+  // R1, or until SPIN_CYCLES, below the watchdog. The estimates step most at h = 0, at
+  // 2 coarse steps a cycle and with eq_valid in half the cycles, so most spins take
+  // those settings to reach that edge sooner.
+  task automatic test_wrap_spin();
+    int spins, threshold;
+    threshold = test_random.range(THRESHOLD_MAX, 30);
+    $display("phase: threshold %0d, strobe every %0d valid symbols", threshold, PILOT_SPACING);
+    apb_write(THRESHOLD_ADDRESS, threshold);
+    apb_write(HALF_ADDRESS, 0);
+    frame_length = PILOT_SPACING;
+    phase_step = 0.0;
+    phase_pull = 1.0;
+    offset_phase_centre();
+    gap_probability = 0.1;
+    traffic = 1'b1;
+    run_cycles(300);
+
+    spin_watch = 1'b1;
+    for (spins = 0; cycle < SPIN_CYCLES && wrap_edges == 0; spins++) begin
+      real rate;
+      int  half, still, length, valid_percent;
+      half = (test_random.range(3) == 0) ? test_random.range(3, 1) : 0;
+      rate = (test_random.range(1) == 0) ? 2.0 : real'(test_random.range(200, 30)) / 100.0;
+      if (test_random.range(1) == 1) rate = -rate;
+      valid_percent = (test_random.range(1) == 0) ? 50 : test_random.range(95, 50);
+      still = test_random.range(100, 20);
+      length = test_random.range(400, 100);
+
+      // Hold the phase, then spin it with delay writes
+      apb_write(HALF_ADDRESS, half);
+      gap_probability = 1.0 - real'(valid_percent) / 100.0;
+      run_cycles(still);
+      if (spins % 20 == 0)
+        $display("phase: spin %0d at %0.2f coarse steps a cycle for %0d cycles, h = %0d, eq_valid in %0d%% of cycles",
+                 spins + 1, rate, length, half, valid_percent);
+      spinning = 1'b1;
+      fork
+        spin_phase(rate, length);
+        spin_delays();
+      join
+    end
+    $display("phase: %0d spins with %0d delay writes by cycle %0d", spins, spin_delay_writes, cycle);
+    gap_probability = 0.1;
+    run_cycles(200);
+    spin_watch = 1'b0;
+    drain();
+    frame_length = FRAME;
+    gap_probability = 0.0;
+
+    $display("FIGURE wrap_spin_spins %0d", spins);
+    $display("FIGURE wrap_spin_delay_writes %0d", spin_delay_writes);
+    $display("FIGURE wrap_spin_edges %0d", wrap_edges);
+    if (wrap_edges == 0) fail($sformatf("no decision at half a turn without a symbol entering R1 in %0d spins", spins));
+  endtask
+
   // Select and run the tests
 
   task automatic run_test(input string name);
@@ -2021,6 +2544,9 @@
       "ramp": test_ramp();
       "half_ramp": test_half_ramp();
       "traffic_resets": test_traffic_resets();
+      "pilots": test_pilots();
+      "pilot_turns": test_pilot_turns();
+      "wrap_spin": test_wrap_spin();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
