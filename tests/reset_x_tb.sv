// Reset from unknown state

`timescale 1ns/1ps

module reset_x_tb;
  import jcpr_random_pkg::*;

  localparam int CORE_RESET_EDGES = 4;
  localparam int APB_RESET_EDGES = 2;

  localparam logic [11:0] INFO_ADDRESS = 12'h000;
  localparam logic [11:0] HALF_ADDRESS = 12'h004;
  localparam logic [11:0] THRESHOLD_ADDRESS = 12'h008;
  localparam logic [11:0] ESTIMATE_ADDRESS = 12'h00C;
  localparam logic [11:0] DELAY_ADDRESS = 12'h040;

  // Start every input unknown

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'bx;
  logic         presetn = 1'bx;
  logic [511:0] eq_sym = 'x;
  logic         eq_valid = 1'bx;
  logic         eq_strobe = 1'bx;
  logic         psel = 1'bx;
  logic         penable = 1'bx;
  logic         pwrite = 1'bx;
  logic [11:0]  paddr = 'x;
  logic [31:0]  pwdata = 'x;
  logic         scan_en = 1'bx;
  logic         scan_mode = 1'bx;
  logic [19:0]  scan_in = 'x;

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

  // Generate both clocks
  // pclk is offset from clk by a fraction of a period, as two unrelated clocks would be.

  always #0.4705ns clk = ~clk;

  initial begin
    #3.217ns;
    forever #5ns pclk = ~pclk;
  end

  // Count edges from each reset assertion

  longint core_edge = 0;
  longint apb_edge = 0;
  int     core_since_reset = -1;
  int     apb_since_reset = -1;
  bit     core_armed = 1'b0;
  bit     apb_armed = 1'b0;

  always @(posedge clk) begin
    core_edge <= core_edge + 1;
    if (core_since_reset >= 0) core_since_reset <= core_since_reset + 1;
  end

  always @(posedge pclk) begin
    apb_edge <= apb_edge + 1;
    if (apb_since_reset >= 0) apb_since_reset <= apb_since_reset + 1;
  end

  always @(negedge rst_n) begin
    core_since_reset = 0;
  end

  always @(negedge presetn) begin
    apb_since_reset = 0;
  end

  // Check the control outputs
  // Core outputs are judged from the fourth clk edge after rst_n first falls, when the
  // assertion has reached every register; APB outputs from the second pclk edge after
  // presetn first falls.

  int  errors = 0;
  longint core_checked = 0;
  longint apb_checked = 0;

  task automatic unknown(input string domain, input longint edge_number, input string name,
                         input logic [63:0] value);
    errors++;
    if (errors <= 20) $display("ERROR: %s edge %0d: %s is %h", domain, edge_number, name, value);
  endtask

  always @(negedge clk) begin
    if (!core_armed && core_since_reset >= CORE_RESET_EDGES) begin
      core_armed = 1'b1;
      $display("phase: core outputs checked from clk edge %0d", core_edge);
    end
    if (core_armed) begin
      core_checked++;
      if ($isunknown(dm_valid)) unknown("clk", core_edge, "dm_valid", 64'(dm_valid));
      if ($isunknown(dm_strobe)) unknown("clk", core_edge, "dm_strobe", 64'(dm_strobe));
      if ($isunknown(dm_slip)) unknown("clk", core_edge, "dm_slip", 64'(dm_slip));
      if ($isunknown(eq_phase)) unknown("clk", core_edge, "eq_phase", 64'(eq_phase));
      if ($isunknown(scan_out)) unknown("clk", core_edge, "scan_out", 64'(scan_out));
    end
  end

  always @(negedge pclk) begin
    if (!apb_armed && apb_since_reset >= APB_RESET_EDGES) begin
      apb_armed = 1'b1;
      $display("phase: APB outputs checked from pclk edge %0d", apb_edge);
    end
    if (apb_armed) begin
      apb_checked++;
      if ($isunknown(pready)) unknown("pclk", apb_edge, "pready", 64'(pready));
      if ($isunknown(pslverr)) unknown("pclk", apb_edge, "pslverr", 64'(pslverr));
      if ($isunknown(prdata)) unknown("pclk", apb_edge, "prdata", 64'(prdata));
    end
  end

  // Drive symbols
  // Invalid cycles carry unknown symbols, which must never reach a control output.

  bit         traffic = 1'b0;
  jcpr_random symbol_random = new(1, 1);

  always @(negedge clk) begin
    int unsigned chance;
    chance = symbol_random.range(3);
    if (traffic && chance != 0) begin
      eq_valid = 1'b1;
      eq_strobe = (symbol_random.range(15) == 0);
      for (int w = 0; w < 16; w++) eq_sym[32*w +: 32] = symbol_random.draw();
    end else if (core_since_reset >= 0) begin
      eq_valid = 1'b0;
      eq_strobe = 1'b0;
      eq_sym = 'x;
    end
  end

  // Drive APB transfers
  // The address and data are unknown outside a transfer.

  bit apb_abort = 1'b0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 'x;
    @(negedge pclk);
    penable = 1'b1;
    do @(negedge pclk); while (pready !== 1'b1 && !apb_abort);
    $display("apb: %s of %h gave %h, error %b%s", write ? "write" : "read", address, prdata, pslverr,
             apb_abort ? " (abandoned)" : "");
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'bx;
    paddr = 'x;
    pwdata = 'x;
  endtask

  task automatic run_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Reset both domains in turn

  initial begin
    $display("phase: all inputs unknown");
    run_cycles(3);

    $display("phase: power-up reset of both domains");
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        eq_valid = 1'b0;
        eq_strobe = 1'b0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
      end
      begin
        @(negedge pclk);
        presetn = 1'b0;
        psel = 1'b0;
        penable = 1'b0;
      end
    join
    fork
      begin
        run_cycles(10);
        rst_n = 1'b1;
      end
      begin
        repeat (3) @(negedge pclk);
        presetn = 1'b1;
      end
    join

    $display("phase: traffic and register accesses");
    traffic = 1'b1;
    run_cycles(60);
    apb_transfer(1'b0, INFO_ADDRESS, '0);
    apb_transfer(1'b1, HALF_ADDRESS, 32'd2);
    apb_transfer(1'b1, DELAY_ADDRESS + 12'd8, 32'd5);
    apb_transfer(1'b0, ESTIMATE_ADDRESS, '0);
    apb_transfer(1'b1, 12'h020, 32'd1);
    run_cycles(150);

    $display("phase: core reset in traffic, with a transfer waiting");
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        run_cycles(9);
        rst_n = 1'b1;
      end
      apb_transfer(1'b1, THRESHOLD_ADDRESS, 32'd30);
    join
    run_cycles(100);
    apb_transfer(1'b0, HALF_ADDRESS, '0);

    $display("phase: APB reset during a transfer");
    fork
      apb_transfer(1'b1, HALF_ADDRESS, 32'd4);
      begin
        repeat (3) @(negedge pclk);
        apb_abort = 1'b1;
        presetn = 1'b0;
        repeat (2) @(negedge pclk);
        presetn = 1'b1;
        apb_abort = 1'b0;
      end
    join
    run_cycles(50);
    apb_transfer(1'b0, THRESHOLD_ADDRESS, '0);
    run_cycles(150);

    traffic = 1'b0;
    run_cycles(100);

    $display("checked dm_valid, dm_strobe, dm_slip, eq_phase and scan_out in %0d clk cycles", core_checked);
    $display("checked pready, pslverr and prdata in %0d pclk cycles", apb_checked);
    if (errors == 0 && core_checked > 0 && apb_checked > 0) $display("RESET X PASS");
    else begin
      $display("phase: %0d unknown outputs", errors);
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
