// Carrier phase recovery partition

module jcpr_part
  import jcpr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [127:0]             sym_in,
  input  logic                     valid_in,
  input  logic                     strobe_in,
  output logic [PART_METRIC_W-1:0] metric_out,
  input  logic [EST_W-1:0]         est_in,
  input  logic [19:0]              align_delay,
  input  logic [6:0]               threshold,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]               part_index,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                     scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]               scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]               scan_out,
  output logic [127:0]             sym_out,
  output logic                     valid_out,
  output logic                     strobe_out,
  output logic [3:0]               slip_out
);

  localparam int SUBCARRIERS = SUBCARRIERS_PER_PART;

  // Chains are stitched after placement
  assign scan_out = 4'd0;

  // Register the reset for the partition logic
  logic reset_n;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Input register
  logic input_clock;
  logic [127:0] sym_p;
  logic valid_p;
  logic strobe_p;
  logic [SUBCARRIERS-1:0][4:0] delay_p;
  logic [6:0] threshold_p;
  logic [EST_W-1:0] est_p;

  jcpr_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gclk        (input_clock)
  );

  always @(posedge input_clock) begin
    sym_p <= sym_in;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      valid_p <= 1'b0;
      strobe_p <= 1'b0;
    end else begin
      valid_p <= valid_in;
      strobe_p <= strobe_in;
    end
  end

  always @(posedge clk) begin
    delay_p <= align_delay;
    threshold_p <= threshold;
    est_p <= est_in;
  end

  // Search valid
  logic v2;
  logic v3;
  logic mv;

  always @(posedge clk) begin
    if (!reset_n) begin
      v2 <= 1'b0;
      v3 <= 1'b0;
      mv <= 1'b0;
    end else begin
      v2 <= valid_p;
      v3 <= v2;
      mv <= v3;
    end
  end

  // Search lanes and metric alignment
  logic [SUBCARRIERS-1:0][ANGLES-1:0][METRIC_W-1:0] metric;
  logic [SUBCARRIERS-1:0][ANGLES-1:0][METRIC_W-1:0] aligned;
  logic [SUBCARRIERS-1:0] aligned_valid;

  for (genvar k = 0; k < SUBCARRIERS; k++) begin : g_subcarrier
    jcpr_search_lane u_lane (
      .clk    (clk),
      .symbol (sym_p[32*k +: 32]),
      .valid  (v3),
      .metric (metric[k])
    );

    jcpr_metric_align u_align (
      .clk           (clk),
      .rst_n         (reset_n),
      .metric        (metric[k]),
      .metric_valid  (mv),
      .delay         (delay_p[k]),
      .aligned       (aligned[k]),
      .aligned_valid (aligned_valid[k])
    );
  end

  // Partition sum
  logic [PART_METRIC_W-1:0] metric_sum;

  always_comb begin
    metric_sum = '0;
    for (int i = 0; i < ANGLES; i++) begin
      metric_sum[i*PART_SUM_W +: PART_SUM_W] = PART_SUM_W'(aligned[0][i]) + PART_SUM_W'(aligned[1][i])
                                             + PART_SUM_W'(aligned[2][i]) + PART_SUM_W'(aligned[3][i]);
    end
    metric_sum[ANGLES*PART_SUM_W] = |aligned_valid;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      metric_out <= '0;
    end else begin
      metric_out <= metric_sum;
    end
  end

  // Symbol, valid and estimate delay lines
  logic [127:0] sym_delayed;
  logic valid_next;
  logic v0;
  logic s0;
  logic [SUBCARRIERS-1:0][EST_W-1:0] est_tap;

  jcpr_symbol_delay u_symbol_delay (
    .clk     (clk),
    .rst_n   (reset_n),
    .symbol  (sym_p),
    .delayed (sym_delayed)
  );

  jcpr_valid_delay u_valid_delay (
    .clk            (clk),
    .rst_n          (reset_n),
    .valid          (valid_p),
    .strobe         (strobe_p),
    .valid_next     (valid_next),
    .valid_delayed  (v0),
    .strobe_delayed (s0)
  );

  jcpr_estimate_delay u_estimate_delay (
    .clk      (clk),
    .estimate (est_p),
    .delay    (delay_p),
    .tap      (est_tap)
  );

  // Refinement valid and strobe
  logic [5:1] refine_valid;
  logic [5:1] refine_strobe;

  always @(posedge clk) begin
    if (!reset_n) begin
      refine_valid <= '0;
      refine_strobe <= '0;
      valid_out <= 1'b0;
      strobe_out <= 1'b0;
    end else begin
      refine_valid <= {refine_valid[4:1], v0};
      refine_strobe <= {refine_strobe[4:1], s0};
      valid_out <= refine_valid[5];
      strobe_out <= refine_strobe[5];
    end
  end

  // Count edges until the estimates come from full windows
  // Until then an estimate can be the window's hold value after reset, so the
  // refinement follows the estimate and removes no steps.
  localparam int SETTLE_W = $clog2(SETTLE_EDGES + 1);
  logic [SETTLE_W-1:0] settle_count;
  logic settled;

  always @(posedge clk) begin
    if (!reset_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign settled = (settle_count == SETTLE_W'(SETTLE_EDGES));

  // Remove steps only against an estimate taken after settling
  logic step_ready;
  logic remove_steps;

  always @(posedge clk) begin
    if (!reset_n) begin
      step_ready <= 1'b0;
    end else if (v0) begin
      step_ready <= settled;
    end
  end

  assign remove_steps = settled & step_ready;

  // Gate each refinement stage by the valid bit entering it
  logic [6:0] stage_enable;
  logic [6:0] stage_clock;

  assign stage_enable = {refine_valid, v0, valid_next};

  for (genvar stage = 0; stage < 7; stage++) begin : g_stage
    jcpr_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gclk        (stage_clock[stage])
    );
  end

  // Refinement and output register
  for (genvar k = 0; k < SUBCARRIERS; k++) begin : g_refine
    jcpr_refine u_refine (
      .clk         (clk),
      .rst_n       (reset_n),
      .stage_clock (stage_clock),
      .angle_valid (v0),
      .remove_steps (remove_steps),
      .valid       (refine_valid[5]),
      .symbol      (sym_delayed[32*k +: 32]),
      .estimate    (est_tap[k]),
      .threshold   (threshold_p),
      .sym_out     (sym_out[32*k +: 32]),
      .slip_out    (slip_out[k])
    );
  end

endmodule
