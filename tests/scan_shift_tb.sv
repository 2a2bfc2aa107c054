// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int EXTRA_CYCLES = 200;

  // Hold every functional input quiet in shift mode

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [511:0] eq_sym = '0;
  logic         eq_valid = 1'b0;
  logic         eq_strobe = 1'b0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [19:0]  scan_in = '0;

  logic [59:0]  eq_phase;
  logic [511:0] dm_sym;
  logic         dm_valid;
  logic         dm_strobe;
  logic [15:0]  dm_slip;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [19:0]  scan_out;

  jcpr dut (.*);

  // Drive both clocks at the 100 MHz shift period

  always #5ns clk = ~clk;

  always @(clk) pclk = clk;

  // Find the longest chain

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > length) length = CHAIN_LENGTH[chain];
    return length;
  endfunction

  localparam int CYCLES = longest() + EXTRA_CYCLES;

  // Shift a pattern into every chain
  // Each chain gets its own pseudo-random sequence, so that a chain that is
  // crossed with another also fails.

  bit     pattern [CHAINS][CYCLES];
  int     compared [CHAINS];
  int     mismatches [CHAINS];
  longint first_mismatch [CHAINS];

  initial begin
    int failures;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ 16'(chain * 16'h3B7);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    $display("shift: %0d chains, %0d cycles at 100 MHz", CHAINS, CYCLES);

    // Bit n enters before rising edge n + 1, so after edge t a chain of length L shows bit t - L.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic expected;
        length = CHAIN_LENGTH[chain];
        if (length == 0 || cycle + 1 < length) continue;
        expected = pattern[chain][cycle + 1 - length] ^ CHAIN_INVERTS[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle + 1;
        end
      end
      if ((cycle + 1) % 250 == 0) $display("shift: %0d cycles", cycle + 1);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] == 0) begin
        $display("FAIL chain %0d: not traced, not shifted", chain);
        failures++;
      end else if (mismatches[chain] != 0) begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first after edge %0d", chain,
                 CHAIN_LENGTH[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
        failures++;
      end else begin
        $display("PASS chain %0d: %0d flops, %0d bits through", chain, CHAIN_LENGTH[chain], compared[chain]);
      end
    end
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
