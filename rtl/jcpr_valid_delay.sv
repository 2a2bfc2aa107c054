// Valid and strobe delay line

module jcpr_valid_delay (
  input  logic clk,
  input  logic rst_n,
  input  logic valid,
  input  logic strobe,
  output logic valid_next,
  output logic valid_delayed,
  output logic strobe_delayed
);

  localparam int STAGES = 63;

  logic [STAGES-1:0] valid_line;
  logic [STAGES-1:0] strobe_line;

  // Shift valid and strobe
  always @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
      strobe_line <= '0;
    end else begin
      valid_line <= {valid_line[STAGES-2:0], valid};
      strobe_line <= {strobe_line[STAGES-2:0], strobe};
    end
  end

  // Tap the last stage and its input
  assign valid_next = valid_line[STAGES-2];
  assign valid_delayed = valid_line[STAGES-1];
  assign strobe_delayed = strobe_line[STAGES-1];

endmodule
