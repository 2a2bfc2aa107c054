// Accumulator at half a turn on an edge without a new symbol

`timescale 1ns/1ps

module wrap_edge_tb;
  import jcpr_pkg::*;
  import jcpr_random_pkg::*;

  localparam int SUBCARRIERS = SUBCARRIERS_PER_PART;
  localparam int LEVEL [4] = '{-96, -32, 32, 96};
  localparam int LATENCY = SYMBOL_DELAY + 5;
  localparam int HALF_TURN_TRACK = 16 * QUARTER_FINE;
  localparam int HALF_TURN_THRESHOLD = HALF_TURN_TRACK >> TRACK_FRAC;
  localparam int PILOT_SPACING = 32;
  localparam int TAIL = 40;
  localparam real PI = 3.14159265358979;

  // The estimate of a symbol is the one on est_in 32 edges after the symbol
  localparam int ESTIMATE_LEAD = 32;

  // Angle at R1 in fine steps of the pilot and of the symbol after it
  // The pilot takes the estimate of the symbol before it (15 coarse steps) and
  // the offset after that symbol's step (+260 eighths), the next symbol the
  // pilot's estimate (16) and the offset after the pilot's step (+198). Each is
  // a 16QAM point sent 5 fine steps off, so that the candidate of +3 or -3
  // eighths lies nearest to it.
  localparam int STEERED_ANGLE = 152;
  localparam int STEERED_LEAD = 5;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic [127:0]             sym_in = '0;
  logic                     valid_in = 1'b0;
  logic                     strobe_in = 1'b0;
  logic [19:0]              align_delay = '0;
  logic [6:0]               threshold;
  logic [1:0]               part_index;
  logic [EST_W-1:0]         est_in = '0;
  logic [3:0]               scan_out;
  logic [PART_METRIC_W-1:0] metric_out, model_metric_out;
  logic [127:0]             sym_out, model_sym_out;
  logic                     valid_out, model_valid_out;
  logic                     strobe_out, model_strobe_out;
  logic [3:0]               slip_out, model_slip_out;

  // Threshold, subcarrier and partition of the pilot
  // Thresholds from THRESHOLD_MIN to THRESHOLD_MAX are the register file's;
  // the port takes any 7-bit value. +pilots requires the model to take the
  // pilot as one, which only the pilot revision does.
  int  threshold_setting = THRESHOLD_MAX;
  int  subcarrier = 2;
  int  partition = 1;
  bit  pilots = 1'b0;

  initial begin
    void'($value$plusargs("threshold=%d", threshold_setting));
    void'($value$plusargs("subcarrier=%d", subcarrier));
    void'($value$plusargs("part_index=%d", partition));
    pilots = $test$plusargs("pilots");
    threshold = 7'(threshold_setting);
    part_index = 2'(partition);
  end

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
    .part_index  (part_index),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .sym_out     (sym_out),
    .valid_out   (valid_out),
    .strobe_out  (strobe_out),
    .slip_out    (slip_out)
  );

  // The base revision's model has no part_index port, so the inputs connect by name
  jcpr_model_part model (
    .metric_out (model_metric_out),
    .sym_out    (model_sym_out),
    .valid_out  (model_valid_out),
    .strobe_out (model_strobe_out),
    .slip_out   (model_slip_out),
    .*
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

  // Compare every output in every cycle
  // The first cycle with a difference is named once, by the lowest subcarrier
  // that differs there, or by the partition for the shared outputs.
  longint first_cycle = -1;
  string  first_place;

  always @(negedge clk) begin
    if (cycle > 2) begin
      int differs;
      bit any;
      differs = -1;
      any = 1'b0;
      for (int k = SUBCARRIERS - 1; k >= 0; k--) begin
        if (sym_out[32*k +: 32] !== model_sym_out[32*k +: 32]) begin
          fail($sformatf("subcarrier %0d: sym_out %h, model %h", k, sym_out[32*k +: 32], model_sym_out[32*k +: 32]));
          differs = k;
          any = 1'b1;
        end
        if (slip_out[k] !== model_slip_out[k]) begin
          fail($sformatf("subcarrier %0d: slip_out %b, model %b", k, slip_out[k], model_slip_out[k]));
          differs = k;
          any = 1'b1;
        end
      end
      if (valid_out !== model_valid_out || strobe_out !== model_strobe_out || metric_out !== model_metric_out) begin
        fail($sformatf("valid_out %b, strobe_out %b, metric_out %h, model %b, %b, %h", valid_out, strobe_out, metric_out,
                       model_valid_out, model_strobe_out, model_metric_out));
        any = 1'b1;
      end
      if (any && first_cycle < 0) begin
        first_cycle = cycle;
        first_place = (differs >= 0) ? $sformatf("subcarrier %0d", differs) : "partition outputs";
        $display("phase: first mismatch at cycle %0d, %s", first_cycle, first_place);
      end
    end
  end

  // Symbols in the order they enter R1
  // Each has the edges since the one before, the step of its estimate in coarse
  // steps, and its content: empty, a point ahead of or behind the angle on the
  // chosen subcarrier alone, or random 16QAM points.
  typedef enum {EMPTY, AHEAD, BEHIND, DATA} content_t;

  typedef struct {
    int       gap;
    int       step;
    content_t content;
  } symbol_t;

  symbol_t symbols [$];
  int      pilot_index;

  task automatic add(input int count, input int gap, input int step, input content_t content);
    repeat (count) symbols.push_back('{gap: gap, step: step, content: content});
  endtask

  // Every candidate ties on an empty symbol, so the loop takes -3 eighths on
  // each. Twenty of them walk the offset to -60 eighths. A step of -5 then
  // lifts it to +260, the pilot's step of +1 brings it to +198 and starts the
  // store again at +64, so no give-back follows, and a step of -2 brings it to
  // +320. The symbol of the first step leaves R6 at -3 eighths, and the last
  // symbol enters R1 with a step of -5 at +317 eighths, when the pilot with
  // its candidate of +3 and a quarter error leaves R6: base +637, accumulator
  // +640 with no threshold turn. The symbol after the pilot leaves R6 on the
  // next edge, on which no symbol enters R1, with a candidate of -3. The
  // random symbols after them show an angle that differs, which is all that a
  // threshold above 80 leaves of the case in the base revision.
  initial begin
    add(20, 1, 0, EMPTY);
    add(1, 6, -5, EMPTY);
    add(1, 1, 1, AHEAD);
    pilot_index = symbols.size() - 1;
    add(1, 1, -2, BEHIND);
    add(1, 4, -5, EMPTY);
    add(1, 2, 0, DATA);
    add(TAIL - 1, 1, 0, DATA);
  end

  // Give the pilot point's quadrant at a position after the strobe
  function automatic int pilot_quadrant(input int position);
    logic [6:0] state;
    state = 7'h7f;
    repeat (position) state = {state[5:0], state[6] ^ state[5]};
    return state[1] ? (state[0] ? 2 : 3) : (state[0] ? 1 : 0);
  endfunction

  // Build a point of the chosen subcarrier in a quadrant, a lead of fine steps off
  function automatic logic [31:0] steered_symbol(input int quadrant, input int lead);
    real i, q, turned_i, turned_q, angle;
    i = 96.0;
    q = 32.0;
    repeat (quadrant) begin
      turned_i = -q;
      q = i;
      i = turned_i;
    end
    angle = real'(STEERED_ANGLE + lead) * PI / 2.0 / real'(QUARTER_FINE);
    turned_i = i * $cos(angle) - q * $sin(angle);
    turned_q = i * $sin(angle) + q * $cos(angle);
    return {2{to_byte(turned_i), to_byte(turned_q)}};
  endfunction

  jcpr_random symbol_random;

  function automatic logic [127:0] data_symbol();
    logic [127:0] value;
    for (int s = 0; s < 2 * SUBCARRIERS; s++) begin
      value[16*s +: 16] = {8'(LEVEL[symbol_random.range(3)]), 8'(LEVEL[symbol_random.range(3)])};
    end
    return value;
  endfunction

  // Drive the symbols, with the strobe on the symbol that puts the pilot on its position
  task automatic drive_symbols(input int strobe_index, input int quadrant);
    for (int n = 0; n < symbols.size(); n++) begin
      repeat (symbols[n].gap - 1) begin
        @(negedge clk);
        valid_in = 1'b0;
        strobe_in = 1'b0;
      end
      @(negedge clk);
      valid_in = 1'b1;
      strobe_in = (n == strobe_index);
      sym_in = '0;
      case (symbols[n].content)
        AHEAD: sym_in[32*subcarrier +: 32] = steered_symbol(quadrant, STEERED_LEAD);
        BEHIND: sym_in[32*subcarrier +: 32] = steered_symbol(0, -STEERED_LEAD);
        DATA: sym_in = data_symbol();
        default: ;
      endcase
    end
    @(negedge clk);
    valid_in = 1'b0;
    strobe_in = 1'b0;
  endtask

  // Slew the estimate by at most two coarse steps an edge, as the top's unwrap does
  task automatic drive_estimates();
    int estimate;
    estimate = 0;
    repeat (ESTIMATE_LEAD) @(negedge clk);
    for (int n = 0; n < symbols.size(); n++) begin
      int remaining;
      remaining = symbols[n].step;
      repeat (symbols[n].gap) begin
        int move;
        @(negedge clk);
        move = (remaining > 2) ? 2 : (remaining < -2) ? -2 : remaining;
        remaining -= move;
        estimate = (estimate + move + EST_STEPS) % EST_STEPS;
        est_in = EST_W'(estimate);
      end
      if (remaining != 0) fail($sformatf("symbol %0d: estimate step %0d too large for its gap", n, symbols[n].step));
    end
  endtask

  // Watch the chosen subcarrier in the model
  // The edge of the pilot shows the offset, the base and the accumulator; the
  // edge after it is the case of this test when the accumulator holds half a
  // turn or more with a symbol at R6 and none entering R1.
  int  symbols_in_r1 = 0;
  bit  pilot_seen = 1'b0;
  bit  pilot_turned = 1'b0;
  int  wrap_edges = 0;

  always @(negedge clk) begin
    int k;
    k = subcarrier;
    if (model.v0 && (symbols_in_r1 == pilot_index || symbols_in_r1 == pilot_index + 1)) begin
      int angle;
      angle = (8 * model.ue[k] + (model.track[k] >>> TRACK_FRAC) + QUARTER_FINE * model.rq[k]) % (4 * QUARTER_FINE);
      if (angle < 0) angle += 4 * QUARTER_FINE;
      $display("phase: cycle %0d: symbol %0d enters R1 at %0d fine steps, offset %0d eighths", cycle + 1, symbols_in_r1,
               angle, model.track[k]);
      if (angle != STEERED_ANGLE) fail($sformatf("symbol %0d at %0d fine steps, not %0d", symbols_in_r1, angle, STEERED_ANGLE));
    end
    if (model.v0) symbols_in_r1++;
  end

  int symbols_out = 0;

  always @(negedge clk) begin
    int k, best;
    k = subcarrier;
    if (model.v5r) begin
      if (symbols_out == pilot_index) begin
        best = 0;
        for (int c = 1; c < 4; c++) if (model.dist5[k][c] < model.dist5[k][best]) best = c;
        pilot_seen = 1'b1;
        pilot_turned = (model.qe5[k] != 0);
        $display("phase: cycle %0d: offset %0d eighths, a step of %0d entering R1 and the pilot leaving R6 with quadrant error %0d and candidate %0d: base %0d",
                 cycle + 1, model.track[k], model.v0 ? model.du0[k] : 0, model.qe5[k], 2 * best - 3, model.base[k]);
        if (pilots && !pilot_turned) fail("the model took the pilot as data");
      end
      if (!model.v0 && (model.track[k] >= HALF_TURN_TRACK || model.track[k] < -HALF_TURN_TRACK)) begin
        wrap_edges++;
        $display("phase: wrap edge at cycle %0d, subcarrier %0d: accumulator %0d eighths, a symbol at R6 and none entering R1",
                 cycle + 1, k, model.track[k]);
      end
      symbols_out++;
    end
  end

  task automatic run_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    int position, quadrant;
    symbol_random = new(1, 3);
    #1ps;
    position = PILOT_SPACING / SUBCARRIERS * partition + 2 * subcarrier;
    if (subcarrier < 0 || subcarrier >= SUBCARRIERS || partition < 0 || partition > 3 || position > pilot_index) begin
      $display("ERROR: no pilot position %0d for subcarrier %0d of partition %0d before symbol %0d",
               position, subcarrier, partition, pilot_index);
      $display("WRAP EDGE FAIL");
      $finish;
    end
    quadrant = (pilot_quadrant(position) + 1) % 4;

    $display("phase: partition %0d, threshold %0d, pilot of subcarrier %0d in quadrant %0d", partition, threshold_setting,
             subcarrier, quadrant);
    run_cycles(10);
    rst_n = 1'b1;
    run_cycles(SETTLE_EDGES + 10);

    $display("phase: %0d symbols, the pilot at symbol %0d", symbols.size(), pilot_index);
    fork
      drive_symbols(pilot_index - position, quadrant);
      drive_estimates();
    join
    run_cycles(LATENCY + 10);

    // The case needs the pilot to turn by its quadrant, or a threshold that
    // lets the accumulator reach half a turn.
    if (!pilot_seen) fail("the pilot never left R6");
    if ((pilot_turned || threshold_setting >= HALF_TURN_THRESHOLD) && wrap_edges == 0)
      fail("the accumulator never held half a turn on an edge without a symbol entering R1");
    if (!pilot_turned && threshold_setting < HALF_TURN_THRESHOLD)
      $display("phase: the pilot was taken as data and turned by the threshold, so the case is out of reach");
    if (model.faults != 0) fail($sformatf("%0d model faults", model.faults));
    if (errors == 0) $display("WRAP EDGE PASS");
    else begin
      $display("phase: %0d errors", errors);
      $display("WRAP EDGE FAIL");
    end
    $finish;
  end

  initial begin
    #100us;
    $display("ERROR: watchdog expired at cycle %0d", cycle);
    $display("WRAP EDGE FAIL");
    $finish;
  end

endmodule
