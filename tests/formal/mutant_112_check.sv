// Mutant 112 check, bound into the partition

module mutant_112_check
  import jcpr_pkg::*;
#(
  parameter int SETTLE_W = $clog2(SETTLE_EDGES + 1)
)
(
  input logic                clk,
  input logic                reset_n,
  input logic [SETTLE_W-1:0] settle_count,
  input logic                settled
);

  // The RTL's count with bit 2 replaced by bit 2 xor bit 0
  // The map is its own inverse and fixes SETTLE_EDGES, which is even.
  function automatic logic [SETTLE_W-1:0] reordered(input logic [SETTLE_W-1:0] count);
    logic [SETTLE_W-1:0] value;
    value = count;
    value[2] = count[2] ^ count[0];
    return value;
  endfunction

  // Set by the first edge with the registered reset low
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The mutant's counter, by the mutant's rule
  logic [SETTLE_W-1:0] mutant_count;
  logic mutant_settled;

  assign mutant_settled = (mutant_count == SETTLE_W'(SETTLE_EDGES));

  always @(posedge clk) begin
    if (!reset_n) begin
      mutant_count <= '0;
    end else if (!mutant_settled) begin
      mutant_count <= (mutant_count ^ SETTLE_W'(4)) + 1'b1;
    end
  end

  // The ghost holds the reordered count, and both compares agree
  // The negative run claims the ghost holds the RTL's count itself.
  always @* begin
    if (reset_seen) begin
`ifdef WRONG_INVARIANT
      assert (mutant_count == settle_count); // negative run: this assertion fails
`else
      assert (mutant_count == reordered(settle_count));
`endif
      assert (mutant_settled == settled);
    end
  end

endmodule

bind jcpr_part mutant_112_check u_mutant_112_check (.*);
