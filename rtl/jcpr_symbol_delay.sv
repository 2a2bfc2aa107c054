// Symbol delay line

module jcpr_symbol_delay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] symbol,
  output logic [127:0] delayed
);

  // Words are read 61 edges after they are written
  localparam logic [6:0] READ_DISTANCE = 7'd61;

  logic [6:0] wp;
  logic [6:0] read_address;

  // Advance the write pointer
  always @(posedge clk) begin
    if (!rst_n) begin
      wp <= 7'd0;
    end else begin
      wp <= wp + 7'd1;
    end
  end

  assign read_address = wp - READ_DISTANCE;

  // Subcarriers 0 and 1, then 2 and 3
  for (genvar half = 0; half < 2; half++) begin : g_memory
    jcpr_ram_128x64 u_memory (
      .clk   (clk),
      .wen   (1'b1),
      .waddr (wp),
      .wdata (symbol[64*half +: 64]),
      .ren   (1'b1),
      .raddr (read_address),
      .rdata (delayed[64*half +: 64])
    );
  end

endmodule
