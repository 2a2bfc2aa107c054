// Forced slip reference test

`timescale 1ns/1ps

module forced_ref_tb;
  import jcpr_pkg::*;
  import jcpr_random_pkg::*;

  localparam int SUBCARRIERS = SUBCARRIERS_PER_PART;
  localparam int LEVEL [4] = '{-96, -32, 32, 96};
  localparam int LATENCY = SYMBOL_DELAY + 5;
  localparam int ESTIMATE_TO_R1 = 33;
  localparam int SETTLE = 150;
  localparam int LOCKED_OFF = 2;
  localparam int OFFSET = 3;
  localparam int OFFSET_FINE = 4;
  localparam real NOISE = 2.0;
  localparam real PI = 3.14159265358979;
  localparam real OFFSET_ANGLE = real'(OFFSET_FINE) * PI / 2.0 / real'(QUARTER_FINE);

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

  // Turn points and slip references by quarters

  function automatic logic [15:0] turn_point(input logic [15:0] point, input int quarters);
    logic [7:0] i, q;
    {i, q} = point;
    for (int n = 0; n < (quarters & 3); n++) {i, q} = {-q, i};
    return {i, q};
  endfunction

  // A reference holds the sign bits of I and Q of each polarization (1 for a value >= 0)
  function automatic logic [3:0] turn_reference(input logic [3:0] reference, input int quarters);
    logic [3:0] turned;
    for (int p = 0; p < 2; p++) begin
      logic i_sign, q_sign;
      {i_sign, q_sign} = reference[2*p +: 2];
      for (int n = 0; n < (quarters & 3); n++) {i_sign, q_sign} = {!q_sign, i_sign};
      turned[2*p +: 2] = {i_sign, q_sign};
    end
    return turned;
  endfunction

  // Give the decisions' reference, since the refinement keeps Y's turned by a quarter
  function automatic logic [3:0] decision_reference(input logic [3:0] reference);
    logic [3:0] turned;
    turned = turn_reference(reference, 3);
    return {turned[3:2], reference[1:0]};
  endfunction

  function automatic logic [3:0] reference_of(input logic [31:0] points);
    return {!points[31], !points[23], !points[15], !points[7]};
  endfunction

  function automatic int level_of(input logic [7:0] value);
    int x;
    x = int'($signed(value));
    return (x < -64) ? 0 : (x < 0) ? 1 : (x < 64) ? 2 : 3;
  endfunction

  function automatic logic [7:0] to_byte(input real value);
    int rounded;
    rounded = $rtoi($floor(value + 0.5));
    if (rounded > 127) rounded = 127;
    if (rounded < -128) rounded = -128;
    return 8'(rounded);
  endfunction

  // Send symbols in every cycle, the subcarrier LOCKED_OFF a quarter turn ahead and
  // the subcarrier OFFSET a few fine steps ahead

  typedef struct {
    logic [127:0] ideal;
    longint       edge_number;
  } sent_t;

  sent_t      sent [$];
  bit         traffic = 1'b0;
  jcpr_random symbol_random;

  initial begin
    symbol_random = new(1, 1);
    forever begin
      @(negedge clk);
      strobe_in = (symbol_random.range(15) == 0);
      valid_in = traffic;
      if (traffic) begin
        sent_t entry;
        for (int s = 0; s < 2 * SUBCARRIERS; s++) begin
          logic [15:0] point, channel;
          real         angle, i, q, i_noise, q_noise;
          int          i_level, q_level;
          i_level = LEVEL[symbol_random.range(3)];
          q_level = LEVEL[symbol_random.range(3)];
          point = {8'(i_level), 8'(q_level)};
          entry.ideal[16*s +: 16] = point;
          channel = turn_point(point, (s / 2 == LOCKED_OFF) ? 1 : 0);
          angle = (s / 2 == OFFSET) ? OFFSET_ANGLE : 0.0;
          i = real'($signed(channel[15:8]));
          q = real'($signed(channel[7:0]));
          i_noise = NOISE * symbol_random.gaussian();
          q_noise = NOISE * symbol_random.gaussian();
          sym_in[16*s +: 16] = {to_byte(i * $cos(angle) - q * $sin(angle) + i_noise),
                                to_byte(i * $sin(angle) + q * $cos(angle) + q_noise)};
        end
        entry.edge_number = cycle + 1;
        sent.push_back(entry);
      end else begin
        for (int w = 0; w < 4; w++) sym_in[32*w +: 32] = symbol_random.draw();
      end
    end
  end

  // Compare with the model and score the quarter turn of every subcarrier

  int     rotation [SUBCARRIERS] = '{0, 0, 1, 0};
  longint turn_cycle = -1;
  int     turn_subcarrier = 0;
  int     turn_quarters = 0;
  longint step_cycle = -100;
  longint unscored_from = -1;
  longint unscored_to = -1;
  int     symbols_scored = 0;
  bit     sym_known = 1'b0;

  always @(negedge clk) begin
    if (cycle > 2) begin
      if (model_valid_out === 1'b1) sym_known = 1'b1;
      if (metric_out !== model_metric_out) fail($sformatf("metric_out %h, model %h", metric_out, model_metric_out));
      if (valid_out !== model_valid_out) fail($sformatf("valid_out %b, model %b", valid_out, model_valid_out));
      if (strobe_out !== model_strobe_out) fail($sformatf("strobe_out %b, model %b", strobe_out, model_strobe_out));
      if (slip_out !== model_slip_out) fail($sformatf("slip_out %b, model %b", slip_out, model_slip_out));
      if (sym_known && sym_out !== model_sym_out) fail($sformatf("sym_out %h, model %h", sym_out, model_sym_out));
    end
    if (valid_out === 1'b1) begin
      sent_t entry;
      entry = sent.pop_front();
      if (cycle - entry.edge_number != LATENCY) fail($sformatf("latency %0d cycles", cycle - entry.edge_number));
      if (cycle == turn_cycle) rotation[turn_subcarrier] = (rotation[turn_subcarrier] + turn_quarters) & 3;
      if (cycle == step_cycle + 1) for (int k = 0; k < SUBCARRIERS; k++) rotation[k] = (rotation[k] + 2) & 3;
      for (int k = 0; k < SUBCARRIERS; k++) begin
        bit expected_slip, scored;
        // The first turn after a step of half a turn goes either way, with the offset's sign
        scored = cycle != step_cycle && (entry.edge_number < unscored_from || entry.edge_number > unscored_to);
        for (int p = 0; p < 2 && scored; p++) begin
          int s;
          logic [15:0] wanted;
          s = 2 * k + p;
          wanted = turn_point(entry.ideal[16*s +: 16], rotation[k]);
          if (level_of(sym_out[16*s+8 +: 8]) != level_of(wanted[15:8]) || level_of(sym_out[16*s +: 8]) != level_of(wanted[7:0]))
            fail($sformatf("subcarrier %0d polarization %0d decided %h for %h, turned %0d quarters",
                           k, p, sym_out[16*s +: 16], entry.ideal[16*s +: 16], rotation[k]));
        end
        expected_slip = (cycle == turn_cycle && k == turn_subcarrier) || cycle == step_cycle || cycle == step_cycle + 1;
        if (slip_out[k] !== expected_slip) fail($sformatf("slip flag %b on subcarrier %0d", slip_out[k], k));
      end
      symbols_scored++;
    end
  end

  // Force one symbol's reference in the design and the model alike. The reference
  // that R4 took at the last edge is read by R5 at the next one, and the register keeps
  // the forced value after its release until that edge.
  logic [3:0] forced_reference;

  task automatic force_reference(input int k, input logic [3:0] reference, input int quarters);
    forced_reference = reference;
    turn_subcarrier = k;
    turn_quarters = quarters;
    turn_cycle = cycle + 2;
    case (k)
      0: begin
        force dut.g_refine[0].u_refine.slip_ref = forced_reference;
        force model.slip_ref[0] = forced_reference;
      end
      1: begin
        force dut.g_refine[1].u_refine.slip_ref = forced_reference;
        force model.slip_ref[1] = forced_reference;
      end
      2: begin
        force dut.g_refine[2].u_refine.slip_ref = forced_reference;
        force model.slip_ref[2] = forced_reference;
      end
      default: begin
        force dut.g_refine[3].u_refine.slip_ref = forced_reference;
        force model.slip_ref[3] = forced_reference;
      end
    endcase
    #300ps;
    case (k)
      0: begin
        release dut.g_refine[0].u_refine.slip_ref;
        release model.slip_ref[0];
      end
      1: begin
        release dut.g_refine[1].u_refine.slip_ref;
        release model.slip_ref[1];
      end
      2: begin
        release dut.g_refine[2].u_refine.slip_ref;
        release model.slip_ref[2];
      end
      default: begin
        release dut.g_refine[3].u_refine.slip_ref;
        release model.slip_ref[3];
      end
    endcase
  endtask

  task automatic run_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    longint start;
    int     offset;
    $display("phase: partition with forced slip references, subcarrier %0d received a quarter turn ahead", LOCKED_OFF);
    run_cycles(10);
    rst_n = 1'b1;
    run_cycles(5);
    traffic = 1'b1;

    // Toggle the estimate by a coarse step in every cycle for the symbols that reach R1
    // from about ten edges before the partition settles to ten after, so that the first
    // step removed shows the edge at which it settled. Until then the angles of these
    // symbols follow the estimate, so they are not scored.
    run_cycles(SETTLE_EDGES - ESTIMATE_TO_R1 - 15);
    $display("phase: estimate toggled by a coarse step while the partition settles");
    unscored_from = cycle - ESTIMATE_TO_R1 + 1;
    unscored_to = cycle - ESTIMATE_TO_R1 + 20;
    for (int n = 0; n < 20; n++) begin
      est_in = EST_W'(n % 2);
      run_cycles(1);
    end
    est_in = '0;
    run_cycles(LATENCY + SETTLE);

    // Turn every subcarrier but the one locked off by each quarter in turn
    for (int k = 0; k < SUBCARRIERS; k++) begin
      if (k == LOCKED_OFF) continue;
      for (int quarters = 1; quarters < 4; quarters++) begin
        logic [3:0] reference;
        $display("phase: subcarrier %0d, reference %0d quarters from the decision", k, quarters);
        reference = turn_reference(decision_reference(model.slip_ref[k]), quarters);
        force_reference(k, reference, quarters);
        run_cycles(SETTLE);
      end
    end

    offset = model.track[LOCKED_OFF] >>> TRACK_FRAC;
    $display("phase: subcarrier %0d locked a quarter turn off at %0d fine steps, turned back by its pilot",
             LOCKED_OFF, offset);
    if (offset < -2 || offset > 2) fail($sformatf("subcarrier %0d tracks %0d fine steps", LOCKED_OFF, offset));
    begin
      sent_t at_r4 [$];
      at_r4 = sent.find_first with (item.edge_number == cycle + 2 - LATENCY);
      force_reference(LOCKED_OFF, reference_of(at_r4[0].ideal[32*LOCKED_OFF +: 32]), 3);
    end
    run_cycles(SETTLE);

    // Step the estimate by half a turn. The step is removed from every accumulator, and
    // the positive offset of OFFSET then lies past a half turn, so that its accumulator
    // wraps. Every subcarrier turns back on the next two symbols.
    offset = model.track[OFFSET] >>> TRACK_FRAC;
    $display("phase: estimate stepped by half a turn, subcarrier %0d at %0d fine steps", OFFSET, offset);
    if (offset < OFFSET_FINE - 2 || offset > OFFSET_FINE + 2)
      fail($sformatf("subcarrier %0d tracks %0d fine steps, not about %0d", OFFSET, offset, OFFSET_FINE));
    step_cycle = cycle + ESTIMATE_TO_R1;
    est_in = EST_W'((int'(est_in) + 2 * ANGLES) % EST_STEPS);
    run_cycles(SETTLE);

    traffic = 1'b0;
    run_cycles(LATENCY + 10);
    $display("phase: %0d symbols scored", symbols_scored);
    if (symbols_scored < 4 * SETTLE) fail($sformatf("only %0d symbols scored", symbols_scored));
    if (sent.size() != 0) fail($sformatf("%0d symbols never left", sent.size()));
    if (errors == 0) $display("FORCED REF PASS");
    else begin
      $display("phase: %0d errors", errors);
      $display("FORCED REF FAIL");
    end
    $finish;
  end

  initial begin
    #20us;
    $display("ERROR: watchdog expired at cycle %0d", cycle);
    $display("FORCED REF FAIL");
    $finish;
  end

endmodule
