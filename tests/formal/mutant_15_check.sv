// Mutant 15 check, bound into the partition

module mutant_15_check
  import jcpr_pkg::*;
(
  input logic       clk,
  input logic       reset_n,
  input logic       scan_en,
  input logic [5:1] refine_valid,
  input logic [6:0] stage_clock
);

  // saturate from the RTL and saturate_mutated from the mutant
  `include "mutant_15_functions.svh"

  // The table's largest coefficient sum is 91 (49 and 42). The negative run
  // claims 80, which index 16 breaks (52 and 38).
`ifdef WRONG_INVARIANT
  localparam int COEF_SUM_MAX = 80;
`else
  localparam int COEF_SUM_MAX = 91;
`endif

  // Functional mode
  // With scan_en high every stage clock runs, and R2 can load coefficients
  // that R1 did not take from the table.
  always @* assume (!scan_en);

  // Set by the first edge with the registered reset low
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Lane 0 of R3's input, as the RTL reads it
  logic signed [9:0] part_i;

  assign part_i = 10'(signed'(jcpr_part.g_refine[2].u_refine.product_i[0]));

  // Set by an edge of R3's own clock at which the two functions differ
  // The mutant differs only on lane 0 of subcarrier 2 in quarter case 3; the
  // check covers every quarter case.
  logic r3_differs = 1'b0;

  always @(posedge stage_clock[3]) begin
    if (reset_seen && (saturate_mutated(-part_i) != saturate(-part_i))) begin
      r3_differs <= 1'b1;
    end
  end

  // The two functions agree, and the invariants that keep product_i off -256
  always @* begin
    assert (!r3_differs);
    if (reset_seen && refine_valid[1]) begin
      assert (8'(jcpr_part.g_refine[2].u_refine.coef_cos) + 8'(jcpr_part.g_refine[2].u_refine.coef_sin) <= 8'(COEF_SUM_MAX)); // negative run: this assertion fails
    end
    if (reset_seen && refine_valid[2]) begin
      assert (jcpr_part.g_refine[2].u_refine.product_i[0] != 9'h100);
    end
  end

endmodule

bind jcpr_part mutant_15_check u_mutant_15_check (.*);
