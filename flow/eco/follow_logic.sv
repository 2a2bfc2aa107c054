// Store restart of the follow ECO

module jcpr_follow_eco
  import jcpr_pkg::*;
(
  input  logic                    reset_n_inverted,
  input  logic                    v0_inverted,
  input  logic                    step_ready_inverted,
  input  logic [6:0]              settle_count_inverted,
  input  logic [3:0][7:0]         store_inverted,
  input  logic [3:0][EST_W+1:0]   step_inverted,
  input  logic [3:0][7:0]         store_d,
  output logic [3:0][7:0]         store_d_new
);

  // Load the store only as the base does
  // The flops offer only inverted outputs.
  logic enable;

  assign enable = ~reset_n_inverted & ~v0_inverted & ~step_ready_inverted
                & (~settle_count_inverted == 7'(SETTLE_EDGES));

  // Start the store again on a step against what it holds
  // Every other load keeps the base's own data input.
  for (genvar k = 0; k < 4; k++) begin : g_subcarrier
    logic signed [EST_W+1:0] du;
    logic signed [7:0] held;
    logic signed [7:0] restart;
    logic against;

    assign du = ~step_inverted[k];
    assign held = ~store_inverted[k];
    assign against = (du > 0 && held < 0) || (du < 0 && held > 0);

    assign restart = (du > 0) ? 8'sd64 : -8'sd64;

    assign store_d_new[k] = (enable && against) ? restart : store_d[k];
  end

endmodule
