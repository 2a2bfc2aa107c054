// Block testbench

`timescale 1ns/1ps

module jcpr_tb;
  import jcpr_pkg::*;
  import jcpr_random_pkg::*;

  localparam int SUBCARRIERS = 16;
  localparam int LATENCY = BLOCK_LATENCY;
  localparam int FRAME = 64;
  localparam int UNROTATED = 6;
  localparam real PI = 3.14159265358979;
  localparam real DEGREE = PI / 180.0;
  localparam real COARSE_STEP = PI / 2.0 / real'(ANGLES);
  localparam real FINE_STEP = COARSE_STEP / 8.0;
  localparam int LEVEL [4] = '{-96, -32, 32, 96};
  localparam real WALK_STEP = 0.02;
  // Noise of 3 against a half decision distance of 32 makes no errors of its own, so
  // every error of the walk is tracking lag. Six seeds gave 0 to 2.1e-4, and an angle
  // that moves with each step of the estimate gave 3.4e-3 and more.
  localparam real WALK_SER_LIMIT = 1.0e-3;

  localparam logic [11:0] INFO_ADDRESS = 12'h000;
  localparam logic [11:0] HALF_ADDRESS = 12'h004;
  localparam logic [11:0] THRESHOLD_ADDRESS = 12'h008;
  localparam logic [11:0] ESTIMATE_ADDRESS = 12'h00C;
  localparam logic [11:0] DELAY_ADDRESS = 12'h040;
  localparam logic [31:0] INFO_VALUE = {16'h4A43, 8'(SYMBOL_DELAY), 8'(ANGLES)};

  // Read from the plusargs

  string test = "workload";
  string then_test = "";
  int    seed = 1;
  real   period_ns = 0.941;
  bit    model_check = 1'b1;

  // Drive the ports

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [511:0] eq_sym = '0;
  logic         eq_valid = 1'b0;
  logic         eq_strobe = 1'b0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [19:0]  scan_in = '0;

  logic [59:0]  eq_phase, model_eq_phase;
  logic [511:0] dm_sym, model_dm_sym;
  logic         dm_valid, model_dm_valid;
  logic         dm_strobe, model_dm_strobe;
  logic [15:0]  dm_slip, model_dm_slip;
  logic [31:0]  prdata, model_prdata;
  logic         pready, model_pready;
  logic         pslverr, model_pslverr;
  logic [19:0]  scan_out, model_scan_out;

  // Instantiate the design and the model

  jcpr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .eq_sym    (eq_sym),
    .eq_valid  (eq_valid),
    .eq_strobe (eq_strobe),
    .eq_phase  (eq_phase),
    .dm_sym    (dm_sym),
    .dm_valid  (dm_valid),
    .dm_strobe (dm_strobe),
    .dm_slip   (dm_slip),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  jcpr_model model (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .eq_sym    (eq_sym),
    .eq_valid  (eq_valid),
    .eq_strobe (eq_strobe),
    .eq_phase  (model_eq_phase),
    .dm_sym    (model_dm_sym),
    .dm_valid  (model_dm_valid),
    .dm_strobe (model_dm_strobe),
    .dm_slip   (model_dm_slip),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (model_prdata),
    .pready    (model_pready),
    .pslverr   (model_pslverr),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (model_scan_out)
  );

  // Generate the core clock

  int clk_period_ps;
  int clk_low_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_low_ps = clk_period_ps - clk_period_ps / 2;
    forever begin
      #(clk_low_ps * 1ps) clk = 1'b1;
      #((clk_period_ps / 2) * 1ps) clk = 1'b0;
    end
  end

  // A pclk edge that would land within 3 ps of a clk edge is moved by 7 ps, so that
  // no synchronizer ever samples in the same time step as its source changes. Falling
  // edges also keep clear of the symbol updates 1 ps after each falling clk edge, so
  // that a test step that follows an APB transfer never shares their time step.
  initial begin
    longint nominal, rise, fall, now;
    nominal = 3217;
    now = 0;
    #1ps;
    now = 1;
    forever begin
      longint phase;
      rise = nominal;
      phase = (rise - clk_low_ps) % clk_period_ps;
      if (phase < 3 || phase > clk_period_ps - 3) rise += 7;
      fall = rise + 5000;
      phase = fall % clk_period_ps;
      if (phase < 4 || phase > clk_period_ps - 3) fall += 7;
      #((rise - now) * 1ps) pclk = 1'b1;
      #((fall - rise) * 1ps) pclk = 1'b0;
      now = fall;
      nominal += 10000;
    end
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Compare every output with the model

  int  errors = 0;
  bit  check_core = 1'b0;
  bit  check_apb = 1'b0;
  bit  sym_known = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR: cycle %0d: %s", cycle, message);
  endtask

  always @(negedge clk) begin
    if (check_core && model_check) begin
      if (model_dm_valid === 1'b1) sym_known = 1'b1;
      if (dm_valid !== model_dm_valid) fail($sformatf("dm_valid %b, model %b", dm_valid, model_dm_valid));
      if (dm_strobe !== model_dm_strobe) fail($sformatf("dm_strobe %b, model %b", dm_strobe, model_dm_strobe));
      if (dm_slip !== model_dm_slip) fail($sformatf("dm_slip %h, model %h", dm_slip, model_dm_slip));
      if (eq_phase !== model_eq_phase) fail($sformatf("eq_phase %h, model %h", eq_phase, model_eq_phase));
      if (!scan_mode && scan_out !== model_scan_out) fail($sformatf("scan_out %h, model %h", scan_out, model_scan_out));
      if (sym_known && dm_sym !== model_dm_sym) begin
        for (int s = 0; s < 32; s++)
          if (dm_sym[16*s +: 16] !== model_dm_sym[16*s +: 16])
            fail($sformatf("dm_sym symbol %0d %h, model %h", s, dm_sym[16*s +: 16], model_dm_sym[16*s +: 16]));
      end
    end
    if (check_core && dm_valid === 1'b0 && dm_slip !== '0) fail("dm_slip raised without dm_valid");
  end

  always @(negedge pclk) begin
    if (check_apb && model_check) begin
      if (pready !== model_pready) fail($sformatf("pready %b, model %b", pready, model_pready));
      if (pslverr !== model_pslverr) fail($sformatf("pslverr %b, model %b", pslverr, model_pslverr));
      if (prdata !== model_prdata) fail($sformatf("prdata %h, model %h", prdata, model_prdata));
    end
  end

  // Draw and fold the stimulus
  // The symbol process and the test process draw from generators of their own.

  localparam int SYMBOL_STREAM = 1;
  localparam int TEST_STREAM = 2;

  jcpr_random      symbol_random;
  jcpr_random      test_random;
  longint unsigned core_checksum = 0;
  longint unsigned apb_checksum = 0;

  function automatic longint unsigned fold(input longint unsigned sum, input longint unsigned word);
    return scramble((sum ^ word) + 64'h9E3779B97F4A7C15);
  endfunction

  // The APB inputs only change on falling pclk edges or between edges
  always @(posedge pclk) apb_checksum = fold(apb_checksum, {presetn, psel, penable, pwrite, paddr, pwdata});

  // Shape the traffic

  bit  traffic = 1'b0;
  real gap_probability = 0.0;
  int  gap_left = 0;
  real noise = 3.0;
  real phase_step = 0.005;
  real phase_pull = 0.02;
  real phase_drift = 0.0;
  real phase_centre;
  int  walkoff [SUBCARRIERS];
  real excursion [SUBCARRIERS];
  real excursion_target [SUBCARRIERS];
  real excursion_rate = FINE_STEP / 4.0;
  int  excursion_quiet [SUBCARRIERS];
  bit  full_scale = 1'b0;
  bit  zero_input = 1'b0;
  bit  clipped = 1'b0;
  real x_gain = 1.0;
  bit  counting = 1'b0;
  int  count_group = 0;

  // Keep the transmitted symbols

  typedef struct {
    logic [511:0] ideal;
    logic [511:0] received;
    longint       edge_number;
    longint       ordinal;
    bit           counted;
    int           group;
    logic [15:0]  masked;
  } sent_t;

  // Keep the decisions of one stretch by symbol, with the wrong ones for each quadrant
  typedef struct {
    longint ordinal;
    int     wrong [4];
  } decision_t;

  localparam int GROUPS = 4;

  sent_t  sent [$];
  longint symbols_in = 0;
  longint symbols_counted = 0;
  longint quadrant_tally [4] = '{0, 0, 0, 0};
  longint group_counted [GROUPS];
  longint group_tally [GROUPS][4];
  decision_t kept [$];
  bit     keep_decisions = 1'b0;
  int     slip_count [SUBCARRIERS];
  int     slips_expected [SUBCARRIERS];
  longint valid_out_cycles = 0;
  bit     scoreboard = 1'b1;
  int     unrotated_left = 0;
  bit     slip_pairs_checked = 1'b0;
  bit     slip_last [SUBCARRIERS];
  bit     drop_lost = 1'b0;
  longint symbols_lost = 0;

  function automatic logic [7:0] to_byte(input real value);
    int rounded;
    rounded = $rtoi($floor(value + 0.5));
    if (rounded > 127) rounded = 127;
    if (rounded < -128) rounded = -128;
    return 8'(rounded);
  endfunction

  function automatic int level_of(input logic [7:0] value);
    int x;
    x = int'($signed(value));
    return (x < -64) ? 0 : (x < 0) ? 1 : (x < 64) ? 2 : 3;
  endfunction

  // Generate the symbols

  real common_phase [64];
  int  frame_count = 0;

  // Draws of the laser run restart the generator from a seed of their own, and can
  // take the common phase from a recorded walk instead of drawing it
  bit  reseed_pending = 1'b0;
  int  draw_seed = 1;
  bit  replaying = 1'b0;
  real replayed_walk [$];
  int  replay_position = 0;

  // Keep the common phase within a sixth of a coarse step of one test angle. Each step
  // of the coarse estimate costs a burst of errors while the tracking loop slews,
  // which would swamp the count.
  task automatic draw_phase_centre();
    int angle, hundredths;
    angle = symbol_random.range(4 * ANGLES - 1);
    hundredths = symbol_random.range(100);
    phase_centre = COARSE_STEP * (real'(angle) + real'(hundredths) / 300.0 - 1.0 / 6.0);
    for (int j = 0; j < 64; j++) common_phase[j] = phase_centre;
  endtask

  initial begin
    for (int k = 0; k < SUBCARRIERS; k++) begin
      walkoff[k] = 0;
      excursion[k] = 0.0;
      excursion_target[k] = 0.0;
      excursion_quiet[k] = 0;
      slip_count[k] = 0;
      slips_expected[k] = 0;
    end
    for (int g = 0; g < GROUPS; g++) clear_group(g);
    void'($value$plusargs("seed=%d", seed));
    symbol_random = new(seed, SYMBOL_STREAM);
    draw_phase_centre();
    forever begin
      bit gap;
      @(negedge clk);
      // Drive 1 ps after the falling edge, once every test step of that edge has run.
      // The order of processes woken by one edge differs between simulators.
      #1ps;
      if (reseed_pending) begin
        symbol_random.reseed(draw_seed, SYMBOL_STREAM);
        draw_phase_centre();
        frame_count = 0;
        reseed_pending = 1'b0;
      end
      scan_in = 20'(symbol_random.draw());
      gap = !traffic || gap_left > 0;
      if (!gap) begin
        int chance;
        chance = symbol_random.range(9999);
        gap = real'(chance) < gap_probability * 10000.0;
      end
      if (gap) begin
        if (gap_left > 0) gap_left--;
        eq_valid = 1'b0;
        eq_strobe = (symbol_random.range(19) == 0);
        for (int w = 0; w < 16; w++) eq_sym[32*w +: 32] = symbol_random.draw();
      end else begin
        sent_t entry;
        int    index;
        index = int'(symbols_in % 64);
        phase_centre += phase_drift;
        if (replaying) begin
          if (replay_position < replayed_walk.size()) common_phase[index] = replayed_walk[replay_position];
          else fail($sformatf("recorded walk ends after %0d symbols", replayed_walk.size()));
          replay_position++;
        end else begin
          common_phase[index] = common_phase[(index + 63) % 64] + phase_step * symbol_random.gaussian()
                              - phase_pull * (common_phase[(index + 63) % 64] - phase_centre);
        end
        entry.masked = '0;
        for (int k = 0; k < SUBCARRIERS; k++) begin
          real phase, c, s;
          if (excursion[k] < excursion_target[k])
            excursion[k] = (excursion_target[k] - excursion[k] < excursion_rate) ? excursion_target[k]
                                                                                  : excursion[k] + excursion_rate;
          else if (excursion[k] > excursion_target[k])
            excursion[k] = (excursion[k] - excursion_target[k] < excursion_rate) ? excursion_target[k]
                                                                                  : excursion[k] - excursion_rate;
          if (excursion[k] != 0.0) excursion_quiet[k] = 200;
          else if (excursion_quiet[k] > 0) excursion_quiet[k]--;
          entry.masked[k] = (excursion_quiet[k] > 0);
          phase = common_phase[(index + 64 - walkoff[k]) % 64] + excursion[k];
          c = $cos(phase);
          s = $sin(phase);
          for (int p = 0; p < 2; p++) begin
            int  i_level, q_level, symbol;
            real gain;
            symbol = 2 * k + p;
            gain = (p == 0) ? x_gain : 1.0;
            i_level = LEVEL[symbol_random.range(3)];
            q_level = LEVEL[symbol_random.range(3)];
            entry.ideal[16*symbol +: 16] = {8'(i_level), 8'(q_level)};
            if (zero_input) begin
              eq_sym[16*symbol +: 16] = '0;
            end else if (full_scale) begin
              eq_sym[16*symbol +: 16] = 16'(symbol_random.draw());
            end else if (clipped) begin
              bit i_high, q_high;
              i_high = symbol_random.range(1);
              q_high = symbol_random.range(1);
              eq_sym[16*symbol +: 16] = {i_high ? 8'h7f : 8'h80, q_high ? 8'h7f : 8'h80};
            end else begin
              real i_noise, q_noise;
              i_noise = noise * symbol_random.gaussian();
              q_noise = noise * symbol_random.gaussian();
              eq_sym[16*symbol +: 16] = {to_byte(gain * (i_level * c - q_level * s) + i_noise),
                                         to_byte(gain * (i_level * s + q_level * c) + q_noise)};
            end
          end
        end
        eq_valid = 1'b1;
        eq_strobe = (frame_count == 0);
        frame_count = (frame_count + 1) % FRAME;
        entry.received = eq_sym;
        entry.edge_number = cycle + 1;
        entry.ordinal = symbols_in;
        entry.counted = counting && !zero_input && !full_scale && !clipped;
        entry.group = count_group;
        if (scoreboard) sent.push_back(entry);
        symbols_in++;
      end

      // Fold what the core will sample at the next rising edge
      for (int w = 0; w < 8; w++) core_checksum = fold(core_checksum, eq_sym[64*w +: 64]);
      core_checksum = fold(core_checksum, {eq_valid, eq_strobe, rst_n, scan_en, scan_mode, scan_in});
    end
  end

  // Score the decisions

  always @(negedge clk) begin
    if (check_core && dm_valid === 1'b1) begin
      valid_out_cycles++;
      for (int k = 0; k < SUBCARRIERS; k++) begin
        if (dm_slip[k]) slip_count[k]++;
        if (slip_pairs_checked && dm_slip[k] && slip_last[k])
          fail($sformatf("subcarrier %0d flagged slips on two successive symbols", k));
        slip_last[k] = dm_slip[k];
      end
      if (scoreboard) begin
        // Drop the symbols that a core reset took out of the pipeline
        while (drop_lost && sent.size() > 0 && cycle - sent[0].edge_number > LATENCY) begin
          void'(sent.pop_front());
          symbols_lost++;
        end
        if (sent.size() == 0) begin
          fail("output symbol with no symbol sent");
        end else begin
          sent_t entry;
          entry = sent.pop_front();
          if (cycle - entry.edge_number != LATENCY)
            fail($sformatf("latency %0d cycles", cycle - entry.edge_number));
          // With the tracking state cleared and the estimate at 0, the angle is zero until the
          // first decision returns
          if (unrotated_left > 0) begin
            unrotated_left--;
            if (dm_sym !== entry.received || dm_slip !== '0)
              fail($sformatf("symbol %0d after the reset left turned or flagged", UNROTATED - unrotated_left));
          end
          if (entry.counted) begin
            decision_t decision;
            decision.ordinal = entry.ordinal;
            decision.wrong = '{0, 0, 0, 0};
            for (int s = 0; s < 32; s++) begin
              int ideal_i, ideal_q, got_i, got_q;
              if (entry.masked[s/2]) continue;
              ideal_i = int'($signed(entry.ideal[16*s+8 +: 8]));
              ideal_q = int'($signed(entry.ideal[16*s +: 8]));
              got_i = LEVEL[level_of(dm_sym[16*s+8 +: 8])];
              got_q = LEVEL[level_of(dm_sym[16*s +: 8])];
              if (entry.group == 0) symbols_counted++;
              else group_counted[entry.group]++;
              for (int q = 0; q < 4; q++) begin
                if (got_i == ideal_i && got_q == ideal_q) begin
                  if (entry.group == 0) quadrant_tally[q]++;
                  else group_tally[entry.group][q]++;
                end else begin
                  decision.wrong[q]++;
                end
                {ideal_i, ideal_q} = {-ideal_q, ideal_i};
              end
            end
            if (keep_decisions) kept.push_back(decision);
          end
        end
      end
    end
  end

  // Drive APB transfers

  localparam int APB_WAIT_LIMIT = 20;

  bit apb_abort = 1'b0;
  bit apb_start_now = 1'b0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    if (apb_start_now) apb_start_now = 1'b0;
    else @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    read_data = 'x;
    error = 1'bx;
    for (int wait_cycles = 0; ; wait_cycles++) begin
      @(negedge pclk);
      if (apb_abort) break;
      if (pready === 1'b1) begin
        read_data = prdata;
        error = pslverr;
        @(negedge pclk);
        break;
      end
      if (wait_cycles == APB_WAIT_LIMIT) begin
        fail($sformatf("pready low for %0d cycles of a transfer to %h", APB_WAIT_LIMIT, address));
        break;
      end
    end
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(1'b1, address, data, read_data, error);
  endtask

  task automatic apb_expect(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [31:0] expected, input logic expected_error);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(write, address, data, read_data, error);
    if (read_data !== expected || error !== expected_error)
      fail($sformatf("%s of %h gave %h, error %b; expected %h, error %b", write ? "write" : "read",
                     address, read_data, error, expected, expected_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output logic error);
    apb_transfer(1'b0, address, '0, read_data, error);
  endtask

  // Reset either domain

  task automatic core_reset(input int edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int edges);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (edges) @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic power_up();
    fork
      begin
        repeat (6) @(negedge clk);
        check_core = 1'b1;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        // Judge the APB outputs once the reset has passed its synchronizer
        // and the register behind it, from any start state
        repeat (3) @(negedge pclk);
        check_apb = 1'b1;
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    wait_apb_ready();
  endtask

  // Wait until the APB side shows the core out of reset and settled
  task automatic wait_apb_ready();
    do @(negedge pclk); while (!(model.up_s && model.settle2 && !model.ack_s));
  endtask

  task automatic run_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Send exactly count valid symbols, then stop the traffic
  task automatic send_burst(input int count);
    longint target;
    target = symbols_in + count;
    traffic = 1'b1;
    wait (symbols_in >= target);
    traffic = 1'b0;
  endtask

  // Steer the common phase

  task automatic move_phase_centre(input real centre);
    phase_centre = centre;
    for (int j = 0; j < 64; j++) common_phase[j] = centre;
  endtask

  // A centre a quarter step, give or take a twentieth, off its test angle makes
  // every tracker hold a real offset instead of dithering around zero.
  task automatic offset_phase_centre();
    real fraction;
    fraction = 0.2 + real'(test_random.range(100)) / 1000.0;
    if (test_random.range(1) == 1) fraction = -fraction;
    move_phase_centre(COARSE_STEP * ($floor(phase_centre / COARSE_STEP + 0.5) + fraction));
    $display("phase: common phase at %0.1f degrees, %0.2f of a coarse step off a test angle",
             phase_centre / DEGREE, fraction);
  endtask

  // Program the firmware settings

  task automatic program_walkoff();
    int largest;
    largest = 0;
    for (int k = 0; k < SUBCARRIERS; k++) if (walkoff[k] > largest) largest = walkoff[k];
    for (int k = 0; k < SUBCARRIERS; k++) apb_write(DELAY_ADDRESS + 12'(4 * k), largest - walkoff[k]);
  endtask

  task automatic random_walkoff();
    for (int k = 0; k < SUBCARRIERS; k++) walkoff[k] = test_random.range(30);
    walkoff[test_random.range(SUBCARRIERS - 1)] = 30;
    walkoff[test_random.range(SUBCARRIERS - 1)] = 0;
  endtask

  task automatic check_estimate_running();
    logic [31:0] value;
    logic        error;
    apb_read(ESTIMATE_ADDRESS, value, error);
    if (error !== 1'b0 || value[8] !== 1'b0)
      fail($sformatf("ESTIMATE %h, error %b, in steady traffic", value, error));
  endtask

  task automatic drain();
    traffic = 1'b0;
    run_cycles(LATENCY + 10);
  endtask

  // Check the algorithm

  task automatic check_decisions(input real limit);
    longint best;
    real    rate;
    best = 0;
    for (int q = 0; q < 4; q++) if (quadrant_tally[q] > best) best = quadrant_tally[q];
    if (symbols_counted < 1000) begin
      fail($sformatf("only %0d symbols counted for the error rate", symbols_counted));
      return;
    end
    rate = real'(symbols_counted - best) / real'(symbols_counted);
    $display("phase: symbol error rate %0.5f over %0d symbols", rate, symbols_counted);
    if (rate > limit) fail($sformatf("symbol error rate %0.5f above %0.5f", rate, limit));
    if (sent.size() != 0) fail($sformatf("%0d symbols never left", sent.size()));
  endtask

  function automatic void clear_group(input int group);
    group_counted[group] = 0;
    for (int q = 0; q < 4; q++) group_tally[group][q] = 0;
  endfunction

  // Give the symbol errors of a group against its best quadrant
  function automatic longint group_errors(input int group);
    longint best;
    best = 0;
    for (int q = 0; q < 4; q++) if (group_tally[group][q] > best) best = group_tally[group][q];
    return group_counted[group] - best;
  endfunction

  // Count a group's symbol errors and print them and their rate as figures
  task automatic report_group(input int group, input string name, output longint errors);
    real rate;
    errors = group_errors(group);
    if (group_counted[group] < 1000) begin
      fail($sformatf("only %0d symbols counted for %s", group_counted[group], name));
      rate = 1.0;
    end else begin
      rate = real'(errors) / real'(group_counted[group]);
    end
    $display("phase: %0d symbol errors in %0d symbols", errors, group_counted[group]);
    $display("FIGURE %s_symbol_errors %0d", name, errors);
    $display("FIGURE %s_symbol_error_rate %0.6f", name, rate);
    if (sent.size() != 0) fail($sformatf("%0d symbols never left", sent.size()));
  endtask

  // Slips counted in slips_expected come on top of those given here
  task automatic check_slips(input logic [15:0] injected, input int expected);
    for (int k = 0; k < SUBCARRIERS; k++) begin
      int wanted;
      wanted = slips_expected[k] + (injected[k] ? expected : 0);
      if (slip_count[k] != wanted)
        fail($sformatf("subcarrier %0d flagged %0d slips, expected %0d", k, slip_count[k], wanted));
    end
  endtask

  // Run the tests

  task automatic test_workload();
    longint first_cycle, first_count;
    offset_phase_centre();
    random_walkoff();
    traffic = 1'b1;
    $display("phase: programming the walk-off delays in traffic");
    program_walkoff();
    run_cycles(300);
    counting = 1'b1;
    $display("phase: steady traffic");
    first_cycle = cycle;
    first_count = valid_out_cycles;
    run_cycles(1500);
    check_estimate_running();
    run_cycles(500);
    begin
      real rate;
      rate = 32.0 * real'(valid_out_cycles - first_count) / real'(cycle - first_cycle);
      $display("FIGURE symbols_per_cycle %0g", rate);
      if (rate != 32.0) fail($sformatf("throughput %0g symbols per cycle", rate));
    end
    counting = 1'b0;
    drain();
    check_decisions(0.002);
    check_slips('0, 0);
  endtask

  task automatic test_gaps();
    traffic = 1'b1;
    run_cycles(200);
    counting = 1'b1;
    $display("phase: random gaps at h = 8");
    gap_probability = 0.3;
    run_cycles(400);
    gap_probability = 0.0;
    for (int h = 0; h <= 16; h += 16) begin
      $display("phase: gaps of 1, %0d and 40 cycles at h = %0d", 2 * h + 1, h);
      apb_write(HALF_ADDRESS, h);
      run_cycles(150);
      gap_left = 1;
      run_cycles(100);
      gap_left = 2 * h + 1;
      run_cycles(150);
      gap_left = 40;
      run_cycles(200);
      gap_probability = 0.2;
      run_cycles(300);
      gap_probability = 0.0;
    end
    counting = 1'b0;
    partitions_alone();
    drain();
    check_decisions(0.005);
    check_slips('0, 0);
  endtask

  // Partition n's subcarriers are aligned 10n cycles late, so after a long gap at h = 0
  // a burst of eight symbols fills the window from one partition at a time. The phase
  // turns by a sixth of a coarse step per symbol and starts again with each burst, so
  // the estimate moves on each partition's words only if they count as valid.
  task automatic partitions_alone();
    real start;
    run_cycles(80);
    $display("phase: bursts of eight symbols, each partition alone in the window, h = 0");
    apb_write(HALF_ADDRESS, 0);
    for (int k = 4; k < SUBCARRIERS; k++) apb_write(DELAY_ADDRESS + 12'(4 * k), 10 * (k / 4));
    start = phase_centre;
    traffic = 1'b0;
    phase_step = 0.0;
    phase_pull = 1.0;
    phase_drift = COARSE_STEP / 6.0;
    for (int burst = 0; burst < 3; burst++) begin
      run_cycles(80);
      move_phase_centre(start);
      send_burst(8);
    end
    run_cycles(80);
    phase_drift = 0.0;
    phase_pull = 0.02;
    phase_step = 0.005;
    move_phase_centre(start);
  endtask

  // Lower the threshold in a gap, so that a subcarrier whose offset lies between the two
  // thresholds turns on its first symbol after the gap and on no invalid cycle before it
  task automatic slip_after_gap();
    traffic = 1'b0;
    run_cycles(LATENCY + 4);
    apb_write(THRESHOLD_ADDRESS, 4 * ANGLES);
    run_cycles(20);
    traffic = 1'b1;
    run_cycles(LATENCY + 10);
    apb_write(THRESHOLD_ADDRESS, THRESHOLD_RESET);
  endtask

  // Every subcarrier is turned out and back by a lowered threshold, a quarter of them at
  // a time, and one then takes an excursion past a lower threshold with gaps. In each
  // quarter two subcarriers go each way, so that the common estimate stays put. The
  // phase sits on a test angle in the last quadrant, so that a positive offset takes
  // the refinement's angle past a full turn.
  task automatic test_slips();
    int threshold;
    int middle;
    int again;
    int sign [SUBCARRIERS];
    move_phase_centre(COARSE_STEP * real'(4 * ANGLES - 1 - test_random.range(1)));
    traffic = 1'b1;
    run_cycles(200);
    counting = 1'b1;
    run_cycles(100);
    // Hold each offset halfway between the lowest and the reset threshold
    middle = (4 * ANGLES + THRESHOLD_RESET + 1) / 2;
    for (int round = 0; round < 4; round++) begin
      $display("phase: subcarriers %0d, %0d, %0d and %0d held %0d fine steps out, turned in a gap and back",
               round, round + 4, round + 8, round + 12, middle);
      for (int n = 0; n < 4; n++) begin
        sign[4 * n + round] = ((n + round) % 2 == 0) ? 1 : -1;
        excursion_target[4 * n + round] = FINE_STEP * real'(sign[4 * n + round] * middle);
        slips_expected[4 * n + round] += 2;
      end
      run_cycles(4 * middle + 40);
      slip_after_gap();
      for (int n = 0; n < 4; n++)
        excursion_target[4 * n + round] = FINE_STEP * real'(sign[4 * n + round] * (QUARTER_FINE - middle));
      run_cycles(4 * (2 * middle - QUARTER_FINE) + 40);
      slip_after_gap();
      for (int n = 0; n < 4; n++) excursion_target[4 * n + round] = 0.0;
      run_cycles(4 * (QUARTER_FINE - middle) + 40);
    end
    threshold = 4 * ANGLES + test_random.range(4);
    again = test_random.range(SUBCARRIERS - 1);
    $display("phase: threshold %0d, excursion of %0d fine steps on subcarrier %0d", threshold, threshold + 6, again);
    apb_write(THRESHOLD_ADDRESS, threshold);
    gap_probability = 0.1;
    excursion_target[again] = FINE_STEP * real'(threshold + 6);
    slips_expected[again] += 2;
    run_cycles(200);
    excursion_target[again] = 0.0;
    run_cycles(300);
    gap_probability = 0.0;
    threshold_clamp();
    counting = 1'b0;
    drain();
    check_decisions(0.002);
    check_slips('0, 0);
  endtask

  // Writes below the lowest threshold must read back 4N, and a subcarrier held between
  // 45 and 90 degrees off must then turn once on the way out and once on the way back.
  task automatic threshold_clamp();
    int k, start_count;
    real held;
    k = test_random.range(SUBCARRIERS - 1);
    held = 45.0 + 5.0 * real'(test_random.range(8, 1));
    $display("phase: threshold written 10 and 0, subcarrier %0d held %0.0f degrees off", k, held);
    apb_expect(1'b1, THRESHOLD_ADDRESS, 10, 0, 1'b0);
    apb_expect(1'b0, THRESHOLD_ADDRESS, '0, 4 * ANGLES, 1'b0);
    apb_expect(1'b1, THRESHOLD_ADDRESS, 0, 0, 1'b0);
    apb_expect(1'b0, THRESHOLD_ADDRESS, '0, 4 * ANGLES, 1'b0);
    slip_pairs_checked = 1'b1;
    start_count = slip_count[k];
    excursion_target[k] = held * DEGREE;
    run_cycles($rtoi(excursion_target[k] / excursion_rate) + 300);
    if (slip_count[k] != start_count + 1)
      fail($sformatf("subcarrier %0d turned %0d times on the way out", k, slip_count[k] - start_count));
    excursion_target[k] = 0.0;
    slips_expected[k] += 2;
    run_cycles($rtoi(held * DEGREE / excursion_rate) + 100);
    slip_pairs_checked = 1'b0;
    apb_write(THRESHOLD_ADDRESS, THRESHOLD_RESET);
  endtask

  task automatic test_half();
    offset_phase_centre();
    traffic = 1'b1;
    run_cycles(200);
    counting = 1'b1;
    $display("phase: h from 8 to 16 in traffic");
    apb_write(HALF_ADDRESS, 16);
    run_cycles(200);
    check_estimate_running();
    $display("phase: h from 16 to 0 in traffic");
    apb_write(HALF_ADDRESS, 0);
    run_cycles(150);
    $display("phase: h from 0 to 16 in traffic");
    apb_write(HALF_ADDRESS, 16);
    run_cycles(150);
    $display("phase: h = 9, written twice");
    apb_write(HALF_ADDRESS, 9);
    apb_expect(1'b0, HALF_ADDRESS, '0, 9, 1'b0);
    apb_write(HALF_ADDRESS, 9);
    run_cycles(200);
    check_estimate_running();
    counting = 1'b0;
    drain();
    check_decisions(0.005);
    check_slips('0, 0);
  endtask

  task automatic test_delay();
    random_walkoff();
    traffic = 1'b1;
    $display("phase: h = 0, walk-off delays programmed in traffic");
    apb_write(HALF_ADDRESS, 0);
    program_walkoff();
    run_cycles(200);
    counting = 1'b1;
    for (int i = 0; i < 2; i++) begin
      int h;
      h = (i == 0) ? 9 : 16;
      $display("phase: h = %0d, four delays changed in traffic", h);
      apb_write(HALF_ADDRESS, h);
      for (int j = 0; j < 4; j++) begin
        int k;
        k = (4 * j + i * 2 + test_random.range(1)) % SUBCARRIERS;
        walkoff[k] = (j == 0) ? 0 : (j == 1) ? 30 : test_random.range(30);
        apb_write(DELAY_ADDRESS + 12'(4 * k), 30 - walkoff[k]);
        apb_expect(1'b0, DELAY_ADDRESS + 12'(4 * k), '0, 30 - walkoff[k], 1'b0);
      end
      run_cycles(300);
    end
    counting = 1'b0;
    drain();
    check_decisions(0.01);
    check_slips('0, 0);
    offset_at_window_of_one();
  endtask

  // Reset the core for the shortest allowed time in one phase of a write of HALF.
  // In phase 5 the request rises two pclk edges after rst_n falls, when the status
  // still shows the core up and the core has already left its reset.
  task automatic reset_in_handshake(input int phase);
    fork
      begin
        if (phase == 5) @(posedge pclk);
        apb_write(HALF_ADDRESS, 2 + phase);
      end
      begin
        case (phase)
          5: @(posedge pclk);
          0: do @(posedge pclk); while (!(psel && !penable));
          1: do @(negedge clk); while (!(model.req && !model.ack));
          2: do @(negedge clk); while (!(model.ack && !model.ack_s));
          3: do @(negedge clk); while (!(!model.req && model.ack));
          default: do @(negedge clk); while (!(!model.ack && model.ack_s));
        endcase
        core_reset(8);
      end
    join
  endtask

  // Pulse rst_n low for 3 ns, from half a nanosecond after a rising edge of pclk
  task automatic short_core_reset();
    #500ps;
    rst_n = 1'b0;
    #3ns;
    rst_n = 1'b1;
  endtask

  function automatic int model_faults();
    return model.g_part[0].u_part.faults + model.g_part[1].u_part.faults
         + model.g_part[2].u_part.faults + model.g_part[3].u_part.faults;
  endfunction

  function automatic int model_angles_checked();
    return model.g_part[0].u_part.angles_checked + model.g_part[1].u_part.angles_checked
         + model.g_part[2].u_part.angles_checked + model.g_part[3].u_part.angles_checked;
  endfunction

  function automatic int tracked_offset(input int k);
    case (k / 4)
      0: return model.g_part[0].u_part.track[k % 4] >>> TRACK_FRAC;
      1: return model.g_part[1].u_part.track[k % 4] >>> TRACK_FRAC;
      2: return model.g_part[2].u_part.track[k % 4] >>> TRACK_FRAC;
      default: return model.g_part[3].u_part.track[k % 4] >>> TRACK_FRAC;
    endcase
  endfunction

  // Hold one subcarrier 30 degrees off, reset the core in a gap of 100 cycles after
  // every symbol has left, and check the first symbols after it.
  // Until the partition has settled after a core reset, the angle follows the estimate
  // alone. The phase is therefore first put on test angle 0, behind a reset in a gap, so
  // that the first symbols after the second reset leave unturned and no slip is flagged.
  task automatic reset_in_gap();
    int k, offset, expected;
    k = test_random.range(SUBCARRIERS - 1);
    expected = $rtoi(30.0 * DEGREE / FINE_STEP + 0.5);
    drain();
    move_phase_centre(0.0);
    core_reset(8);
    run_cycles(20);
    scoreboard = 1'b1;
    traffic = 1'b1;
    excursion_target[k] = 30.0 * DEGREE;
    run_cycles(300);
    offset = tracked_offset(k);
    $display("phase: subcarrier %0d, 30 degrees off, tracks %0d fine steps; core reset in a gap of 100 cycles",
             k, offset);
    if (offset < expected - 3 || offset > expected + 3)
      fail($sformatf("subcarrier %0d tracks %0d fine steps, not about %0d", k, offset, expected));
    traffic = 1'b0;
    run_cycles(LATENCY + 5);
    core_reset(8);
    run_cycles(100 - LATENCY - 5 - 9);
    unrotated_left = UNROTATED;
    traffic = 1'b1;
    run_cycles(100);
    if (unrotated_left != 0) fail("no symbols after the reset in a gap");
    excursion_target[k] = 0.0;
    run_cycles(200);
    drain();
    scoreboard = 1'b0;
  endtask

  task automatic test_core_reset();
    scoreboard = 1'b0;
    traffic = 1'b1;
    run_cycles(200);
    $display("phase: core reset alone in traffic");
    core_reset(8);
    run_cycles(150);
    apb_expect(1'b0, HALF_ADDRESS, '0, 8, 1'b0);
    for (int phase = 0; phase < 6; phase++) begin
      logic [31:0] value;
      logic        error;
      $display("phase: core reset in handshake phase %0d", phase);
      reset_in_handshake(phase);
      apb_read(HALF_ADDRESS, value, error);
      if (error === 1'b0 && value !== 8) fail($sformatf("HALF %0d after a core reset", value));
      wait_apb_ready();
      apb_expect(1'b0, HALF_ADDRESS, '0, 8, 1'b0);
      apb_write(THRESHOLD_ADDRESS, 4 * ANGLES + 1 + phase);
      apb_expect(1'b0, THRESHOLD_ADDRESS, '0, 4 * ANGLES + 1 + phase, 1'b0);
      run_cycles(80);
    end
    $display("phase: transfer during a core reset");
    fork
      core_reset(60);
      begin
        run_cycles(30);
        apb_expect(1'b1, HALF_ADDRESS, 2, 0, 1'b1);
      end
    join
    wait_apb_ready();
    apb_expect(1'b0, HALF_ADDRESS, '0, 8, 1'b0);
    $display("phase: core reset with symbols in every cycle after its release");
    core_reset(9);
    run_cycles(300);
    $display("phase: core reset of 3 ns while a write of HALF waits for its acknowledge");
    wait_apb_ready();
    fork
      apb_expect(1'b1, HALF_ADDRESS, 3, 0, 1'b1);
      begin
        @(posedge model.req);
        short_core_reset();
      end
    join
    wait_apb_ready();
    apb_expect(1'b0, HALF_ADDRESS, '0, 8, 1'b0);
    apb_expect(1'b1, HALF_ADDRESS, 4, 0, 1'b0);
    apb_expect(1'b0, HALF_ADDRESS, '0, 4, 1'b0);
    $display("phase: transfer started in the first pclk cycle after a 3 ns core reset");
    @(posedge pclk);
    short_core_reset();
    apb_start_now = 1'b1;
    apb_expect(1'b1, HALF_ADDRESS, 6, 0, 1'b1);
    wait_apb_ready();
    apb_expect(1'b0, HALF_ADDRESS, '0, 8, 1'b0);
    apb_expect(1'b1, THRESHOLD_ADDRESS, 4 * ANGLES + 5, 0, 1'b0);
    apb_expect(1'b0, THRESHOLD_ADDRESS, '0, 4 * ANGLES + 5, 1'b0);
    run_cycles(100);
    $display("phase: both resets held off in scan mode");
    wait_apb_ready();
    apb_write(HALF_ADDRESS, 5);
    // Change scan_mode half a cycle away from the output checks, which a
    // netlist's gates on scan_out would otherwise race at the same edge
    @(posedge clk);
    scan_mode = 1'b1;
    run_cycles(10);
    fork
      core_reset(12);
      apb_reset(3);
    join
    run_cycles(40);
    @(posedge clk);
    scan_mode = 1'b0;
    run_cycles(10);
    apb_expect(1'b0, HALF_ADDRESS, '0, 5, 1'b0);
    run_cycles(100);
    reset_in_gap();
    check_slips('0, 0);
  endtask

  // Symbols that arrive from edge 41 after the release of a core reset on reach the refinement
  // settled. Before that the angle takes every step of the estimate whole, so a toggle of the
  // estimate on the last symbol before the settle edge turns the angle by a coarse step against
  // an offset of up to half a coarse step. The loop closes those 96 eighths at 3 eighths a
  // symbol, which gives 40 + 32 symbols from the release.
  localparam int RESET_BOUND = 72;
  localparam int RESET_SPACING = 400;
  localparam int TRAFFIC_RESETS = 4;

  // Reset the core in traffic with the common phase 0.4 to 0.6 of a coarse step past test angle
  // 0 or 1, and score the decisions after each reset. The first estimate after the reset then
  // steps by up to two coarse steps from the last estimate's reset value 0, and the angle must
  // take that step whole. The phase stays below 45 degrees, because from 45 degrees on the
  // unwrap leaves its reset index by a quadrant slip and the estimate comes out a quarter turn
  // off, which the pilot revision's pilots would then turn back. Symbols in flight at a reset
  // are lost, and the phase moves with the reset, so that none of them is scored. A first
  // reset in a gap keeps the earlier test's phase from stepping the estimate in traffic.
  task automatic test_traffic_resets();
    longint start [TRAFFIC_RESETS];
    longint stop [TRAFFIC_RESETS + 1];
    int     slips_before, last_error;
    drain();
    slips_before = total_slips();
    symbols_lost = 0;
    kept.delete();
    keep_decisions = 1'b1;
    drop_lost = 1'b1;
    scoreboard = 1'b1;
    clear_group(1);
    count_group = 1;
    counting = 1'b1;
    move_phase_centre(0.0);
    core_reset(8);
    run_cycles(20);
    traffic = 1'b1;
    run_cycles(200);
    for (int r = 0; r < TRAFFIC_RESETS; r++) begin
      real centre;
      int  angle, hundredths;
      angle = test_random.range(1);
      hundredths = test_random.range(20);
      centre = COARSE_STEP * (real'(angle) + 0.4 + real'(hundredths) / 100.0);
      $display("phase: core reset in traffic, common phase moved to %0.1f degrees, %0.2f of a coarse step past a test angle",
               centre / DEGREE, centre / COARSE_STEP - $floor(centre / COARSE_STEP));
      stop[r] = symbols_in;
      move_phase_centre(centre);
      core_reset(8);
      start[r] = symbols_in;
      run_cycles(RESET_SPACING);
    end
    stop[TRAFFIC_RESETS] = symbols_in;
    traffic = 1'b0;
    counting = 1'b0;
    count_group = 0;
    drain();
    keep_decisions = 1'b0;
    drop_lost = 1'b0;
    scoreboard = 1'b0;

    // Score each reset from its bound on, against the quadrant that those decisions take
    last_error = -1;
    for (int r = 0; r < TRAFFIC_RESETS; r++) begin
      longint wrong [4];
      longint counted, last;
      int     best;
      wrong = '{0, 0, 0, 0};
      counted = 0;
      foreach (kept[j]) begin
        if (kept[j].ordinal < start[r] + RESET_BOUND || kept[j].ordinal >= stop[r + 1]) continue;
        counted++;
        for (int q = 0; q < 4; q++) wrong[q] += kept[j].wrong[q];
      end
      best = 0;
      for (int q = 1; q < 4; q++) if (wrong[q] < wrong[best]) best = q;
      last = -1;
      foreach (kept[j])
        if (kept[j].ordinal >= start[r] && kept[j].ordinal < stop[r + 1] && kept[j].wrong[best] > 0)
          last = kept[j].ordinal - start[r];
      $display("phase: reset %0d, %0d symbol errors in %0d valid symbols from %0d after the reset on; last error %0d symbols after it",
               r, wrong[best], counted, RESET_BOUND, last);
      if (last > last_error) last_error = int'(last);
      if (counted < RESET_SPACING - LATENCY - RESET_BOUND - 20)
        fail($sformatf("only %0d valid symbols scored after reset %0d", counted, r));
      if (wrong[best] != 0)
        fail($sformatf("%0d symbol errors from %0d valid symbols after reset %0d", wrong[best], RESET_BOUND, r));
    end
    $display("phase: %0d symbols lost in the resets, %0d slip flags", symbols_lost, total_slips() - slips_before);
    $display("FIGURE reset_last_error_symbols %0d", last_error);
    if (total_slips() != slips_before)
      fail($sformatf("%0d slip flags after core resets in traffic", total_slips() - slips_before));
  endtask

  // Reset the APB side in one phase of a write of THRESHOLD, then start a read in
  // the first cycle after the reset ends.
  task automatic apb_reset_in_handshake(input int phase);
    logic [31:0] previous, value;
    logic        error;
    apb_read(THRESHOLD_ADDRESS, previous, error);
    fork
      apb_write(THRESHOLD_ADDRESS, 4 * ANGLES + 2 + phase);
      begin
        case (phase)
          0: do @(negedge clk); while (!(model.req && !model.ack));
          1: do @(negedge clk); while (!(model.ack && !model.ack_s));
          default: do @(negedge clk); while (!(!model.req && model.ack));
        endcase
        apb_abort = 1'b1;
        @(negedge pclk);
        presetn = 1'b0;
        repeat (2) @(negedge pclk);
        apb_abort = 1'b0;
        presetn = 1'b1;
        apb_start_now = 1'b1;
      end
    join
    apb_read(THRESHOLD_ADDRESS, value, error);
    if (error !== 1'b0 || (value !== previous && value !== 4 * ANGLES + 2 + phase))
      fail($sformatf("THRESHOLD %0d, error %b, after an APB reset", value, error));
  endtask

  task automatic test_apb_reset();
    offset_phase_centre();
    traffic = 1'b1;
    run_cycles(200);
    counting = 1'b1;
    $display("phase: APB reset alone in traffic");
    apb_reset(3);
    apb_start_now = 1'b1;
    apb_expect(1'b0, INFO_ADDRESS, '0, INFO_VALUE, 1'b0);
    for (int phase = 0; phase < 3; phase++) begin
      $display("phase: APB reset in handshake phase %0d", phase);
      apb_reset_in_handshake(phase);
      run_cycles(50);
    end
    run_cycles(200);
    counting = 1'b0;
    drain();
    check_decisions(0.002);
    check_slips('0, 0);
  endtask

  task automatic test_registers();
    $display("phase: reset values");
    apb_expect(1'b0, INFO_ADDRESS, '0, INFO_VALUE, 1'b0);
    apb_expect(1'b0, HALF_ADDRESS, '0, HALF_RESET, 1'b0);
    apb_expect(1'b0, THRESHOLD_ADDRESS, '0, THRESHOLD_RESET, 1'b0);
    apb_expect(1'b0, ESTIMATE_ADDRESS, '0, 32'h100, 1'b0);
    for (int k = 0; k < SUBCARRIERS; k++) apb_expect(1'b0, DELAY_ADDRESS + 12'(4 * k), '0, 0, 1'b0);
    $display("phase: read-back and clamping");
    apb_expect(1'b1, HALF_ADDRESS, 17, 0, 1'b0);
    apb_expect(1'b0, HALF_ADDRESS, '0, 16, 1'b0);
    apb_expect(1'b1, HALF_ADDRESS, 32'hFFFF_FFFF, 0, 1'b0);
    apb_expect(1'b0, HALF_ADDRESS + 12'd3, '0, 16, 1'b0);
    apb_expect(1'b1, HALF_ADDRESS, 32'hFFFF_FFE5, 0, 1'b0);
    apb_expect(1'b0, HALF_ADDRESS, '0, 5, 1'b0);
    apb_expect(1'b1, THRESHOLD_ADDRESS, 8 * ANGLES, 0, 1'b0);
    apb_expect(1'b0, THRESHOLD_ADDRESS, '0, THRESHOLD_MAX, 1'b0);
    apb_expect(1'b1, THRESHOLD_ADDRESS, 127, 0, 1'b0);
    apb_expect(1'b0, THRESHOLD_ADDRESS, '0, THRESHOLD_MAX, 1'b0);
    apb_expect(1'b1, THRESHOLD_ADDRESS, 32'hFFFF_FF8A, 0, 1'b0);
    apb_expect(1'b0, THRESHOLD_ADDRESS, '0, 4 * ANGLES, 1'b0);
    apb_expect(1'b1, THRESHOLD_ADDRESS, 4 * ANGLES + 3, 0, 1'b0);
    apb_expect(1'b0, THRESHOLD_ADDRESS, '0, 4 * ANGLES + 3, 1'b0);
    apb_expect(1'b1, DELAY_ADDRESS + 12'd12, 31, 0, 1'b0);
    apb_expect(1'b0, DELAY_ADDRESS + 12'd12, '0, 30, 1'b0);
    apb_expect(1'b1, DELAY_ADDRESS + 12'd60, 32'hA5A5_A5B7, 0, 1'b0);
    apb_expect(1'b0, DELAY_ADDRESS + 12'd61, '0, 23, 1'b0);
    apb_expect(1'b0, DELAY_ADDRESS + 12'd56, '0, 0, 1'b0);
    $display("phase: errors");
    for (int i = 0; i < 5; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h010 : (i == 1) ? 12'h03C : (i == 2) ? 12'h080 : (i == 3) ? 12'hFFC : 12'h014;
      apb_expect(1'b0, address, '0, 0, 1'b1);
      apb_expect(1'b1, address, 32'hFFFF_FFFF, 0, 1'b1);
    end
    apb_expect(1'b1, INFO_ADDRESS, 32'h1234_5678, 0, 1'b1);
    apb_expect(1'b0, INFO_ADDRESS, '0, INFO_VALUE, 1'b0);
    apb_expect(1'b1, ESTIMATE_ADDRESS, 32'h1F, 0, 1'b1);
    apb_expect(1'b0, ESTIMATE_ADDRESS, '0, 32'h100, 1'b0);
    apb_expect(1'b0, HALF_ADDRESS, '0, 5, 1'b0);
    apb_expect(1'b0, DELAY_ADDRESS + 12'd12, '0, 30, 1'b0);
    $display("phase: estimate in traffic");
    traffic = 1'b1;
    run_cycles(200);
    check_estimate_running();
    apb_expect(1'b1, HALF_ADDRESS, 0, 0, 1'b0);
    check_estimate_running();
    drain();
  endtask

  task automatic test_stress();
    scoreboard = 1'b0;
    $display("phase: all-zero input, ties between every angle");
    traffic = 1'b1;
    zero_input = 1'b1;
    run_cycles(150);
    $display("phase: full-scale random input, threshold 0");
    zero_input = 1'b0;
    full_scale = 1'b1;
    gap_probability = 0.2;
    apb_write(THRESHOLD_ADDRESS, 0);
    run_cycles(200);
    $display("phase: core reset while slips are flagged");
    core_reset(8);
    run_cycles(100);
    wait_apb_ready();
    $display("phase: full-scale random input, threshold %0d, h = 0", 6 * ANGLES + 1);
    apb_write(THRESHOLD_ADDRESS, 6 * ANGLES + 1);
    apb_write(HALF_ADDRESS, 0);
    run_cycles(300);
    $display("phase: clipped input, every I and Q at -128 or 127");
    full_scale = 1'b0;
    clipped = 1'b1;
    run_cycles(300);
    clipped = 1'b0;
    $display("phase: fast phase walk, h = 1");
    phase_pull = 0.0;
    phase_step = 0.3;
    apb_write(HALF_ADDRESS, 1);
    run_cycles(400);
    $display("phase: phase ramps both ways, h = 4");
    phase_step = 0.0;
    phase_pull = 1.0;
    gap_probability = 0.0;
    apb_write(HALF_ADDRESS, 4);
    phase_drift = 0.02;
    run_cycles(300);
    phase_drift = -0.03;
    run_cycles(300);
    // The falling ramp outruns the trackers' slew, so they lag and often pick candidate -3.
    // Clipped X corners then derotate to test values of 33 to 35, past the outer level.
    $display("phase: X polarization overdriven eight times on the falling ramp");
    x_gain = 8.0;
    run_cycles(300);
    x_gain = 1.0;
    drain();
  endtask

  // Count the steps of the common estimate
  int estimate_steps = 0;

  always @(negedge clk) if (counting && model.u != model.estimate_line[1]) estimate_steps++;

  // With a window of one symbol the estimate moves with the noise, and a phase 0.4 of a
  // coarse step off a test angle makes it step often. The error rate is recorded only.
  task automatic offset_at_window_of_one();
    longint errors;
    int     slips_before;
    slips_before = total_slips();
    estimate_steps = 0;
    apb_write(HALF_ADDRESS, 0);
    move_phase_centre(COARSE_STEP * ($floor(phase_centre / COARSE_STEP + 0.5) + 0.4));
    $display("phase: h = 0, common phase at %0.1f degrees, 0.4 of a coarse step off a test angle",
             phase_centre / DEGREE);
    clear_group(1);
    count_group = 1;
    traffic = 1'b1;
    run_cycles(200);
    counting = 1'b1;
    run_cycles(1000);
    counting = 1'b0;
    count_group = 0;
    drain();
    $display("phase: %0d steps of the estimate, %0d slip flags", estimate_steps, total_slips() - slips_before);
    report_group(1, "delay_h0_offset", errors);
  endtask

  function automatic void clear_tally();
    symbols_counted = 0;
    for (int q = 0; q < 4; q++) quadrant_tally[q] = 0;
  endfunction

  // The phase first sits halfway between test angles 0 and 1, so that the estimate
  // toggles between them, and then walks freely. Starting next to the estimate's reset
  // value keeps the start after reset, whose first angle is zero, out of the count.
  task automatic test_steps();
    real rate;
    longint best;
    move_phase_centre(COARSE_STEP / 2.0);
    traffic = 1'b1;
    run_cycles(300);
    $display("phase: common phase halfway between two test angles");
    counting = 1'b1;
    run_cycles(1500);
    counting = 1'b0;
    drain();
    $display("phase: %0d steps of the estimate", estimate_steps);
    if (estimate_steps < 10) fail($sformatf("only %0d steps of the estimate", estimate_steps));
    $display("phase: %0d settled angles checked against one fine step in the model", model_angles_checked());
    if (model_angles_checked() == 0) fail("no settled angle checked in the model");
    check_decisions(0.0);
    check_slips('0, 0);

    $display("phase: free random walk of %0.2f rad per symbol", WALK_STEP);
    clear_tally();
    estimate_steps = 0;
    phase_pull = 0.0;
    phase_step = WALK_STEP;
    traffic = 1'b1;
    run_cycles(100);
    counting = 1'b1;
    run_cycles(3000);
    counting = 1'b0;
    drain();
    best = 0;
    for (int q = 0; q < 4; q++) if (quadrant_tally[q] > best) best = quadrant_tally[q];
    rate = real'(symbols_counted - best) / real'(symbols_counted);
    $display("phase: %0d steps of the estimate, phase moved %0.1f degrees", estimate_steps,
             (common_phase[(symbols_in + 63) % 64] - COARSE_STEP / 2.0) / DEGREE);
    $display("FIGURE walk_symbol_error_rate %0.5f", rate);
    check_decisions(WALK_SER_LIMIT);
    check_slips('0, 0);
  endtask

  // Laser phase walks of "Laser Phase Noise Effects and Joint Carrier Phase Recovery in
  // Coherent Optical Transmissions With Digital Subcarrier Multiplexing", section "DEPN and
  // J-CPR": external-cavity lasers of 100 kHz and lasers of 1 MHz at both ends. A walk steps
  // with a variance of 2 pi dv T a symbol, where dv is the linewidth of both lasers together.
  localparam real SYMBOL_RATE = 1.0625e9;
  localparam int  LASER_SETTLE = 300;
  localparam int  LASER_SYMBOLS = 4000;

  // The 200 kHz walk runs on six seeds and on a burst case. The burst case replays the
  // common phase that release 1.0's testbench drew for seed 13 in the simulator of make
  // bench, in which the refinement lags two bursts of the walk, with symbols and noise
  // drawn from seed 13.
  localparam int    LASER_DRAWS = 7;
  localparam int    LASER_SEEDS [LASER_DRAWS] = '{13, 21, 22, 23, 24, 25, 13};
  localparam int    LASER_BURST = LASER_DRAWS - 1;
  localparam string LASER_BURST_FILE = "tests/cases/laser_burst_seed13.txt";

  // Each draw may make no more symbol errors than the refinement of commit 9f23bdd makes on
  // it, and all draws together no more than its total. Counted by
  // make bench-compare COMPARE_COMMIT=9f23bdd, which runs this testbench on the RTL of
  // commit 9f23bdd with the model off, in the simulator of make bench.
  localparam int LASER_LIMITS [LASER_DRAWS] = '{407, 516, 740, 480, 444, 494, 584};
  localparam int LASER_TOTAL_LIMIT = 3665;

  function automatic real laser_step(input real linewidth);
    return $sqrt(2.0 * PI * linewidth / SYMBOL_RATE);
  endfunction

  // Read a recorded walk, one common phase in radians a line
  task automatic read_walk(input string file_name);
    int    file;
    string line;
    real   value;
    replayed_walk.delete();
    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", file_name));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%f", value) == 1) replayed_walk.push_back(value);
    end
    $fclose(file);
    $display("phase: %0d symbols of recorded walk in %s", replayed_walk.size(), file_name);
  endtask

  // Reset the core between draws, so that each draw depends on its own symbols alone, and
  // set h = 5 again once the partitions have settled. A write of HALF 20 cycles after the APB
  // side saw the core up left both refinements in another state for the whole walk, with up
  // to half as many errors again. From 50 cycles on the counts no longer change.
  localparam int RESTART_CYCLES = 150;

  task automatic restart_core();
    drain();
    core_reset(8);
    run_cycles(RESTART_CYCLES);
    wait_apb_ready();
    apb_write(HALF_ADDRESS, 5);
    run_cycles(20);
  endtask

  // Restart the generators from a draw's seed on the next falling clk edge, with the
  // symbol that this edge sends
  task automatic start_draw(input int draw_number, input bit replay);
    @(negedge clk);
    draw_seed = LASER_SEEDS[draw_number];
    test_random.reseed(draw_seed, TEST_STREAM);
    replaying = replay;
    replay_position = 0;
    reseed_pending = 1'b1;
  endtask

  // Send a free laser phase walk and count its decisions in a group
  task automatic laser_walk(input real linewidth, input int group);
    phase_step = laser_step(linewidth);
    $display("phase: free laser phase walk of %0.0f kHz combined, %0.3f rad per symbol", linewidth / 1.0e3, phase_step);
    clear_group(group);
    count_group = group;
    traffic = 1'b1;
    run_cycles(LASER_SETTLE);
    counting = 1'b1;
    run_cycles(LASER_SYMBOLS);
    counting = 1'b0;
    count_group = 0;
    drain();
  endtask

  // The walk of two 1 MHz lasers is recorded only, on seed 13, since the refinement does
  // not follow it.
  task automatic test_laser();
    longint errors, total;
    read_walk(LASER_BURST_FILE);
    phase_pull = 0.0;
    total = 0;
    for (int draw = 0; draw < LASER_DRAWS; draw++) begin
      string name;
      name = (draw == LASER_BURST) ? "burst" : $sformatf("seed%0d", LASER_SEEDS[draw]);
      restart_core();
      $display("phase: draw %s after a core reset, h = 5, walk-off delays 0", name);
      start_draw(draw, draw == LASER_BURST);
      laser_walk(200.0e3, 1);
      replaying = 1'b0;
      report_group(1, $sformatf("laser_200k_%s", name), errors);
      total += errors;
      if (errors > LASER_LIMITS[draw])
        fail($sformatf("%0d symbol errors in the 200 kHz walk, draw %s, more than the %0d of commit 9f23bdd",
                       errors, name, LASER_LIMITS[draw]));
    end
    $display("phase: %0d symbol errors in the 200 kHz walk over %0d draws", total, LASER_DRAWS);
    $display("FIGURE laser_200k_total_symbol_errors %0d", total);
    if (total > LASER_TOTAL_LIMIT)
      fail($sformatf("%0d symbol errors in the 200 kHz walk over all draws, more than the %0d of commit 9f23bdd",
                     total, LASER_TOTAL_LIMIT));
    check_slips('0, 0);
    restart_core();
    start_draw(0, 1'b0);
    laser_walk(2.0e6, 2);
    report_group(2, "laser_2m", errors);
  endtask

  // Ramps of 8, 10 and 12 eighths of a fine step per symbol follow each other. The first
  // symbols of each segment, while the rate is learnt, are not counted. Only the ramp of one
  // fine step has a bound of its own. The steeper ones are recorded, and make bench-compare
  // holds them to the refinement of commit 9f23bdd on the same draws.
  localparam int RAMP_SEGMENT = 2500;
  localparam int RAMP_LEARN = 300;

  task automatic test_ramp();
    phase_step = 0.0;
    phase_pull = 1.0;
    traffic = 1'b1;
    run_cycles(300);
    for (int segment = 0; segment < 3; segment++) begin
      $display("phase: phase ramp of %0d eighths of a fine step per symbol", 8 + 2 * segment);
      clear_group(segment + 1);
      count_group = segment + 1;
      phase_drift = FINE_STEP * real'(8 + 2 * segment) / 8.0;
      run_cycles(RAMP_LEARN);
      counting = 1'b1;
      run_cycles(RAMP_SEGMENT - RAMP_LEARN);
      counting = 1'b0;
    end
    count_group = 0;
    phase_drift = 0.0;
    drain();
    $display("phase: %0d slip flags during the ramps", total_slips());
    for (int segment = 0; segment < 3; segment++) begin
      longint errors;
      $display("phase: ramp of %0d eighths per symbol", 8 + 2 * segment);
      report_group(segment + 1, $sformatf("ramp_%0d_eighths", 8 + 2 * segment), errors);
      if (segment == 0 && errors != 0)
        fail($sformatf("%0d symbol errors on the ramp of one fine step per symbol", errors));
    end
  endtask

  function automatic int total_slips();
    int total;
    total = 0;
    for (int k = 0; k < SUBCARRIERS; k++) total += slip_count[k];
    return total;
  endfunction

  // HALF is written while every subcarrier follows one phase ramp, to each of 8 to 12 in
  // turn at random moments, so that the window both grows and shrinks. A lost quarter
  // turn stays lost, so each write is judged against the quadrant just before it.
  localparam int HALF_RAMP_LEARN = 600;
  localparam int HALF_RAMP_ROUNDS = 12;
  localparam int HALF_RAMP_LOW = 8;
  localparam int HALF_RAMP_HIGH = 12;
  localparam int HALF_RAMP_VALUES = HALF_RAMP_HIGH - HALF_RAMP_LOW + 1;
  localparam int HALF_RAMP_AFTER = 150;
  localparam int HALF_RAMP_BEFORE = 100;
  localparam int HALF_RAMP_RATES = 2;

  task automatic test_half_ramp();
    real    rate_eighths [HALF_RAMP_RATES] = '{7.464, 8.0};
    int     writes = HALF_RAMP_RATES * HALF_RAMP_ROUNDS * HALF_RAMP_VALUES;
    longint start [$];
    int     value [$];
    int     slips [$];
    longint errors [$];
    longint wrong [4];
    int     reference;
    noise = 2.0;
    phase_step = 0.0;
    phase_pull = 1.0;
    traffic = 1'b1;
    kept.delete();
    keep_decisions = 1'b1;
    phase_drift = FINE_STEP * rate_eighths[0] / 8.0;
    $display("phase: ramp of %0.3f fine steps per symbol, h = %0d", rate_eighths[0] / 8.0, HALF_RESET);
    run_cycles(HALF_RAMP_LEARN);
    counting = 1'b1;
    run_cycles(HALF_RAMP_AFTER);

    // Write HALF at random moments of the ramp
    for (int r = 0; r < HALF_RAMP_RATES; r++) begin
      phase_drift = FINE_STEP * rate_eighths[r] / 8.0;
      $display("phase: %0d writes of HALF on a ramp of %0.3f fine steps per symbol",
               HALF_RAMP_ROUNDS * HALF_RAMP_VALUES, rate_eighths[r] / 8.0);
      for (int round = 0; round < HALF_RAMP_ROUNDS; round++) begin
        for (int h = HALF_RAMP_LOW; h <= HALF_RAMP_HIGH; h++) begin
          run_cycles(test_random.range(40));
          start.push_back(symbols_in);
          value.push_back(h);
          slips.push_back(total_slips());
          apb_write(HALF_ADDRESS, h);
          run_cycles(HALF_RAMP_AFTER);
        end
      end
    end
    counting = 1'b0;
    drain();
    keep_decisions = 1'b0;
    phase_drift = 0.0;

    // Count the errors and slip flags that follow each write, against the quadrant of
    // the symbols just before it
    slips.push_back(total_slips());
    for (int w = 0; w < writes; w++) begin
      longint stop;
      stop = (w + 1 < writes) ? start[w + 1] : symbols_in;
      wrong = '{0, 0, 0, 0};
      foreach (kept[j])
        if (kept[j].ordinal >= start[w] - HALF_RAMP_BEFORE && kept[j].ordinal < start[w])
          for (int q = 0; q < 4; q++) wrong[q] += kept[j].wrong[q];
      reference = 0;
      for (int q = 1; q < 4; q++) if (wrong[q] < wrong[reference]) reference = q;
      if (w == 0) begin
        $display("phase: %0d symbol errors before the first write", wrong[reference]);
        if (wrong[reference] != 0) fail($sformatf("%0d symbol errors on the ramp before HALF was written", wrong[reference]));
      end
      errors.push_back(0);
      foreach (kept[j])
        if (kept[j].ordinal >= start[w] && kept[j].ordinal < stop) errors[w] += kept[j].wrong[reference];
    end
    for (int r = 0; r < HALF_RAMP_RATES; r++) begin
      for (int h = HALF_RAMP_LOW; h <= HALF_RAMP_HIGH; h++) begin
        int     failed, flags;
        longint total;
        failed = 0;
        flags = 0;
        total = 0;
        for (int w = r * writes / HALF_RAMP_RATES; w < (r + 1) * writes / HALF_RAMP_RATES; w++) begin
          if (value[w] != h) continue;
          if (errors[w] != 0 || slips[w + 1] != slips[w]) failed++;
          total += errors[w];
          flags += slips[w + 1] - slips[w];
        end
        $display("phase: ramp %0.3f, HALF written %0d: %0d of %0d writes followed by errors, %0d symbol errors, %0d slip flags",
                 rate_eighths[r] / 8.0, h, failed, HALF_RAMP_ROUNDS, total, flags);
        if (failed != 0)
          fail($sformatf("%0d symbol errors and %0d slip flags after writes of HALF %0d on the ramp of %0.3f fine steps",
                         total, flags, h, rate_eighths[r] / 8.0));
      end
    end
    $display("FIGURE half_ramp_slip_flags %0d", total_slips());
  endtask

  // Read the common estimate, which must not be holding
  task automatic read_estimate(output int estimate);
    logic [31:0] value;
    logic        error;
    apb_read(ESTIMATE_ADDRESS, value, error);
    if (error !== 1'b0 || value[8] !== 1'b0)
      fail($sformatf("ESTIMATE %h, error %b, with the phase held", value, error));
    estimate = int'(value[EST_W-1:0]);
  endtask

  localparam int RAMP_CYCLES = 301;
  localparam int RAMP_SETTLE = 100;
  localparam int HOLD_BOUND = 400;
  localparam int HOLD_CYCLES = 1200;

  // Check the decisions after the phase holds again, against the quadrant that the last
  // of them take. Errors before the bound are allowed; the last one is given as a figure.
  task automatic check_hold(input longint start);
    longint wrong [4];
    longint counted, last;
    int     best;
    wrong = '{0, 0, 0, 0};
    counted = 0;
    foreach (kept[j]) begin
      if (kept[j].ordinal - start < HOLD_BOUND) continue;
      counted++;
      for (int q = 0; q < 4; q++) wrong[q] += kept[j].wrong[q];
    end
    best = 0;
    for (int q = 1; q < 4; q++) if (wrong[q] < wrong[best]) best = q;
    last = -1;
    foreach (kept[j]) if (kept[j].wrong[best] > 0 && kept[j].ordinal - start > last) last = kept[j].ordinal - start;
    $display("phase: %0d symbol errors in %0d valid symbols from %0d after the hold on; last error %0d symbols after the hold",
             wrong[best], counted, HOLD_BOUND, last);
    $display("FIGURE hold_last_error_symbols %0d", last);
    if (counted < HOLD_CYCLES - HOLD_BOUND - 10)
      fail($sformatf("only %0d valid symbols scored after the hold", counted));
    if (wrong[best] != 0)
      fail($sformatf("%0d symbol errors from %0d valid symbols after the phase held", wrong[best], HOLD_BOUND));
  endtask

  // Measure the phase feedback latency at the ports and the unwrap on the estimate.
  // A lone valid symbol after a gap stays in the window sums for 2h + 1 edges, so
  // the window centred on it is the middle of the span in which eq_phase is not zero.
  task automatic test_feedback();
    int     h, d;
    longint arrival, rise, fall;
    int     start_estimate, end_estimate, advance, estimate_error;
    real    start_phase;
    longint hold_start;
    h = 5;
    d = 7;
    $display("phase: one valid symbol after a gap, h = %0d, d = %0d", h, d);
    apb_write(HALF_ADDRESS, h);
    for (int k = 0; k < SUBCARRIERS; k++) apb_write(DELAY_ADDRESS + 12'(4 * k), d);
    run_cycles(100);
    if (eq_phase !== '0) fail($sformatf("eq_phase %h after a gap", eq_phase));
    full_scale = 1'b1;
    traffic = 1'b1;
    do @(posedge clk); while (eq_valid !== 1'b1);
    arrival = cycle + 1;
    traffic = 1'b0;
    rise = 0;
    fall = 0;
    while (fall == 0 && cycle < arrival + 200) begin
      @(negedge clk);
      if (rise == 0 && eq_phase !== '0) rise = cycle;
      else if (rise != 0 && eq_phase === '0) fall = cycle;
    end
    if (rise == 0 || fall == 0) begin
      fail("eq_phase never showed the lone symbol");
    end else begin
      $display("FIGURE phase_feedback_cycles %0d", (rise + fall - 1) / 2 - arrival);
      $display("FIGURE phase_feedback_half %0d", h);
      $display("FIGURE phase_feedback_delay %0d", d);
      if (fall - rise != 2 * h + 1) fail($sformatf("lone symbol in eq_phase for %0d cycles", fall - rise));
    end
    full_scale = 1'b0;
    drain();

    // A ramp of two coarse steps per symbol moves the minimum by more than a quarter
    // of a turn in two cycles, so only an unwrap that follows every cycle counts its
    // turns. The derotation does not follow such a ramp, so the unwrap is judged on the
    // estimate once the phase holds again. The ramp length makes an unwrap that steps
    // every other cycle end a multiple of N steps off.
    // The trackers come out of the ramp at random offsets, some in a false lock of the
    // decision loop near -13 fine steps, from which the pull must free them. Decisions are
    // therefore scored from the hold on, and must be right from 400 valid symbols on.
    $display("phase: phase held before the ramp, h = 0, d = 0");
    apb_write(HALF_ADDRESS, 0);
    for (int k = 0; k < SUBCARRIERS; k++) apb_write(DELAY_ADDRESS + 12'(4 * k), 0);
    phase_step = 0.0;
    phase_pull = 1.0;
    move_phase_centre(3.0 * DEGREE);
    traffic = 1'b1;
    run_cycles(150);
    read_estimate(start_estimate);

    $display("phase: ramp of two coarse steps per symbol for %0d cycles", RAMP_CYCLES);
    start_phase = phase_centre;
    phase_drift = 2.0 * COARSE_STEP;
    run_cycles(RAMP_CYCLES);
    phase_drift = 0.0;
    hold_start = symbols_in;
    kept.delete();
    keep_decisions = 1'b1;
    count_group = 1;
    counting = 1'b1;
    advance = $rtoi($floor((phase_centre - start_phase) / COARSE_STEP + 0.5));
    $display("phase: phase held after an advance of %0d coarse steps", advance);
    run_cycles(RAMP_SETTLE);
    read_estimate(end_estimate);

    // Compare the estimate's advance modulo a turn, taken in -2N .. 2N-1
    estimate_error = ((end_estimate - start_estimate - advance) % EST_STEPS + EST_STEPS) % EST_STEPS;
    if (estimate_error >= 2 * ANGLES) estimate_error -= EST_STEPS;
    $display("phase: estimate %0d before the ramp and %0d after it", start_estimate, end_estimate);
    $display("FIGURE unwrap_estimate_error %0d", estimate_error);
    if (estimate_error > 1 || estimate_error < -1)
      fail($sformatf("estimate %0d coarse steps off the phase's advance after the ramp", estimate_error));

    run_cycles(HOLD_CYCLES - RAMP_SETTLE);
    counting = 1'b0;
    count_group = 0;
    drain();
    keep_decisions = 1'b0;
    check_hold(hold_start);
  endtask

  // Watch refinement inputs across the settle edge

  // Take the settle count from the specification rather than the package, so that the
  // bench also builds with the RTL of commits whose package has no such constant
  localparam int SETTLE_COUNT = 100;
  localparam int R1_EDGE = LATENCY - 6;
  localparam int SETTLED_ARRIVAL = SETTLE_COUNT + 6 - R1_EDGE;
  localparam int WATCH_EDGES = 200;

  longint release_cycle = 0;
  bit     settle_watch = 1'b0;
  bit     r1_valid [WATCH_EDGES];
  bit     r1_step [WATCH_EDGES];
  int     wrap_cases = 0;

  // Give a subcarrier's valid bit and estimate at R1, its last estimate and its accumulator
  function automatic void refine_state(input int k, output bit valid, output int estimate, output int last,
                                       output int track);
    case (k / 4)
      0: begin
        valid = model.g_part[0].u_part.v0;
        estimate = model.g_part[0].u_part.uk0[k % 4];
        last = model.g_part[0].u_part.ue[k % 4];
        track = model.g_part[0].u_part.track[k % 4];
      end
      1: begin
        valid = model.g_part[1].u_part.v0;
        estimate = model.g_part[1].u_part.uk0[k % 4];
        last = model.g_part[1].u_part.ue[k % 4];
        track = model.g_part[1].u_part.track[k % 4];
      end
      2: begin
        valid = model.g_part[2].u_part.v0;
        estimate = model.g_part[2].u_part.uk0[k % 4];
        last = model.g_part[2].u_part.ue[k % 4];
        track = model.g_part[2].u_part.track[k % 4];
      end
      default: begin
        valid = model.g_part[3].u_part.v0;
        estimate = model.g_part[3].u_part.uk0[k % 4];
        last = model.g_part[3].u_part.ue[k % 4];
        track = model.g_part[3].u_part.track[k % 4];
      end
    endcase
  endfunction

  // Record partition 0 at R1 by edge after the core reset, and count the steps of half a
  // turn from an offset of a fine step or more, and of nine coarse steps from one below
  // -8 fine steps, where the wrap decides whether the subcarrier turns once or twice at
  // threshold 39
  always @(negedge clk) begin
    if (settle_watch) begin
      longint edge_number;
      bit     valid;
      int     estimate, last, track;
      edge_number = cycle - release_cycle + 1;
      if (edge_number >= 0 && edge_number < WATCH_EDGES) begin
        refine_state(0, valid, estimate, last, track);
        r1_valid[edge_number] = valid;
        r1_step[edge_number] = valid && estimate != last;
      end
    end
    if (check_core) begin
      for (int k = 0; k < SUBCARRIERS; k++) begin
        bit valid;
        int estimate, last, track;
        refine_state(k, valid, estimate, last, track);
        if (valid && (estimate - last + EST_STEPS) % EST_STEPS == 2 * ANGLES && track >= 1 << TRACK_FRAC)
          wrap_cases++;
        if (valid && (estimate - last + EST_STEPS) % EST_STEPS == 2 * ANGLES - 1 && track < -(8 << TRACK_FRAC))
          wrap_cases++;
      end
    end
  end

  // Reset the core and send symbols arriving from edge start to stop - 1 and from resume
  // on, exactly on test angle first_angle before edge step_edge and on later_angle from it
  task automatic settle_case(input string name, input int start, input int stop, input int resume,
                             input int step_edge, input int first_angle, input int later_angle,
                             input int expected_step, input bit expected_before);
    int first_step;
    bit valid_before;
    $display("phase: core reset, %s", name);
    drain();
    move_phase_centre(COARSE_STEP * real'(first_angle));
    core_reset(8);
    release_cycle = cycle;
    for (int e = 0; e < WATCH_EDGES; e++) begin
      r1_valid[e] = 1'b0;
      r1_step[e] = 1'b0;
    end
    settle_watch = 1'b1;

    // Set traffic and phase for the symbol arriving at the next edge
    for (int e = 2; e <= WATCH_EDGES; e++) begin
      @(posedge clk);
      traffic = (e >= start && e < stop) || e >= resume;
      if (e == step_edge) move_phase_centre(COARSE_STEP * real'(later_angle));
    end
    settle_watch = 1'b0;

    // Find the first estimate step once settled
    first_step = -1;
    valid_before = 1'b0;
    for (int e = 0; e < WATCH_EDGES; e++) begin
      if (e < SETTLE_COUNT + 6 && r1_valid[e]) valid_before = 1'b1;
      if (e >= SETTLE_COUNT + 6 && r1_step[e] && first_step < 0) first_step = e;
    end
    $display("phase: first estimate step at R1 on edge %0d after the reset, symbols before the settle edge: %0d",
             first_step, valid_before);
    if (first_step != expected_step || valid_before != expected_before)
      fail($sformatf("%s: estimate step at R1 on edge %0d, symbols before %0d; expected %0d and %0d",
                     name, first_step, valid_before, expected_step, expected_before));
  endtask

  // After every core reset the estimate steps by one coarse step close to the settle
  // edge, so that a partition that settles an edge early or late, or removes a step
  // against an estimate loaded before it settled, leaves a symbol turned differently.
  // Symbols arriving at edge 41 are the first to reach R1 settled.
  task automatic test_settle();
    int settled_r1, late;
    phase_step = 0.0;
    phase_pull = 1.0;
    settled_r1 = SETTLED_ARRIVAL + R1_EDGE;
    late = SETTLED_ARRIVAL + 19;
    settle_case("symbols from edge 20, step on the first settled symbol",
                20, WATCH_EDGES, WATCH_EDGES, SETTLED_ARRIVAL, 0, 1, settled_r1, 1'b1);
    settle_case("symbols from edge 20, step on the second settled symbol",
                20, WATCH_EDGES, WATCH_EDGES, SETTLED_ARRIVAL + 1, 0, 1, settled_r1 + 1, 1'b1);
    settle_case("first symbol on the settle edge, one coarse step from the reset estimate",
                SETTLED_ARRIVAL, WATCH_EDGES, WATCH_EDGES, 0, 1, 1, settled_r1, 1'b0);
    settle_case("first symbol after the settle edge, one coarse step from the reset estimate",
                late, WATCH_EDGES, WATCH_EDGES, 0, 1, 1, late + R1_EDGE, 1'b0);
    settle_case("symbols up to edge 34, then again after the settle edge two coarse steps on",
                20, SETTLED_ARRIVAL - 6, late, late, 1, 3, late + R1_EDGE, 1'b1);
    drain();
    wrap_after_steps(-2 * ANGLES);
    wrap_after_steps(2 * ANGLES - 1);
  endtask

  // A turn of the phase on five symbols of every 30 makes the estimates 30 edges apart
  // differ by exactly that turn, so moving a subcarrier's delay from 0 to 30 steps its
  // estimate at R1 by the whole turn in one edge. A falling phase leaves the accumulators
  // a few fine steps positive, and a rising one near -37, where at threshold 39 only the
  // wrap keeps a step of half a turn, or of nine coarse steps, from turning twice.
  // Whether a step reaches the wrap depends on where in the turn period each delay
  // write lands, which some draws miss, so a draw without one is followed by another,
  // up to three in all.
  task automatic wrap_after_steps(input int turn);
    for (int attempt = 1; attempt <= 3; attempt++) begin
      wrap_attempt(turn);
      if (wrap_cases > 0) break;
      $display("phase: no step of %0d coarse steps that the wrap decides in draw %0d", turn, attempt);
    end
    if (wrap_cases == 0) fail($sformatf("no step of %0d coarse steps that the wrap decides", turn));
  endtask

  task automatic wrap_attempt(input int turn);
    int          period, done;
    real         offset;
    logic [15:0] moved;
    offset = real'(test_random.range(40, 30)) / 100.0;
    if (test_random.range(1) == 1) offset = -offset;
    $display("phase: core reset, then h = 0, threshold %0d, common phase %0.2f of a coarse step past a test angle",
             THRESHOLD_MAX, offset);
    move_phase_centre(COARSE_STEP * offset);
    core_reset(8);
    run_cycles(20);
    wait_apb_ready();
    apb_expect(1'b1, HALF_ADDRESS, 0, 0, 1'b0);
    apb_expect(1'b1, THRESHOLD_ADDRESS, THRESHOLD_MAX, 0, 1'b0);
    traffic = 1'b1;
    run_cycles(200);
    wrap_cases = 0;
    moved = '0;
    for (int n = 0; n < 4; n++) moved[4 * n + test_random.range(3)] = 1'b1;
    $display("phase: turns of %0d coarse steps every 30 symbols, delays of subcarriers %h moved from 0 to 30",
             turn, moved);
    fork
      // Turn the phase on five symbols of every 30, by two coarse steps at most
      for (int e = 0; e < 420; e++) begin
        @(posedge clk);
        period = e / 30;
        done = (e % 30 < 5) ? turn * (e % 30 + 1) / 5 : turn;
        move_phase_centre(COARSE_STEP * (offset + real'(period * turn + done)));
      end
      // Move one delay in each partition
      begin
        run_cycles(120);
        for (int k = 0; k < SUBCARRIERS; k++)
          if (moved[k]) begin
            apb_write(DELAY_ADDRESS + 12'(4 * k), 30);
            run_cycles(40);
          end
      end
    join
    drain();
    $display("phase: %0d steps of %0d coarse steps that the wrap decides", wrap_cases, turn);
  endtask

  // Select and run the tests

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "gaps": test_gaps();
      "slips": test_slips();
      "half": test_half();
      "delay": test_delay();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "registers": test_registers();
      "stress": test_stress();
      "feedback": test_feedback();
      "steps": test_steps();
      "settle": test_settle();
      "laser": test_laser();
      "ramp": test_ramp();
      "half_ramp": test_half_ramp();
      "traffic_resets": test_traffic_resets();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A second test given by +then runs in the same run after the first
  initial begin
    string model_setting;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("then=%s", then_test));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("model=%s", model_setting)) model_check = (model_setting != "off");
    test_random = new(seed, TEST_STREAM);
    $display("phase: test %s, seed %0d, clock period %0g ns", test, seed, period_ns);
    if (!model_check) $display("phase: outputs not compared with the model");
    power_up();
    $display("phase: reset released at cycle %0d", cycle);
    run_test(test);
    if (then_test != "") begin
      $display("phase: test %s", then_test);
      run_test(then_test);
    end
    run_cycles(20);
    if (model_faults() != 0) fail($sformatf("%0d failed checks in the model", model_faults()));
    // Read the checksums on a rising clk edge, which no update of either shares. Sign-off
    // reads a figure as a decimal number.
    @(posedge clk);
    $display("FIGURE stimulus_checksum %0d", fold(core_checksum, apb_checksum));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("phase: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a hung run

  // The laser run takes about 38,000 clk cycles. Runs that wait on APB transfers take
  // their time from pclk, so a fast clk still gets 50 us.
  initial begin
    real clock_ns, limit_ns;
    clock_ns = 0.941;
    void'($value$plusargs("period_ns=%f", clock_ns));
    limit_ns = 48000.0 * clock_ns;
    if (limit_ns < 50000.0) limit_ns = 50000.0;
    #(limit_ns * 1ns);
    $display("ERROR: watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
