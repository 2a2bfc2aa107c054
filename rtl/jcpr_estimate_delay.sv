// Estimate delay line

module jcpr_estimate_delay
  import jcpr_pkg::*;
(
  input  logic                                       clk,
  input  logic [EST_W-1:0]                           estimate,
  input  logic [SUBCARRIERS_PER_PART-1:0][4:0]       delay,
  output logic [SUBCARRIERS_PER_PART-1:0][EST_W-1:0] tap
);

  localparam int STAGES = DELAY_MAX;

  logic [STAGES-1:0][EST_W-1:0] line;

  // Shift the estimate
  always @(posedge clk) begin
    line <= {line[STAGES-2:0], estimate};
  end

  // Select each subcarrier's stage by its delay
  // A delay of 31 never arrives, and it takes the input as 30 does so that every index stays in range.
  always_comb begin
    for (int k = 0; k < SUBCARRIERS_PER_PART; k++) begin
      tap[k] = estimate;
      for (int stage = 1; stage <= STAGES; stage++) begin
        if (delay[k] == 5'(STAGES - stage)) begin
          tap[k] = line[stage-1];
        end
      end
    end
  end

endmodule
