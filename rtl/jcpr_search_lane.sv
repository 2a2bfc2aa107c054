// Search lane of one subcarrier

module jcpr_search_lane
  import jcpr_pkg::*;
(
  input  logic                            clk,
  input  logic [31:0]                     symbol,
  input  logic                            valid,
  output logic [ANGLES-1:0][METRIC_W-1:0] metric
);

  // Test angle coefficients
  function automatic logic [ANGLES-1:0][7:0] angle_table(input bit sine);
    logic [ANGLES-1:0][7:0] values;
    for (int angle = 0; angle < ANGLES; angle++) begin
      values[angle] = 8'(sine ? fine_sin(8 * angle) : fine_cos(8 * angle));
    end
    return values;
  endfunction

  localparam logic [ANGLES-1:0][7:0] ANGLE_COS = angle_table(1'b0);
  localparam logic [ANGLES-1:0][7:0] ANGLE_SIN = angle_table(1'b1);

  // Square the distance to the nearest 6-bit level
  function automatic logic [8:0] squared_error(input logic [6:0] value);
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
    return 9'(error * error);
  endfunction

  // Rotate by every test angle
  logic [1:0][ANGLES-1:0][6:0] x_next;
  logic [1:0][ANGLES-1:0][6:0] y_next;
  logic [1:0][ANGLES-1:0][6:0] x;
  logic [1:0][ANGLES-1:0][6:0] y;
  logic signed [13:0] scaled_i;
  logic signed [13:0] scaled_q;
  logic signed [13:0] cosine;
  logic signed [13:0] sine;
  logic signed [13:0] turned_i;
  logic signed [13:0] turned_q;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      scaled_i = 14'(signed'(symbol[16*p+15 -: 6]));
      scaled_q = 14'(signed'(symbol[16*p+7 -: 6]));
      for (int i = 0; i < ANGLES; i++) begin
        cosine = 14'(ANGLE_COS[i]);
        sine = 14'(ANGLE_SIN[i]);
        turned_i = scaled_i * cosine + scaled_q * sine;
        turned_q = scaled_q * cosine - scaled_i * sine;
        x_next[p][i] = 7'(turned_i >>> 6);
        y_next[p][i] = 7'(turned_q >>> 6);
      end
    end
  end

  always @(posedge clk) begin
    x <= x_next;
    y <= y_next;
  end

  // Square the slicer errors
  logic [1:0][ANGLES-1:0][8:0] error_i_next;
  logic [1:0][ANGLES-1:0][8:0] error_q_next;
  logic [1:0][ANGLES-1:0][8:0] error_i;
  logic [1:0][ANGLES-1:0][8:0] error_q;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < ANGLES; i++) begin
        error_i_next[p][i] = squared_error(x[p][i]);
        error_q_next[p][i] = squared_error(y[p][i]);
      end
    end
  end

  always @(posedge clk) begin
    error_i <= error_i_next;
    error_q <= error_q_next;
  end

  // Sum both polarizations into the metric
  logic [ANGLES-1:0][METRIC_W-1:0] metric_next;
  logic [10:0] error_sum;

  // The sum of four squares is at most 1764 and fits the metric after the shift at every ANGLES, so no saturation is built.
  always_comb begin
    for (int i = 0; i < ANGLES; i++) begin
      error_sum = 11'(error_i[0][i]) + 11'(error_q[0][i]) + 11'(error_i[1][i]) + 11'(error_q[1][i]);
      metric_next[i] = valid ? METRIC_W'(error_sum >> METRIC_SHIFT) : '0;
    end
  end

  always @(posedge clk) begin
    metric <= metric_next;
  end

endmodule
