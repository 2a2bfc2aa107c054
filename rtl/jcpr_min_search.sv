// Window minimum search

module jcpr_min_search
  import jcpr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [ANGLES-1:0][WINDOW_W-1:0]       window_sum,
  input  logic                                  hold,
  output logic [ANGLES-1:0]                     min_mask,
  output logic                                  mask_hold
);

  // Bit k of lower[i] is set when another angle (k, or k + 1 from i on) has a smaller sum than i
  logic [ANGLES-1:0][ANGLES-2:0] lower;
  logic                          compare_hold;

  // Compare every pair of sums
  always @(posedge clk) begin
    if (!rst_n) begin
      lower <= '0;
      compare_hold <= 1'b1;
    end else begin
      for (int i = 0; i < ANGLES; i++) begin
        for (int k = 0; k < ANGLES - 1; k++) begin
          lower[i][k] <= window_sum[(k < i) ? k : k + 1] < window_sum[i];
        end
      end
      compare_hold <= hold;
    end
  end

  // Mark the minima
  always @(posedge clk) begin
    if (!rst_n) begin
      min_mask <= '0;
      mask_hold <= 1'b1;
    end else begin
      for (int i = 0; i < ANGLES; i++) begin
        min_mask[i] <= ~|lower[i];
      end
      mask_hold <= compare_hold;
    end
  end

endmodule
