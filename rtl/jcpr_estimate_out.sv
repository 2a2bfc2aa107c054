// Estimate delay

module jcpr_estimate_out
  import jcpr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [4:0]                            centre,
  input  logic [EST_W-1:0]                      common_estimate,
  output logic [EST_W-1:0]                      est
);

  localparam int TAPS = HALF_MAX + 1;
  localparam int SEARCH_STAGES = 3;

  logic [TAPS:1][EST_W-1:0]         delay_line;
  logic [SEARCH_STAGES:1][4:0]      centre_search;
  logic [TAPS:1][4:0]               centre_line;
  logic [4:0]                       tap_centre;
  logic [4:0]                       due_centre;
  logic [4:0]                       next_centre;
  logic [EST_W-1:0]                 tapped;

  // Shift the estimate
  always @(posedge clk) begin
    delay_line <= {delay_line[TAPS-1:1], common_estimate};
  end

  // Carry each estimate's window middle beside it
  // The middle is delayed through the three stages of the minimum search and unwrap.
  always @(posedge clk) begin
    if (!rst_n) begin
      centre_search <= {SEARCH_STAGES{5'(HALF_RESET)}};
      centre_line <= {TAPS{5'(HALF_RESET)}};
    end else begin
      centre_search <= {centre_search[SEARCH_STAGES-1:1], centre};
      centre_line <= {centre_line[TAPS-1:1], centre_search[SEARCH_STAGES]};
    end
  end

  // Move the tap one stage an edge toward the estimate's own
  // An estimate whose window middle lies at h is due at stage 17 - h. When the middle moves
  // forward, the estimate before it is held for one edge, and when it moves back, one is passed.
  always_comb begin
    due_centre = centre_line[TAPS];
    for (int k = 1; k < TAPS; k++) begin
      if (tap_centre == 5'(TAPS - k)) begin
        due_centre = centre_line[k];
      end
    end
    if (due_centre < tap_centre) begin
      next_centre = tap_centre - 5'd1;
    end else if (due_centre > tap_centre) begin
      next_centre = tap_centre + 5'd1;
    end else begin
      next_centre = tap_centre;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      tap_centre <= 5'(HALF_RESET);
    end else begin
      tap_centre <= next_centre;
    end
  end

  // Tap by 17 - h
  // A wider window returns its estimate later, so the tap shortens by h and every partition
  // receives the estimate 22 edges after the centre of its window.
  always_comb begin
    tapped = delay_line[TAPS];
    for (int k = 1; k < TAPS; k++) begin
      if (next_centre == 5'(TAPS - k)) begin
        tapped = delay_line[k];
      end
    end
  end

  always @(posedge clk) begin
    est <= tapped;
  end

endmodule
