// Reset synchronizer

module jcpr_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic reset_first;
  logic reset_second;

  // Assert asynchronously, release on the clock. These two flops stay off the scan chains.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      reset_first <= 1'b0;
      reset_second <= 1'b0;
    end else begin
      reset_first <= 1'b1;
      reset_second <= reset_first;
    end
  end

  // Hold the reset inactive in scan
  assign rst_n_out = scan_mode ? 1'b1 : reset_second;

endmodule
