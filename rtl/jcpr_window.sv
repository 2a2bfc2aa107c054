// Centred window sums

module jcpr_window
  import jcpr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [4:0]                            half,
  input  logic [ANGLES-1:0][JOINT_W-1:0]        joint_next,
  input  logic                                  joint_valid_next,
  input  logic [ANGLES-1:0][JOINT_W-1:0]        joint,
  input  logic                                  joint_valid,
  output logic [ANGLES-1:0][WINDOW_W-1:0]       window_sum,
  output logic [4:0]                            centre,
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
  logic [ANGLES-1:0][JOINT_W-1:0] leaving;
  logic        leaving_valid;
  logic [5:0]  fill;
  logic [5:0]  fill_next;
  logic [5:0]  vcount;
  logic [5:0]  vcount_next;
  logic        growing;
  logic        refilling;
  logic        refill_done;
  logic        refill_over;
  logic [5:0]  step_length;
  logic [ANGLES-1:0][WINDOW_W-1:0] refill_sum;
  logic [5:0]  refill_fill;
  logic [5:0]  refill_vcount;
  logic        filled;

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
  // lands at address 0, where the first full window after reset reads it back. The read
  // fetches the oldest word that the sums will hold after this edge, ready to leave on the next.
  assign write_address = rst_n ? wp + 6'd1 : 6'd0;
  assign read_address = wp - fill_next + 6'd1;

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
  // Each J word is written on the edge that registers it and read back as it leaves the
  // sums, between 1 and 33 cycles later, so a read never meets the write of its own address.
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
  // A window shorter than 2h + 1 grows in place, because no word leaves until it is full.
  assign length = {half, 1'b1};
  assign growing = (fill < length);

  always_comb begin
    for (int i = 0; i < LOW_ANGLES; i++) begin
      leaving[i] = growing ? '0 : low_read[i * JOINT_W +: JOINT_W];
    end
    for (int i = 0; i < HIGH_ANGLES; i++) begin
      leaving[LOW_ANGLES + i] = growing ? '0 : high_read[i * JOINT_W +: JOINT_W];
    end
  end

  assign leaving_valid = !growing & low_read[LOW_VALID_BIT];

  // Refill a window longer than 2h + 1
  // The old window keeps sliding at its own length while the refill sums collect the newest
  // words, which then replace it, so that the estimate never stands. Each refill is two words
  // shorter than the window, so the middle moves forward one word at a time.
  assign refilling = (fill > length);
  assign step_length = (fill > length + 6'd2) ? fill - 6'd2 : length;
  assign refill_done = refilling && (refill_fill + 6'd1 == step_length);
  assign refill_over = refill_fill + 6'd1 > step_length;

  // Count filled and valid words
  assign fill_next = refill_done ? step_length : (growing ? fill + 6'd1 : fill);
  assign vcount_next = refill_done ? refill_vcount + 6'(joint_valid)
                                   : vcount + 6'(joint_valid) - 6'(leaving_valid);

  // Update the sums
  // Only the first fill after reset holds the estimate.
  always @(posedge clk) begin
    if (!rst_n) begin
      window_sum <= '0;
      fill <= '0;
      vcount <= '0;
      hold <= 1'b1;
      filled <= 1'b0;
    end else begin
      for (int i = 0; i < ANGLES; i++) begin
        window_sum[i] <= refill_done ? refill_sum[i] + WINDOW_W'(joint[i])
                                     : window_sum[i] + WINDOW_W'(joint[i]) - WINDOW_W'(leaving[i]);
      end
      fill <= fill_next;
      vcount <= vcount_next;
      hold <= ((fill_next < length) && !filled) || (vcount_next == 6'd0);
      filled <= filled || !(fill_next < length);
    end
  end

  // Locate the middle of the window
  // Until the first fill after reset the estimate holds, and the register's h stands in.
  assign centre = filled ? fill[5:1] : half;

  // Collect the refill sums
  always @(posedge clk) begin
    if (!rst_n || !refilling || refill_done || refill_over) begin
      refill_sum <= '0;
      refill_fill <= '0;
      refill_vcount <= '0;
    end else begin
      for (int i = 0; i < ANGLES; i++) begin
        refill_sum[i] <= refill_sum[i] + WINDOW_W'(joint[i]);
      end
      refill_fill <= refill_fill + 6'd1;
      refill_vcount <= refill_vcount + 6'(joint_valid);
    end
  end

endmodule
