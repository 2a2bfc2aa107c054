// Quadrant unwrap

module jcpr_unwrap
  import jcpr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [ANGLES-1:0]                     min_mask,
  input  logic                                  mask_hold,
  output logic [EST_W-1:0]                      common_estimate
);

  localparam int IDX_W = $clog2(ANGLES);
  localparam int STEP_W = IDX_W + 3;

  logic [IDX_W-1:0]         idx;
  logic [1:0]               quad;
  logic [IDX_W-1:0]         lowest;
  logic                     kept;
  logic [IDX_W-1:0]         chosen;
  logic signed [STEP_W-1:0] step;

  // Find the lowest minimum
  always_comb begin
    lowest = '0;
    for (int i = ANGLES - 1; i >= 0; i--) begin
      if (min_mask[i]) begin
        lowest = IDX_W'(i);
      end
    end
  end

  // Keep the index on a tie
  always_comb begin
    kept = 1'b0;
    for (int i = 0; i < ANGLES; i++) begin
      if (idx == IDX_W'(i)) begin
        kept = min_mask[i];
      end
    end
  end

  assign chosen = kept ? idx : lowest;
  assign step = STEP_W'(chosen) - STEP_W'(idx);

  // Count quadrant slips
  // A jump of more than half a quadrant is taken as a slip, so the count moves against it.
  always @(posedge clk) begin
    if (!rst_n) begin
      idx <= '0;
      quad <= '0;
    end else if (!mask_hold) begin
      if (2 * step > ANGLES) begin
        quad <= quad - 2'd1;
      end else if (2 * step < -ANGLES) begin
        quad <= quad + 2'd1;
      end
      idx <= chosen;
    end
  end

  // Form the common estimate
  assign common_estimate = EST_W'(quad) * EST_W'(ANGLES) + EST_W'(idx);

endmodule
