// Metric alignment of one subcarrier

module jcpr_metric_align
  import jcpr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [ANGLES-1:0][METRIC_W-1:0] metric,
  input  logic                            metric_valid,
  input  logic [4:0]                      delay,
  output logic [ANGLES-1:0][METRIC_W-1:0] aligned,
  output logic                            aligned_valid
);

  localparam int WORD_W = ANGLES * METRIC_W + 1;

  logic [4:0] wp;
  logic [4:0] written;
  logic [4:0] ra;
  logic [4:0] read_delay;
  logic read_written;
  logic [45:0] write_word;
  // verilator lint_off UNUSEDSIGNAL
  logic [45:0] read_word;
  // verilator lint_on UNUSEDSIGNAL

  // Advance the write pointer and written count
  always @(posedge clk) begin
    if (!rst_n) begin
      wp <= 5'd0;
      written <= 5'd0;
    end else begin
      wp <= wp + 5'd1;
      if (written != 5'd31) begin
        written <= written + 5'd1;
      end
    end
  end

  // Store every word, during reset as well
  assign write_word = 46'({metric_valid, metric});

  jcpr_ram_32x46 u_memory (
    .clk   (clk),
    .wen   (1'b1),
    .waddr (wp),
    .wdata (write_word),
    .ren   (1'b1),
    .raddr (ra),
    .rdata (read_word)
  );

  // Form the read address
  always @(posedge clk) begin
    ra <= wp - delay;
    read_delay <= delay;
  end

  // Check that the word was written since reset
  always @(posedge clk) begin
    read_written <= written > read_delay;
  end

  // Register the aligned word
  always @(posedge clk) begin
    if (!rst_n) begin
      {aligned_valid, aligned} <= '0;
    end else if (read_written) begin
      {aligned_valid, aligned} <= read_word[WORD_W-1:0];
    end else begin
      {aligned_valid, aligned} <= '0;
    end
  end

endmodule
