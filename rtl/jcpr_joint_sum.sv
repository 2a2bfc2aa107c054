// Joint metric sum

module jcpr_joint_sum
  import jcpr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [3:0][PART_METRIC_W-1:0]         part_metric,
  output logic [ANGLES-1:0][JOINT_W-1:0]        joint_next,
  output logic                                  joint_valid_next,
  output logic [ANGLES-1:0][JOINT_W-1:0]        joint,
  output logic                                  joint_valid
);

  localparam int PAIR_W = PART_SUM_W + 1;
  localparam int VALID_BIT = ANGLES * PART_SUM_W;

  logic [1:0][ANGLES-1:0][PAIR_W-1:0] pair_sum;
  logic [1:0]                         pair_valid;

  // Add partitions 0 + 1 and 2 + 3
  always @(posedge clk) begin
    if (!rst_n) begin
      pair_sum <= '0;
      pair_valid <= '0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        for (int i = 0; i < ANGLES; i++) begin
          pair_sum[pair][i] <= PAIR_W'(part_metric[2 * pair][i * PART_SUM_W +: PART_SUM_W])
                             + PAIR_W'(part_metric[2 * pair + 1][i * PART_SUM_W +: PART_SUM_W]);
        end
        pair_valid[pair] <= part_metric[2 * pair][VALID_BIT] | part_metric[2 * pair + 1][VALID_BIT];
      end
    end
  end

  // Add the two pairs
  always_comb begin
    for (int i = 0; i < ANGLES; i++) begin
      joint_next[i] = JOINT_W'(pair_sum[0][i]) + JOINT_W'(pair_sum[1][i]);
    end
  end

  assign joint_valid_next = pair_valid[0] | pair_valid[1];

  // Register the joint metric
  always @(posedge clk) begin
    if (!rst_n) begin
      joint <= '0;
      joint_valid <= 1'b0;
    end else begin
      joint <= joint_next;
      joint_valid <= joint_valid_next;
    end
  end

endmodule
