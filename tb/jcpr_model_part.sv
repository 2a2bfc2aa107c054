// Partition reference model

module jcpr_model_part
  import jcpr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [127:0]             sym_in,
  input  logic                     valid_in,
  input  logic                     strobe_in,
  input  logic [19:0]              align_delay,
  input  logic [6:0]               threshold,
  input  logic [EST_W-1:0]         est_in,
  output logic [PART_METRIC_W-1:0] metric_out,
  output logic [127:0]             sym_out,
  output logic                     valid_out,
  output logic                     strobe_out,
  output logic [3:0]               slip_out
);

  localparam int SUBCARRIERS = SUBCARRIERS_PER_PART;
  localparam int SYMBOLS = SYMBOLS_PER_PART;
  localparam int LINE = SYMBOL_DELAY - 2;
  localparam int EST_LINE = 30;
  localparam int TURN = 4 * QUARTER_FINE;
  localparam int TRACK_QUARTER = QUARTER_FINE << TRACK_FRAC;
  localparam int TRACK_TURN = TURN << TRACK_FRAC;
  localparam int TRACK_LOW = -(1 << (TRACK_W - 1));
  localparam int TRACK_HIGH = (1 << (TRACK_W - 1)) - 1;
  localparam int COARSE_EIGHTHS = 8 << TRACK_FRAC;
  localparam int SETTLE_COUNT = 100;
  localparam int FINE_EIGHTHS = 1 << TRACK_FRAC;
  localparam int STORE_MAX = 127;
  localparam int RATE_MAX = 511;
  localparam int DEAD_ZONE = 33;
  localparam int PULL = 2;

  // Slice, classify and turn points

  function automatic int slice6(input int x);
    if (x < -16) return -24;
    if (x < 0) return -8;
    if (x < 16) return 8;
    return 24;
  endfunction

  function automatic int level8(input int x);
    if (x < -64) return 0;
    if (x < 0) return 1;
    if (x < 64) return 2;
    return 3;
  endfunction

  function automatic int quadrant(input int i, input int q);
    if (i >= 0 && q >= 0) return 0;
    if (q >= 0) return 1;
    if (i < 0) return 2;
    return 3;
  endfunction

  function automatic int negate(input int x, input int high);
    return (-x > high) ? high : -x;
  endfunction

  function automatic int saturate(input int x, input int low, input int high);
    if (x < low) return low;
    if (x > high) return high;
    return x;
  endfunction

  function automatic void rotate_quarter(input int i, input int q, input int turns, input int high,
                                         output int i_out, output int q_out);
    case (turns & 3)
      0: begin i_out = i; q_out = q; end
      1: begin i_out = negate(q, high); q_out = i; end
      2: begin i_out = negate(i, high); q_out = negate(q, high); end
      default: begin i_out = q; q_out = negate(i, high); end
    endcase
  endfunction

  function automatic int part_i(input logic [127:0] bus, input int s);
    return int'($signed(bus[16*s+8 +: 8]));
  endfunction

  function automatic int part_q(input logic [127:0] bus, input int s);
    return int'($signed(bus[16*s +: 8]));
  endfunction

  // Tabulate the fine angles
  // The tables are built once at elaboration, so that the package's functions stay
  // constant functions and the model's calls do not count toward the RTL's coverage.
  function automatic logic [QUARTER_FINE-1:0][6:0] fine_table(input bit sine);
    logic [QUARTER_FINE-1:0][6:0] values;
    for (int j = 0; j < QUARTER_FINE; j++) values[j] = 7'(sine ? fine_sin(j) : fine_cos(j));
    return values;
  endfunction

  localparam logic [QUARTER_FINE-1:0][6:0] COS_TABLE = fine_table(1'b0);
  localparam logic [QUARTER_FINE-1:0][6:0] SIN_TABLE = fine_table(1'b1);

  // Give candidate offsets in eighths of a fine step
  function automatic int candidate(input int index);
    return 2 * index - 3;
  endfunction

  // Take the estimate step in -2N .. 2N-1
  function automatic int estimate_step(input int now, input int last);
    int step;
    step = (now - last) % EST_STEPS;
    if (step < 0) step += EST_STEPS;
    return (step >= 2 * ANGLES) ? step - EST_STEPS : step;
  endfunction

  // Limit a value to -limit .. limit
  function automatic int clamp(input int value, input int limit);
    return (value > limit) ? limit : (value < -limit) ? -limit : value;
  endfunction

  // Divide by 2^shift, rounding toward zero
  function automatic int toward_zero(input int value, input int shift);
    return (value < 0) ? -((-value) >>> shift) : value >>> shift;
  endfunction

  // Give the smallest of three values
  function automatic int smallest(input int a, input int b, input int c);
    int least;
    least = (a < b) ? a : b;
    return (c < least) ? c : least;
  endfunction

  // Bring an accumulator value into -128N .. 128N-1 by a whole turn
  function automatic int wrap_turn(input int value);
    int wrapped;
    wrapped = (value + TRACK_TURN / 2) % TRACK_TURN;
    if (wrapped < 0) wrapped += TRACK_TURN;
    return wrapped - TRACK_TURN / 2;
  endfunction

  // Count the model's own check failures, which the testbench reports
  int faults = 0;

  // Store a value in the accumulator's width, and report one that does not fit
  function automatic int track_register(input int value);
    if (value < TRACK_LOW || value > TRACK_HIGH) begin
      $error("model: accumulator value %0d beyond %0d bits", value, TRACK_W);
      faults++;
    end
    return int'($signed(TRACK_W'(value)));
  endfunction

  // Give the quadrant of a slip reference's point
  function automatic int reference_quadrant(input logic [3:0] reference, input int p);
    return quadrant(reference[2*p+1] ? 0 : -1, reference[2*p] ? 0 : -1);
  endfunction

  // Register the reset

  logic reset_q;
  wire  reset = !reset_q;

  always_ff @(posedge clk) reset_q <= rst_n;

  // Register the partition inputs

  logic [127:0]     sym_p;
  logic             valid_p;
  logic             strobe_p;
  logic [4:0]       delay_p [SUBCARRIERS];
  logic [6:0]       threshold_p;
  logic [EST_W-1:0] est_p;

  always_ff @(posedge clk) begin
    if (valid_in) sym_p <= sym_in;
    valid_p <= reset ? 1'b0 : valid_in;
    strobe_p <= reset ? 1'b0 : strobe_in;
    for (int k = 0; k < SUBCARRIERS; k++) delay_p[k] <= align_delay[5*k +: 5];
    threshold_p <= threshold;
    est_p <= est_in;
  end

  // Rotate, slice and square in the search lanes

  int   lane_x [SYMBOLS][ANGLES];
  int   lane_y [SYMBOLS][ANGLES];
  int   lane_error [SYMBOLS][ANGLES];
  int   metric [SUBCARRIERS][ANGLES];
  logic v2, v3, metric_valid;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SYMBOLS; s++) begin
      for (int i = 0; i < ANGLES; i++) begin
        int i6, q6, c, sn;
        i6 = part_i(sym_p, s) >>> 2;
        q6 = part_q(sym_p, s) >>> 2;
        c = int'(COS_TABLE[8 * i]);
        sn = int'(SIN_TABLE[8 * i]);
        lane_x[s][i] <= (i6 * c + q6 * sn) >>> 6;
        lane_y[s][i] <= (q6 * c - i6 * sn) >>> 6;
        lane_error[s][i] <= (lane_x[s][i] - slice6(lane_x[s][i])) ** 2
                          + (lane_y[s][i] - slice6(lane_y[s][i])) ** 2;
      end
    end
    for (int k = 0; k < SUBCARRIERS; k++) begin
      for (int i = 0; i < ANGLES; i++) begin
        int sum;
        sum = (lane_error[2*k][i] + lane_error[2*k+1][i]) >> METRIC_SHIFT;
        metric[k][i] <= v3 ? ((sum > METRIC_MAX) ? METRIC_MAX : sum) : 0;
      end
    end
    v2 <= reset ? 1'b0 : valid_p;
    v3 <= reset ? 1'b0 : v2;
    metric_valid <= reset ? 1'b0 : v3;
  end

  // Align the metrics by the walk-off delays

  logic [4:0] wp;
  logic [4:0] ra [SUBCARRIERS];
  logic [4:0] delay_q1 [SUBCARRIERS];
  logic [4:0] delay_q2 [SUBCARRIERS];
  int         written, written_q;
  int         memory_metric [SUBCARRIERS][32][ANGLES];
  logic       memory_valid [SUBCARRIERS][32];
  int         read_metric [SUBCARRIERS][ANGLES];
  logic       read_valid [SUBCARRIERS];
  int         am_metric [SUBCARRIERS][ANGLES];
  logic       am_valid [SUBCARRIERS];

  always_ff @(posedge clk) begin
    wp <= reset ? 5'd0 : wp + 5'd1;
    written <= reset ? 0 : (written == 31 ? 31 : written + 1);
    written_q <= written;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      for (int i = 0; i < ANGLES; i++) begin
        memory_metric[k][wp][i] <= metric[k][i];
        read_metric[k][i] <= memory_metric[k][ra[k]][i];
      end
      memory_valid[k][wp] <= metric_valid;
      read_valid[k] <= memory_valid[k][ra[k]];
      ra[k] <= wp - delay_p[k];
      delay_q1[k] <= delay_p[k];
      delay_q2[k] <= delay_q1[k];
      if (reset || written_q < int'(delay_q2[k]) + 1) begin
        for (int i = 0; i < ANGLES; i++) am_metric[k][i] <= 0;
        am_valid[k] <= 1'b0;
      end else begin
        am_metric[k] <= read_metric[k];
        am_valid[k] <= read_valid[k];
      end
    end
  end

  // Sum the partition's metrics

  always_ff @(posedge clk) begin
    for (int i = 0; i < ANGLES; i++) begin
      int sum;
      sum = 0;
      for (int k = 0; k < SUBCARRIERS; k++) sum += am_metric[k][i];
      metric_out[i*PART_SUM_W +: PART_SUM_W] <= reset ? '0 : PART_SUM_W'(sum);
    end
    metric_out[ANGLES*PART_SUM_W] <= reset ? 1'b0
                                   : (am_valid[0] | am_valid[1] | am_valid[2] | am_valid[3]);
  end

  // Delay symbols, valid, strobe and estimate

  logic [127:0]     sym_line [1:LINE];
  logic             valid_line [1:LINE];
  logic             strobe_line [1:LINE];
  logic [EST_W-1:0] est_line [1:EST_LINE];

  always_ff @(posedge clk) begin
    sym_line[1] <= sym_p;
    valid_line[1] <= reset ? 1'b0 : valid_p;
    strobe_line[1] <= reset ? 1'b0 : strobe_p;
    for (int j = 2; j <= LINE; j++) begin
      sym_line[j] <= sym_line[j-1];
      valid_line[j] <= reset ? 1'b0 : valid_line[j-1];
      strobe_line[j] <= reset ? 1'b0 : strobe_line[j-1];
    end
    est_line[1] <= est_p;
    for (int j = 2; j <= EST_LINE; j++) est_line[j] <= est_line[j-1];
  end

  // Hold the refinement stages

  logic       v0, v1, v2r, v3r, v4r, v5r;
  logic       s0, s1, s2r, s3r, s4r, s5r;
  int         raw_i0 [SUBCARRIERS][2], raw_q0 [SUBCARRIERS][2], uk0 [SUBCARRIERS], du0 [SUBCARRIERS];
  int         raw_i1 [SUBCARRIERS][2], raw_q1 [SUBCARRIERS][2];
  int         tq1 [SUBCARRIERS], cos1 [SUBCARRIERS], sin1 [SUBCARRIERS], ep1 [SUBCARRIERS];
  int         pi2 [SUBCARRIERS][2], pq2 [SUBCARRIERS][2], tq2 [SUBCARRIERS], ep2 [SUBCARRIERS];
  int         ri3 [SUBCARRIERS][2], rq3 [SUBCARRIERS][2], ep3 [SUBCARRIERS];
  int         ri4 [SUBCARRIERS][2], rq4 [SUBCARRIERS][2], ep4 [SUBCARRIERS];
  int         tx4 [SUBCARRIERS][2][4], ty4 [SUBCARRIERS][2][4];
  logic [3:0] slip_ref [SUBCARRIERS];
  int         ri5 [SUBCARRIERS][2], rq5 [SUBCARRIERS][2], ep5 [SUBCARRIERS];
  int         dist5 [SUBCARRIERS][4], qe5 [SUBCARRIERS];
  bit         check5 [SUBCARRIERS];
  int         track [SUBCARRIERS], qc [SUBCARRIERS], rq [SUBCARRIERS], ue [SUBCARRIERS];
  int         acc [SUBCARRIERS], rate [SUBCARRIERS], fo [SUBCARRIERS];
  int         pend_give [SUBCARRIERS], pend_own [SUBCARRIERS];
  int         base [SUBCARRIERS], give [SUBCARRIERS], drift [SUBCARRIERS], pull [SUBCARRIERS];
  int         angle_last [SUBCARRIERS], own_steps [SUBCARRIERS];
  bit         angle_known [SUBCARRIERS], given_outside [SUBCARRIERS], outside_last [SUBCARRIERS];
  int         angles_checked = 0;
  int         settle;
  logic       settled, ready, remove;

  // Count the edges after reset until the partition is settled
  always_ff @(posedge clk) settle <= reset ? 0 : (settle == SETTLE_COUNT ? settle : settle + 1);

  assign settled = (settle == SETTLE_COUNT);

  // Mark the last estimate as loaded by a settled symbol
  always_ff @(posedge clk) ready <= reset ? 1'b0 : (v0 ? settled : ready);

  assign remove = settled && ready;

  // Remove the estimate step of a valid symbol entering R1 and add the last symbol's adjustments
  // The pending adjustment is kept as the part given back and the loop's own part, so that
  // the angle check below can tell them apart.
  always_comb begin
    for (int k = 0; k < SUBCARRIERS; k++) begin
      base[k] = (v0 && remove) ? wrap_turn(track[k] - COARSE_EIGHTHS * du0[k] + pend_give[k] + pend_own[k])
                               : track[k];
      give[k] = 0;
      if (acc[k] > 0 && base[k] < -DEAD_ZONE)
        give[k] = smallest(acc[k], FINE_EIGHTHS, -base[k] - DEAD_ZONE);
      else if (acc[k] < 0 && base[k] > DEAD_ZONE)
        give[k] = -smallest(-acc[k], FINE_EIGHTHS, base[k] - DEAD_ZONE);
      drift[k] = toward_zero(rate[k], 6);
      pull[k] = (fo[k] > DEAD_ZONE) ? -PULL : (fo[k] < -DEAD_ZONE) ? PULL : 0;
    end
  end

  // Refine each subcarrier

  always_ff @(posedge clk) begin
    v0 <= reset ? 1'b0 : valid_line[LINE];
    s0 <= reset ? 1'b0 : strobe_line[LINE];
    v1 <= reset ? 1'b0 : v0;
    s1 <= reset ? 1'b0 : s0;
    v2r <= reset ? 1'b0 : v1;
    s2r <= reset ? 1'b0 : s1;
    v3r <= reset ? 1'b0 : v2r;
    s3r <= reset ? 1'b0 : s2r;
    v4r <= reset ? 1'b0 : v3r;
    s4r <= reset ? 1'b0 : s3r;
    v5r <= reset ? 1'b0 : v4r;
    s5r <= reset ? 1'b0 : s4r;
    valid_out <= reset ? 1'b0 : v5r;
    strobe_out <= reset ? 1'b0 : s5r;

    for (int k = 0; k < SUBCARRIERS; k++) begin
      int own;

      // R0: take the raw symbols, this subcarrier's estimate and its step from the last valid symbol
      if (valid_line[LINE]) begin
        int estimate;
        estimate = (delay_p[k] >= 5'(EST_LINE)) ? int'(est_p) : int'(est_line[EST_LINE - delay_p[k]]);
        for (int p = 0; p < 2; p++) begin
          raw_i0[k][p] <= part_i(sym_line[LINE], 2*k + p);
          raw_q0[k][p] <= part_q(sym_line[LINE], 2*k + p);
        end
        uk0[k] <= estimate;
        du0[k] <= estimate_step(estimate, v0 ? uk0[k] : ue[k]);
      end

      // R1: form the angle from the estimate, the offset before this edge and the reference quarter
      if (v0) begin
        int theta;
        theta = (8 * (remove ? ue[k] : uk0[k]) + (track[k] >>> TRACK_FRAC) + QUARTER_FINE * rq[k]) % TURN;
        if (theta < 0) theta += TURN;
        tq1[k] <= theta / QUARTER_FINE;
        cos1[k] <= int'(COS_TABLE[theta % QUARTER_FINE]);
        sin1[k] <= int'(SIN_TABLE[theta % QUARTER_FINE]);
        raw_i1[k] <= raw_i0[k];
        raw_q1[k] <= raw_q0[k];
        ep1[k] <= qc[k];
      end
      if (v0 && remove) begin
        // Restart the store at one coarse step on a step against its sign
        // What it holds was already followed by the loop or taken back by the walk.
        if (du0[k] > 0 && acc[k] < 0)
          acc[k] <= COARSE_EIGHTHS;
        else if (du0[k] < 0 && acc[k] > 0)
          acc[k] <= -COARSE_EIGHTHS;
        else
          acc[k] <= clamp(acc[k] - give[k] + COARSE_EIGHTHS * du0[k], STORE_MAX);
        pend_give[k] <= give[k];
        pend_own[k] <= drift[k] + pull[k];
        fo[k] <= fo[k] + ((track[k] - fo[k]) >>> 2);
      end

      // Check that the estimate moves a settled symbol's angle by one fine step at most, and
      // only while the offset lies beyond the dead zone. The angle in eighths, less the loop's
      // own steps since the last settled symbol and taken modulo a quarter turn, leaves what
      // the estimate gave.
      own = own_steps[k];
      if (v0 && remove) begin
        int angle, given;
        angle = COARSE_EIGHTHS * ue[k] + track[k] + TRACK_QUARTER * rq[k];
        if (angle_known[k]) begin
          given = (angle - angle_last[k] - own) % TRACK_QUARTER;
          if (given < 0) given += TRACK_QUARTER;
          if (given >= TRACK_QUARTER / 2) given -= TRACK_QUARTER;
          if (given > FINE_EIGHTHS || given < -FINE_EIGHTHS || (given != 0 && !outside_last[k])) begin
            $error("model: subcarrier %0d angle moved %0d eighths by the estimate", k, given);
            faults++;
          end
          angles_checked++;
        end
        angle_last[k] <= angle;
        angle_known[k] <= 1'b1;
        outside_last[k] <= given_outside[k];
        given_outside[k] <= (base[k] > DEAD_ZONE || base[k] < -DEAD_ZONE);
        own = pend_own[k];
      end else if (v0) begin
        angle_known[k] <= 1'b0;
      end

      // R2: multiply by the coefficients
      if (v1) begin
        for (int p = 0; p < 2; p++) begin
          pi2[k][p] <= raw_i1[k][p] * cos1[k] + raw_q1[k][p] * sin1[k];
          pq2[k][p] <= raw_q1[k][p] * cos1[k] - raw_i1[k][p] * sin1[k];
        end
        tq2[k] <= tq1[k];
        ep2[k] <= ep1[k];
      end

      // R3: derotate and saturate
      if (v2r) begin
        for (int p = 0; p < 2; p++) begin
          int turned_i, turned_q;
          rotate_quarter(pi2[k][p] >>> 6, pq2[k][p] >>> 6, 4 - tq2[k], 255, turned_i, turned_q);
          ri3[k][p] <= saturate(turned_i, -128, 127);
          rq3[k][p] <= saturate(turned_q, -128, 127);
        end
        ep3[k] <= ep2[k];
      end

      // R4: turn by each candidate and keep the slip reference
      if (v3r) begin
        for (int p = 0; p < 2; p++) begin
          int i6, q6;
          i6 = ri3[k][p] >>> 2;
          q6 = rq3[k][p] >>> 2;
          for (int c = 0; c < 4; c++) begin
            int offset, g, t, sg;
            offset = candidate(c);
            sg = (offset < 0) ? -1 : 1;
            g = int'(COS_TABLE[offset * sg]);
            t = int'(SIN_TABLE[offset * sg]);
            tx4[k][p][c] <= (i6 * g + sg * q6 * t) >>> 6;
            ty4[k][p][c] <= (q6 * g - sg * i6 * t) >>> 6;
          end
          // Turn Y's decision by a quarter, so that only a known reference agrees
          slip_ref[k][2*p+1] <= (p == 0) ? (ri3[k][p] >= 0) : (rq3[k][p] < 0);
          slip_ref[k][2*p] <= (p == 0) ? (rq3[k][p] >= 0) : (ri3[k][p] >= 0);
        end
        ri4[k] <= ri3[k];
        rq4[k] <= rq3[k];
        ep4[k] <= ep3[k];
      end

      // R5: measure distances and the quadrant error
      if (v4r) begin
        int qe_x, qe_y;
        for (int c = 0; c < 4; c++) begin
          int sum;
          sum = 0;
          for (int p = 0; p < 2; p++) begin
            sum += (tx4[k][p][c] - slice6(tx4[k][p][c])) ** 2;
            sum += (ty4[k][p][c] - slice6(ty4[k][p][c])) ** 2;
          end
          dist5[k][c] <= sum;
        end
        qe_x = (quadrant(ri4[k][0], rq4[k][0]) - reference_quadrant(slip_ref[k], 0)) & 3;
        qe_y = (quadrant(ri4[k][1], rq4[k][1]) - reference_quadrant(slip_ref[k], 1)) & 3;
        qe5[k] <= (qe_x == qe_y) ? qe_x : 0;
        check5[k] <= (qe_x == qe_y);
        ri5[k] <= ri4[k];
        rq5[k] <= rq4[k];
        ep5[k] <= ep4[k];
      end

      // R6: decide, turn on a slip or a reference and drive the output
      slip_out[k] <= 1'b0;
      if (v5r) begin
        int best, nt, no, nq, slip, error;
        bit threshold_turn;
        best = 0;
        for (int c = 1; c < 4; c++) if (dist5[k][c] < dist5[k][best]) best = c;
        nt = base[k] + candidate(best);
        no = nt >>> TRACK_FRAC;
        slip = 1;
        threshold_turn = 0;
        // A reference's error counts the turns decided since its angle was taken
        error = check5[k] ? (qe5[k] + qc[k] - ep5[k]) & 3 : qe5[k];
        if (error != 0) begin
          nq = qc[k] - error;
          rq[k] <= (rq[k] + error) & 3;
        end else if (no > int'(threshold_p)) begin
          nt -= TRACK_QUARTER;
          nq = qc[k] + 1;
          threshold_turn = 1;
        end else if (no < -int'(threshold_p)) begin
          nt += TRACK_QUARTER;
          nq = qc[k] - 1;
          threshold_turn = 1;
        end else begin
          nq = qc[k];
          slip = 0;
        end
        track[k] <= track_register(nt);
        qc[k] <= nq & 3;
        if (remove) rate[k] <= clamp(rate[k] + candidate(best), RATE_MAX);
        own += candidate(best);
        if (threshold_turn) begin
          fo[k] <= 0;
          rate[k] <= 0;
        end
        slip_out[k] <= slip[0];
        for (int p = 0; p < 2; p++) begin
          int out_i, out_q;
          rotate_quarter(ri5[k][p], rq5[k][p], nq - ep5[k], 127, out_i, out_q);
          sym_out[16*(2*k+p) +: 16] <= {8'(out_i), 8'(out_q)};
        end
      end else begin
        track[k] <= track_register(base[k]);
      end
      if (v0) ue[k] <= uk0[k];
      own_steps[k] <= own;

      // Clear the refinement state in reset, valid or not
      if (reset) begin
        track[k] <= 0;
        qc[k] <= 0;
        rq[k] <= 0;
        ue[k] <= 0;
        acc[k] <= 0;
        pend_give[k] <= 0;
        pend_own[k] <= 0;
        rate[k] <= 0;
        fo[k] <= 0;
        angle_known[k] <= 1'b0;
        given_outside[k] <= 1'b0;
        outside_last[k] <= 1'b0;
        slip_out[k] <= 1'b0;
      end
    end
  end

endmodule
