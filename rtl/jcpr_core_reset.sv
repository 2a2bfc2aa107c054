// Core reset pipeline

module jcpr_core_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic part_rst_n,
  output logic top_rst_n
);

  logic sync_rst_n;
  logic stage_first;
  logic stage_second;
  logic stage_top;

  // Synchronize the release
  jcpr_reset_sync u_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (sync_rst_n)
  );

  // Pipeline the synchronized reset
  // Every partition registers its rst_n once more, so the top's own logic takes the reset one
  // stage after the partition pins and both levels leave reset on the same edge.
  always @(posedge clk) begin
    stage_first <= sync_rst_n;
    stage_second <= stage_first;
    stage_top <= stage_second;
  end

  assign part_rst_n = stage_second;
  assign top_rst_n = stage_top;

endmodule
