// Centred window sums

module jcpr_window
  import jcpr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [4:0]                            half,
  input  logic                                  restart,
  input  logic [ANGLES-1:0][JOINT_W-1:0]        joint_next,
  input  logic                                  joint_valid_next,
  input  logic [ANGLES-1:0][JOINT_W-1:0]        joint,
  input  logic                                  joint_valid,
  output logic [ANGLES-1:0][WINDOW_W-1:0]       window_sum,
  output logic                                  hold
);

  localparam int LOW_ANGLES = (ANGLES + 1) / 2;
  localparam int HIGH_ANGLES = ANGLES - LOW_ANGLES;
  localparam int LOW_VALID_BIT = LOW_ANGLES * JOINT_W;

  logic [5:0]  wp;
  logic [5:0]  write_address;
  logic [5:0]  read_address;
  logic [63:0] low_write;
  logic [63:0] high_write;
  logic [63:0] low_read;
  logic [63:0] high_read;
  logic [5:0]  length;
  logic        full;
  logic [ANGLES-1:0][JOINT_W-1:0] leaving;
  logic        leaving_valid;
  logic [5:0]  fill;
  logic [5:0]  fill_next;
  logic [5:0]  vcount;
  logic [5:0]  vcount_next;

  // Advance the history pointer
  always @(posedge clk) begin
    if (!rst_n) begin
      wp <= '0;
    end else begin
      wp <= wp + 6'd1;
    end
  end

  // Address the history
  // A word is written at the pointer's new value, so the J word taken on the last reset edge
  // lands at address 0, where the first full window after reset reads it back.
  assign write_address = rst_n ? wp + 6'd1 : 6'd0;
  assign read_address = wp - {half, 1'b0};

  // Pack the history words
  always_comb begin
    low_write = '0;
    high_write = '0;
    for (int i = 0; i < LOW_ANGLES; i++) begin
      low_write[i * JOINT_W +: JOINT_W] = joint_next[i];
    end
    low_write[LOW_VALID_BIT] = joint_valid_next;
    for (int i = 0; i < HIGH_ANGLES; i++) begin
      high_write[i * JOINT_W +: JOINT_W] = joint_next[LOW_ANGLES + i];
    end
  end

  // History memories
  // Each J word is written on the edge that registers it and read back 2h + 1 edges later,
  // between 1 and 33 cycles, so a read never meets the write of its own address.
  jcpr_ram_64x64 u_hist0 (
    .clk   (clk),
    .wen   (1'b1),
    .waddr (write_address),
    .wdata (low_write),
    .ren   (rst_n),
    .raddr (read_address),
    .rdata (low_read)
  );

  jcpr_ram_64x64 u_hist1 (
    .clk   (clk),
    .wen   (1'b1),
    .waddr (write_address),
    .wdata (high_write),
    .ren   (rst_n),
    .raddr (read_address),
    .rdata (high_read)
  );

  // Select the leaving word
  assign length = {half, 1'b1};
  assign full = (fill == length);

  always_comb begin
    for (int i = 0; i < LOW_ANGLES; i++) begin
      leaving[i] = full ? low_read[i * JOINT_W +: JOINT_W] : '0;
    end
    for (int i = 0; i < HIGH_ANGLES; i++) begin
      leaving[LOW_ANGLES + i] = full ? high_read[i * JOINT_W +: JOINT_W] : '0;
    end
  end

  assign leaving_valid = full & low_read[LOW_VALID_BIT];

  // Count filled and valid words
  assign fill_next = full ? fill : fill + 6'd1;
  assign vcount_next = vcount + 6'(joint_valid) - 6'(leaving_valid);

  // Update the sums
  always @(posedge clk) begin
    if (!rst_n || restart) begin
      window_sum <= '0;
      fill <= '0;
      vcount <= '0;
      hold <= 1'b1;
    end else begin
      for (int i = 0; i < ANGLES; i++) begin
        window_sum[i] <= window_sum[i] + WINDOW_W'(joint[i]) - WINDOW_W'(leaving[i]);
      end
      fill <= fill_next;
      vcount <= vcount_next;
      hold <= (fill_next < length) || (vcount_next == 6'd0);
    end
  end

endmodule
