// Partition reset with live inputs

`timescale 1ns/1ps

module reset_strobe_tb;
  import jcpr_pkg::*;
  import jcpr_random_pkg::*;

  localparam int LATENCY = SYMBOL_DELAY + 5;
  localparam int RESETS = 8;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic [127:0]             sym_in = '0;
  logic                     valid_in = 1'b0;
  logic                     strobe_in = 1'b0;
  logic [19:0]              align_delay = '0;
  logic [6:0]               threshold = 7'(THRESHOLD_RESET);
  logic [EST_W-1:0]         est_in = '0;
  logic [3:0]               scan_out;
  logic [PART_METRIC_W-1:0] metric_out, model_metric_out;
  logic [127:0]             sym_out, model_sym_out;
  logic                     valid_out, model_valid_out;
  logic                     strobe_out, model_strobe_out;
  logic [3:0]               slip_out, model_slip_out;

  jcpr_part dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sym_in      (sym_in),
    .valid_in    (valid_in),
    .strobe_in   (strobe_in),
    .metric_out  (metric_out),
    .est_in      (est_in),
    .align_delay (align_delay),
    .threshold   (threshold),
    .part_index  (2'd0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .sym_out     (sym_out),
    .valid_out   (valid_out),
    .strobe_out  (strobe_out),
    .slip_out    (slip_out)
  );

  jcpr_model_part model (
    .clk         (clk),
    .rst_n       (rst_n),
    .sym_in      (sym_in),
    .valid_in    (valid_in),
    .strobe_in   (strobe_in),
    .align_delay (align_delay),
    .threshold   (threshold),
    .est_in      (est_in),
    .metric_out  (model_metric_out),
    .sym_out     (model_sym_out),
    .valid_out   (model_valid_out),
    .strobe_out  (model_strobe_out),
    .slip_out    (model_slip_out)
  );

  initial forever begin
    #471ps clk = 1'b1;
    #470ps clk = 1'b0;
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR: cycle %0d: %s", cycle, message);
  endtask

  // Count strobes out
  int strobes_sent = 0;
  int strobes_seen = 0;

  always @(posedge clk) begin
    if (strobe_out === 1'b1) strobes_seen++;
  end

  // Compare with the model in every cycle after the first reset
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      if (valid_out !== model_valid_out) fail($sformatf("valid_out %b, model %b", valid_out, model_valid_out));
      if (strobe_out !== model_strobe_out) fail($sformatf("strobe_out %b, model %b", strobe_out, model_strobe_out));
      if (slip_out !== model_slip_out) fail($sformatf("slip_out %b, model %b", slip_out, model_slip_out));
      if (metric_out !== model_metric_out) fail($sformatf("metric_out %h, model %h", metric_out, model_metric_out));
    end
  end

  jcpr_random stimulus_random;

  task automatic run_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Drive random traffic with strobes
  task automatic run_traffic(input int count);
    repeat (count) begin
      valid_in = stimulus_random.range(1);
      strobe_in = (stimulus_random.range(7) == 0);
      if (strobe_in) strobes_sent++;
      sym_in = {stimulus_random.draw(), stimulus_random.draw(), stimulus_random.draw(), stimulus_random.draw()};
      run_cycles(1);
    end
    valid_in = 1'b0;
    strobe_in = 1'b0;
  endtask

  initial begin
    int strobes_before;
    stimulus_random = new(1, 1);

    $display("phase: first reset with every input low");
    run_cycles(10);
    rst_n = 1'b1;
    run_cycles(2);
    checking = 1'b1;
    run_traffic(200);
    run_cycles(LATENCY + 10);

    // Hold strobe and valid high through each reset and through the edge that
    // releases the registered reset. Neither may leave the partition.
    for (int n = 0; n < RESETS; n++) begin
      $display("phase: reset %0d with strobe and valid held high", n + 1);
      strobes_before = strobes_seen;
      rst_n = 1'b0;
      valid_in = 1'b1;
      strobe_in = 1'b1;
      run_cycles(4 + n);
      rst_n = 1'b1;
      run_cycles(1);
      valid_in = 1'b0;
      strobe_in = 1'b0;
      run_cycles(LATENCY + 10);
      if (strobes_seen != strobes_before)
        fail($sformatf("%0d strobes left the partition after reset %0d with none sent", strobes_seen - strobes_before, n + 1));
      if (n % 2 == 1) run_traffic(100 + 20 * n);
      run_cycles(LATENCY + 10);
    end

    $display("phase: %0d strobes sent, %0d seen", strobes_sent, strobes_seen);
    if (strobes_sent == 0) fail("no strobe sent");
    if (strobes_seen != strobes_sent) fail($sformatf("%0d strobes seen for %0d sent", strobes_seen, strobes_sent));
    if (errors == 0) $display("RESET STROBE PASS");
    else begin
      $display("phase: %0d errors", errors);
      $display("RESET STROBE FAIL");
    end
    $finish;
  end

  initial begin
    #50us;
    $display("ERROR: watchdog expired at cycle %0d", cycle);
    $display("RESET STROBE FAIL");
    $finish;
  end

endmodule
