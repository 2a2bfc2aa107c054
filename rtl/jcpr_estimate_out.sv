// Estimate delay

module jcpr_estimate_out
  import jcpr_pkg::*;
(
  input  logic                                  clk,
  input  logic [4:0]                            half,
  input  logic [EST_W-1:0]                      common_estimate,
  output logic [EST_W-1:0]                      est
);

  localparam int TAPS = HALF_MAX + 1;

  logic [TAPS:1][EST_W-1:0] delay_line;
  logic [EST_W-1:0]         tapped;

  // Shift the estimate
  always @(posedge clk) begin
    delay_line <= {delay_line[TAPS-1:1], common_estimate};
  end

  // Tap by 17 - h
  // A wider window returns its estimate later, so the tap shortens by h and every partition
  // receives the estimate 22 edges after the centre of its window.
  always_comb begin
    tapped = delay_line[TAPS];
    for (int k = 1; k < TAPS; k++) begin
      if (half == 5'(TAPS - k)) begin
        tapped = delay_line[k];
      end
    end
  end

  always @(posedge clk) begin
    est <= tapped;
  end

endmodule
