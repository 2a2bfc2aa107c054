// Subcarrier refinement

module jcpr_refine
  import jcpr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [6:0]       stage_clock,
  input  logic             angle_valid,
  input  logic             remove_steps,
  input  logic             valid,
  input  logic [31:0]      symbol,
  input  logic [EST_W-1:0] estimate,
  input  logic [6:0]       threshold,
  output logic [31:0]      sym_out,
  output logic             slip_out
);

  localparam int OFFSET_W = TRACK_W - TRACK_FRAC;
  localparam int ANGLE_W = FINE_W + 3;
  localparam int INDEX_W = FINE_W - 2;
  localparam logic signed [ANGLE_W-1:0] TURN = ANGLE_W'(FINE_STEPS);
  localparam logic [FINE_W-1:0] QUARTER = FINE_W'(QUARTER_FINE);
  localparam logic signed [TRACK_W-1:0] QUARTER_TRACK = TRACK_W'(8 * QUARTER_FINE);
  localparam int BASE_W = TRACK_W + 1;
  localparam logic signed [BASE_W-1:0] HALF_TURN_TRACK = BASE_W'(16 * QUARTER_FINE);
  localparam logic signed [BASE_W-1:0] TURN_TRACK = BASE_W'(32 * QUARTER_FINE);
  localparam int STEP_W = EST_W + 2;
  localparam logic signed [STEP_W-1:0] HALF_ESTIMATES = STEP_W'(2 * ANGLES);
  localparam logic signed [STEP_W-1:0] ESTIMATES = STEP_W'(4 * ANGLES);

  // Phase following, in eighths of a fine step
  localparam int STORE_W = 8;
  localparam int RATE_W = 10;
  localparam int SUM_W = STORE_W + STEP_W + 1;
  localparam logic signed [SUM_W-1:0] STORE_MAX = 127;
  localparam logic signed [STORE_W-1:0] GIVE_MAX = 8;
  localparam logic signed [RATE_W:0] RATE_MAX = 511;
  localparam logic signed [TRACK_W-1:0] DEAD_ZONE = 33;
  localparam logic signed [2:0] PULL = 2;
  localparam int PENDING_W = 6;

  // Fine angle table
  function automatic logic [QUARTER_FINE-1:0][6:0] fine_table(input bit sine);
    logic [QUARTER_FINE-1:0][6:0] values;
    for (int j = 0; j < QUARTER_FINE; j++) begin
      values[j] = 7'(sine ? fine_sin(j) : fine_cos(j));
    end
    return values;
  endfunction

  localparam logic [QUARTER_FINE-1:0][6:0] COS_TABLE = fine_table(1'b0);
  localparam logic [QUARTER_FINE-1:0][6:0] SIN_TABLE = fine_table(1'b1);

  // Fine test coefficients
  localparam logic signed [13:0] NEAR_COS = 14'(fine_cos(1));
  localparam logic signed [13:0] NEAR_SIN = 14'(fine_sin(1));
  localparam logic signed [13:0] FAR_COS = 14'(fine_cos(3));
  localparam logic signed [13:0] FAR_SIN = 14'(fine_sin(3));

  // Turn a point by quarter turns
  function automatic logic [15:0] turn_point(input logic [15:0] point, input logic [1:0] quarters);
    logic [7:0] negative_i;
    logic [7:0] negative_q;
    negative_i = (point[15:8] == 8'h80) ? 8'h7f : 8'(-point[15:8]);
    negative_q = (point[7:0] == 8'h80) ? 8'h7f : 8'(-point[7:0]);
    case (quarters)
      2'd0: return point;
      2'd1: return {negative_q, point[15:8]};
      2'd2: return {negative_i, negative_q};
      default: return {point[7:0], negative_i};
    endcase
  endfunction

  // Saturate to eight bits
  function automatic logic [7:0] saturate(input logic signed [9:0] value);
    if (value > 10'sd127) begin
      return 8'h7f;
    end else if (value < -10'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  // Square the distance to the nearest 6-bit level
  function automatic logic [7:0] squared_error(input logic [6:0] value);
    logic signed [6:0] level;
    logic signed [6:0] error;
    if (signed'(value) < -7'sd16) begin
      level = -7'sd24;
    end else if (signed'(value) < 7'sd0) begin
      level = -7'sd8;
    end else if (signed'(value) < 7'sd16) begin
      level = 7'sd8;
    end else begin
      level = 7'sd24;
    end
    error = signed'(value) - level;
    return 8'(error * error);
  endfunction

  // Quadrant from two sign bits
  function automatic logic [1:0] quadrant(input logic negative_i, input logic negative_q);
    return {negative_q, negative_i ^ negative_q};
  endfunction

  logic signed [TRACK_W-1:0] track;
  logic [1:0] qc;
  logic [1:0] ref_quarter;
  logic [EST_W-1:0] last_estimate;

  // R0: raw symbols, estimate and its step from the last valid symbol
  logic [15:0] rx;
  logic [15:0] ry;
  logic [EST_W-1:0] uk;
  logic [EST_W-1:0] previous_estimate;
  logic signed [STEP_W-1:0] step_raw;
  logic signed [STEP_W-1:0] step_next;
  logic signed [STEP_W-1:0] step;

  assign previous_estimate = angle_valid ? uk : last_estimate;
  assign step_raw = STEP_W'(estimate) - STEP_W'(previous_estimate);

  always_comb begin
    if (step_raw >= HALF_ESTIMATES) begin
      step_next = step_raw - ESTIMATES;
    end else if (step_raw < -HALF_ESTIMATES) begin
      step_next = step_raw + ESTIMATES;
    end else begin
      step_next = step_raw;
    end
  end

  always @(posedge stage_clock[0]) begin
    rx <= symbol[15:0];
    ry <= symbol[31:16];
    uk <= estimate;
    step <= step_next;
  end

  // R1: returned step, learnt rate and pull toward the estimate
  logic signed [STORE_W-1:0] store;
  logic signed [RATE_W-1:0] rate;
  logic signed [TRACK_W-1:0] filtered;
  logic signed [SUM_W-1:0] store_sum;
  logic signed [STORE_W-1:0] store_step;
  logic signed [TRACK_W-1:0] room;
  logic signed [STORE_W-1:0] give;
  logic signed [RATE_W-1:0] rate_biased;
  logic signed [RATE_W-7:0] drift;
  logic signed [2:0] pull;
  logic signed [TRACK_W:0] filter_error;

  // Add the step to the store and take the give-back out, saturating
  always_comb begin
    store_sum = SUM_W'(store) - SUM_W'(give) + SUM_W'(step) * SUM_W'(64);
    if (store_sum > STORE_MAX) begin
      store_step = STORE_W'(STORE_MAX);
    end else if (store_sum < -STORE_MAX) begin
      store_step = STORE_W'(-STORE_MAX);
    end else begin
      store_step = STORE_W'(store_sum);
    end
  end

  // Start the store again on a step against what it holds
  // What it holds came from steps that the loop has since followed, or that the
  // walk took back, so a step netted against it would leave too little to give
  // back when the walk turns fast.
  logic signed [STORE_W-1:0] store_next;

  always_comb begin
    store_next = store_step;
    if (step > 0 && store < 0) begin
      store_next = STORE_W'(64);
    end else if (step < 0 && store > 0) begin
      store_next = -STORE_W'(64);
    end
  end

  // Take the rate in eighths, rounded toward zero
  assign rate_biased = (rate < 0) ? rate + RATE_W'(63) : rate;
  assign drift = (RATE_W - 6)'(rate_biased >>> 6);

  // Pull the offset toward the estimate beyond the dead zone
  assign pull = (filtered > DEAD_ZONE) ? -PULL : (filtered < -DEAD_ZONE) ? PULL : '0;
  assign filter_error = (TRACK_W + 1)'(track) - (TRACK_W + 1)'(filtered);

  // R1: accumulator base and adjustment
  logic signed [BASE_W-1:0] base_raw;
  logic signed [TRACK_W-1:0] base;
  logic signed [PENDING_W-1:0] pending;

  // Remove the step in the edge that takes the new estimate, within half a turn
  // Only that edge wraps, as in the specification. Any other edge takes the
  // accumulator as it is, also at half a turn.
  always_comb begin
    base_raw = BASE_W'(track);
    if (angle_valid && remove_steps) begin
      base_raw = base_raw - BASE_W'(step) * BASE_W'(64) + BASE_W'(pending);
    end
    if (angle_valid && remove_steps && base_raw >= HALF_TURN_TRACK) begin
      base = TRACK_W'(base_raw - TURN_TRACK);
    end else if (angle_valid && remove_steps && base_raw < -HALF_TURN_TRACK) begin
      base = TRACK_W'(base_raw + TURN_TRACK);
    end else begin
      base = TRACK_W'(base_raw);
    end
  end

  // Give back stored steps while the offset lies beyond the dead zone
  // The amount is at most one fine step, what was stored before this symbol's
  // step, and what brings the offset back to the dead zone, so a halfway toggle
  // of the estimate gives back nothing.
  always_comb begin
    room = '0;
    give = '0;
    if (store > 0 && base < -DEAD_ZONE) begin
      room = -base - DEAD_ZONE;
      give = (store < GIVE_MAX) ? store : GIVE_MAX;
      if (room < TRACK_W'(give)) begin
        give = STORE_W'(room);
      end
    end else if (store < 0 && base > DEAD_ZONE) begin
      room = base - DEAD_ZONE;
      give = (store > -GIVE_MAX) ? store : -GIVE_MAX;
      if (room < -TRACK_W'(give)) begin
        give = -STORE_W'(room);
      end
    end
  end


  // R1: angle from the estimate and the tracked offset
  // While steps are removed, the angle takes the last estimate and the
  // accumulator before this edge, which keeps the step and the adjustments off this path.
  logic signed [OFFSET_W-1:0] offset;
  logic [EST_W-1:0] angle_estimate;
  logic signed [ANGLE_W-1:0] angle_sum;
  logic [FINE_W-1:0] theta;
  logic [1:0] quarter;
  logic [INDEX_W-1:0] fine_index;
  logic [1:0] tq;
  logic [6:0] coef_cos;
  logic [6:0] coef_sin;
  logic [1:0][15:0] raw;
  logic [1:0] ep;

  assign offset = track[TRACK_W-1:TRACK_FRAC];
  assign angle_estimate = remove_steps ? last_estimate : uk;
  assign angle_sum = ANGLE_W'({angle_estimate, 3'b000}) + ANGLE_W'(offset);

  always_comb begin
    if (angle_sum < 0) begin
      theta = FINE_W'(angle_sum + TURN);
    end else if (angle_sum >= TURN) begin
      theta = FINE_W'(angle_sum - TURN);
    end else begin
      theta = FINE_W'(angle_sum);
    end
  end

  assign quarter = 2'(theta / QUARTER);
  assign fine_index = INDEX_W'(theta % QUARTER);

  always @(posedge stage_clock[1]) begin
    tq <= quarter + ref_quarter;
    coef_cos <= COS_TABLE[fine_index];
    coef_sin <= SIN_TABLE[fine_index];
    raw <= {ry, rx};
    ep <= qc;
  end

  // R2: products with the fine coefficients
  logic [1:0][8:0] product_i_next;
  logic [1:0][8:0] product_q_next;
  logic [1:0][8:0] product_i;
  logic [1:0][8:0] product_q;
  logic [1:0] tq2;
  logic [1:0] ep2;
  logic signed [14:0] raw_i;
  logic signed [14:0] raw_q;
  logic signed [14:0] cosine;
  logic signed [14:0] sine;
  logic signed [14:0] sum_i;
  logic signed [14:0] sum_q;

  // Keep only PI >>> 6 and PQ >>> 6, which is all that R3 reads
  always_comb begin
    cosine = 15'(coef_cos);
    sine = 15'(coef_sin);
    for (int p = 0; p < 2; p++) begin
      raw_i = 15'(signed'(raw[p][15:8]));
      raw_q = 15'(signed'(raw[p][7:0]));
      sum_i = raw_i * cosine + raw_q * sine;
      sum_q = raw_q * cosine - raw_i * sine;
      product_i_next[p] = 9'(sum_i >>> 6);
      product_q_next[p] = 9'(sum_q >>> 6);
    end
  end

  always @(posedge stage_clock[2]) begin
    product_i <= product_i_next;
    product_q <= product_q_next;
    tq2 <= tq;
    ep2 <= ep;
  end

  // R3: quarter turn back and saturation
  logic [1:0][15:0] point3_next;
  logic [1:0][15:0] point3;
  logic [1:0] ep3;
  logic signed [9:0] part_i;
  logic signed [9:0] part_q;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      part_i = 10'(signed'(product_i[p]));
      part_q = 10'(signed'(product_q[p]));
      case (2'd0 - tq2)
        2'd0: point3_next[p] = {saturate(part_i), saturate(part_q)};
        2'd1: point3_next[p] = {saturate(-part_q), saturate(part_i)};
        2'd2: point3_next[p] = {saturate(-part_i), saturate(-part_q)};
        default: point3_next[p] = {saturate(part_q), saturate(-part_i)};
      endcase
    end
  end

  always @(posedge stage_clock[3]) begin
    point3 <= point3_next;
    ep3 <= ep2;
  end

  // R4: fine candidates and slip reference
  // Polarization 1 takes its decision turned by a quarter, so that the two quadrant
  // errors never agree on a decision and only a known reference reaches the check.
  logic [1:0][3:0][6:0] tx_next;
  logic [1:0][3:0][6:0] ty_next;
  logic [1:0][3:0][6:0] tx;
  logic [1:0][3:0][6:0] ty;
  logic [1:0][15:0] point4;
  logic [3:0] slip_ref;
  logic [1:0] ep4;
  logic signed [13:0] scaled_i;
  logic signed [13:0] scaled_q;
  logic signed [13:0] gain;
  logic signed [13:0] twist;
  logic signed [13:0] test_i;
  logic signed [13:0] test_q;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      scaled_i = 14'(signed'(point3[p][15:10]));
      scaled_q = 14'(signed'(point3[p][7:2]));
      for (int c = 0; c < 4; c++) begin
        gain = (c == 0 || c == 3) ? FAR_COS : NEAR_COS;
        twist = (c == 0 || c == 3) ? FAR_SIN : NEAR_SIN;
        if (c >= 2) begin
          test_i = scaled_i * gain + scaled_q * twist;
          test_q = scaled_q * gain - scaled_i * twist;
        end else begin
          test_i = scaled_i * gain - scaled_q * twist;
          test_q = scaled_q * gain + scaled_i * twist;
        end
        tx_next[p][c] = 7'(test_i >>> 6);
        ty_next[p][c] = 7'(test_q >>> 6);
      end
    end
  end

  always @(posedge stage_clock[4]) begin
    tx <= tx_next;
    ty <= ty_next;
    point4 <= point3;
    slip_ref <= {point3[1][7], ~point3[1][15], ~point3[0][15], ~point3[0][7]};
    ep4 <= ep3;
  end

  // R5: distances and quadrant error
  logic [3:0][9:0] distance_next;
  logic [3:0][9:0] distance;
  logic [1:0][1:0] quadrant_error;
  logic [1:0] qe;
  logic [1:0][15:0] point5;
  logic [1:0] ep5;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      distance_next[c] = 10'(squared_error(tx[0][c])) + 10'(squared_error(ty[0][c]))
                   + 10'(squared_error(tx[1][c])) + 10'(squared_error(ty[1][c]));
    end
    for (int p = 0; p < 2; p++) begin
      quadrant_error[p] = quadrant(point4[p][15], point4[p][7])
                        - quadrant(~slip_ref[2*p+1], ~slip_ref[2*p]);
    end
  end

  always @(posedge stage_clock[5]) begin
    distance <= distance_next;
    qe <= (quadrant_error[0] == quadrant_error[1]) ? quadrant_error[0] : 2'd0;
    point5 <= point4;
    ep5 <= ep4;
  end

  // Mark a reference whose polarizations agree
  // The flop runs on the free clock, as spare flops do. The stages move together,
  // so it holds the symbol at R6 on every edge that takes a decision.
  logic ref_check;

  always @(posedge clk) begin
    ref_check <= (quadrant_error[0] == quadrant_error[1]);
  end

  // R6: candidate choice, tracking and slip turn
  logic [3:0] closest;
  logic [3:0][TRACK_W-1:0] candidate_track;
  logic [3:0] beyond_high;
  logic [3:0] beyond_low;
  logic signed [OFFSET_W:0] candidate_offset;
  logic signed [OFFSET_W:0] limit;
  logic [1:0] best;
  logic [1:0] quarter_error;
  logic signed [TRACK_W-1:0] next_track;
  logic [1:0] next_quarter;
  logic [1:0] turn;
  logic [1:0] next_ref_quarter;
  logic threshold_turn;
  logic signed [RATE_W:0] rate_sum;
  logic signed [RATE_W-1:0] next_rate;
  logic slip;

  // Find the least distance, lowest index on a tie
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      closest[c] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (other < c) begin
          closest[c] = closest[c] & (distance[c] < distance[other]);
        end else if (other > c) begin
          closest[c] = closest[c] & (distance[c] <= distance[other]);
        end
      end
    end
  end

  // Check every candidate step against the threshold
  always_comb begin
    limit = (OFFSET_W + 1)'(threshold);
    for (int c = 0; c < 4; c++) begin
      candidate_track[c] = base + TRACK_W'(2 * c - 3);
      candidate_offset = (OFFSET_W + 1)'(signed'(candidate_track[c][TRACK_W-1:TRACK_FRAC]));
      beyond_high[c] = candidate_offset > limit;
      beyond_low[c] = candidate_offset < -limit;
    end
  end

  // Add the turns decided since the reference's angle was taken
  assign quarter_error = ref_check ? qe + qc - ep5 : qe;

  // Apply the chosen step and any quarter turn
  always_comb begin
    best = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (closest[c]) begin
        best = 2'(c);
      end
    end
    next_track = candidate_track[best];
    next_ref_quarter = ref_quarter;
    turn = 2'd0;
    threshold_turn = 1'b0;
    if (quarter_error != 2'd0) begin
      next_ref_quarter = ref_quarter + quarter_error;
      turn = 2'd0 - quarter_error;
    end else if (beyond_high[best]) begin
      next_track = next_track - QUARTER_TRACK;
      turn = 2'd1;
      threshold_turn = 1'b1;
    end else if (beyond_low[best]) begin
      next_track = next_track + QUARTER_TRACK;
      turn = 2'd3;
      threshold_turn = 1'b1;
    end
    slip = (turn != 2'd0);
    next_quarter = qc + turn;
  end

  // Learn the rate from the loop's steps
  always_comb begin
    rate_sum = (RATE_W + 1)'(rate) + (RATE_W + 1)'(2 * signed'({1'b0, best})) - (RATE_W + 1)'(3);
    if (rate_sum > RATE_MAX) begin
      next_rate = RATE_W'(RATE_MAX);
    end else if (rate_sum < -RATE_MAX) begin
      next_rate = RATE_W'(-RATE_MAX);
    end else begin
      next_rate = RATE_W'(rate_sum);
    end
  end

  // Update the tracking state
  always @(posedge clk) begin
    if (!rst_n) begin
      track <= '0;
      qc <= 2'd0;
      ref_quarter <= 2'd0;
    end else if (valid) begin
      track <= next_track;
      qc <= next_quarter;
      ref_quarter <= next_ref_quarter;
    end else if (angle_valid) begin
      track <= base;
    end
  end

  // Update the phase following state
  // The adjustments of one symbol join the accumulator with the next, which
  // keeps them off the accumulator's own path.
  always @(posedge clk) begin
    if (!rst_n) begin
      store <= '0;
      pending <= '0;
    end else if (angle_valid && remove_steps) begin
      store <= store_next;
      pending <= PENDING_W'(give) + PENDING_W'(drift) + PENDING_W'(pull);
    end
  end

  // Forget the rate on a turn, which would otherwise push on past the new offset
  always @(posedge clk) begin
    if (!rst_n) begin
      rate <= '0;
    end else if (valid && threshold_turn) begin
      rate <= '0;
    end else if (valid && remove_steps) begin
      rate <= next_rate;
    end
  end

  // Restart the filter on a turn, whose quarter would otherwise start the pull
  always @(posedge clk) begin
    if (!rst_n) begin
      filtered <= '0;
    end else if (valid && threshold_turn) begin
      filtered <= '0;
    end else if (angle_valid && remove_steps) begin
      filtered <= filtered + TRACK_W'(filter_error >>> 2);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      last_estimate <= '0;
    end else if (angle_valid) begin
      last_estimate <= uk;
    end
  end

  // Register the subcarrier output
  always @(posedge stage_clock[6]) begin
    sym_out <= {turn_point(point5[1], next_quarter - ep5), turn_point(point5[0], next_quarter - ep5)};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      slip_out <= 1'b0;
    end else begin
      slip_out <= valid & slip;
    end
  end

endmodule
