// Accumulator wrap under a phase ramp with gaps

`timescale 1ns/1ps

module track_wrap_tb;
  import jcpr_pkg::*;
  import jcpr_random_pkg::*;

  localparam int SUBCARRIERS = SUBCARRIERS_PER_PART;
  localparam int LEVEL [4] = '{-96, -32, 32, 96};
  localparam int LATENCY = SYMBOL_DELAY + 5;
  localparam int HALF_TURN_TRACK = 16 * QUARTER_FINE;
  localparam int SYMBOLS = 6000;
  localparam int WRAPS_NEEDED = 2;
  localparam real NOISE = 1.0;
  localparam real PI = 3.14159265358979;

  // Hold the threshold above the half turn, so that the loop never turns and its
  // accumulator runs through the wrap. The register file of the top limits the
  // threshold to THRESHOLD_MAX, but the partition port takes any 7-bit value.
  localparam int WIDE_THRESHOLD = 100;

  // Rotate the channel by one eighth of a fine step per symbol, in turns
  localparam real RAMP = 1.0 / (8.0 * 4.0 * real'(QUARTER_FINE));

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic [127:0]             sym_in = '0;
  logic                     valid_in = 1'b0;
  logic                     strobe_in = 1'b0;
  logic [19:0]              align_delay = '0;
  logic [6:0]               threshold = 7'(WIDE_THRESHOLD);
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

  function automatic logic [7:0] to_byte(input real value);
    int rounded;
    rounded = $rtoi($floor(value + 0.5));
    if (rounded > 127) rounded = 127;
    if (rounded < -128) rounded = -128;
    return 8'(rounded);
  endfunction

  // Send symbols in three slots of every five edges, every subcarrier turned by the ramp
  // Beyond half a turn the RTL wraps the accumulator on every edge and the model only
  // on an edge that takes a symbol into R1. With a pattern of five edges, every symbol
  // leaves R6 on such an edge, so the two stay equal, and two symbols of three are
  // followed by an empty edge.
  localparam logic [4:0] SLOTS = 5'b01011;

  jcpr_random symbol_random;
  bit         traffic = 1'b0;
  int         slot = 0;
  int         symbols_sent = 0;

  initial begin
    symbol_random = new(1, 2);
    forever begin
      @(negedge clk);
      valid_in = traffic && SLOTS[slot];
      slot = (slot + 1) % 5;
      if (valid_in) begin
        real angle;
        angle = 2.0 * PI * RAMP * real'(symbols_sent);
        for (int s = 0; s < 2 * SUBCARRIERS; s++) begin
          real i, q, i_noise, q_noise;
          i = real'(LEVEL[symbol_random.range(3)]);
          q = real'(LEVEL[symbol_random.range(3)]);
          i_noise = NOISE * symbol_random.gaussian();
          q_noise = NOISE * symbol_random.gaussian();
          sym_in[16*s +: 16] = {to_byte(i * $cos(angle) - q * $sin(angle) + i_noise),
                                to_byte(i * $sin(angle) + q * $cos(angle) + q_noise)};
        end
        symbols_sent++;
      end
    end
  end

  // Compare with the model in every cycle

  always @(negedge clk) begin
    if (cycle > 2) begin
      if (metric_out !== model_metric_out) fail($sformatf("metric_out %h, model %h", metric_out, model_metric_out));
      if (valid_out !== model_valid_out) fail($sformatf("valid_out %b, model %b", valid_out, model_valid_out));
      if (strobe_out !== model_strobe_out) fail($sformatf("strobe_out %b, model %b", strobe_out, model_strobe_out));
      if (slip_out !== model_slip_out) fail($sformatf("slip_out %b, model %b", slip_out, model_slip_out));
      if (valid_out === 1'b1 && sym_out !== model_sym_out)
        fail($sformatf("sym_out %h, model %h", sym_out, model_sym_out));
    end
  end

  // Count the symbols that leave an accumulator beyond half a turn and are
  // followed by an empty cycle, which is the case that this test exists for
  int wraps [SUBCARRIERS] = '{default: 0};
  bit was_valid = 1'b0;

  always @(negedge clk) begin
    for (int k = 0; k < SUBCARRIERS; k++) begin
      if (was_valid && !model.v0 && !model.v5r
          && (model.track[k] >= HALF_TURN_TRACK || model.track[k] < -HALF_TURN_TRACK))
        wraps[k]++;
    end
    was_valid = model.v5r;
  end

  task automatic run_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    $display("phase: partition with a phase ramp of one eighth of a fine step a symbol, threshold %0d", WIDE_THRESHOLD);
    run_cycles(10);
    rst_n = 1'b1;
    run_cycles(5);
    traffic = 1'b1;
    wait (symbols_sent == SYMBOLS);
    traffic = 1'b0;
    run_cycles(LATENCY + 10);
    for (int k = 0; k < SUBCARRIERS; k++) begin
      $display("phase: subcarrier %0d, %0d symbols beyond half a turn before an empty cycle", k, wraps[k]);
      if (wraps[k] < WRAPS_NEEDED) fail($sformatf("subcarrier %0d reached half a turn %0d times", k, wraps[k]));
    end
    if (model.faults != 0) fail($sformatf("%0d model faults", model.faults));
    if (errors == 0) $display("TRACK WRAP PASS");
    else begin
      $display("phase: %0d errors", errors);
      $display("TRACK WRAP FAIL");
    end
    $finish;
  end

  initial begin
    #100us;
    $display("ERROR: watchdog expired at cycle %0d", cycle);
    $display("TRACK WRAP FAIL");
    $finish;
  end

endmodule
