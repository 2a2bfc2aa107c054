// First fill after a core reset

`timescale 1ns/1ps

module first_fill_tb;
  import jcpr_pkg::*;
  import jcpr_random_pkg::*;

  localparam real PI = 3.14159265358979;
  localparam real COARSE_STEP = PI / 2.0 / real'(ANGLES);
  localparam int LEVEL [4] = '{-96, -32, 32, 96};
  localparam real NOISE = 2.0;

  // The west register takes its first word on the sixth edge after rst_n rises, behind
  // the two stages of the reset synchronizer and the three of the reset pipeline.
  localparam int FIRST_EDGE = 6;
  localparam int RESET_EDGES = 8;
  localparam int TRAFFIC_EDGES = 250;
  localparam int READ_EDGE = 150;
  localparam int DRAIN_EDGES = BLOCK_LATENCY + 20;
  localparam int APB_WAIT_LIMIT = 20;

  localparam logic [11:0] HALF_ADDRESS = 12'h004;
  localparam logic [11:0] ESTIMATE_ADDRESS = 12'h00C;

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

  jcpr dut (.*);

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

  // Generate the clocks
  initial forever begin
    #471ps clk = 1'b1;
    #470ps clk = 1'b0;
  end

  // Run pclk at a tenth of the clk rate with every edge 77 ps ahead of a rising clk edge.
  // A synchronizer then never samples in the time step in which its source changes.
  initial begin
    #3217ps;
    forever begin
      pclk = 1'b1;
      #4705ps pclk = 1'b0;
      #4705ps;
    end
  end

  // Count the edges
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Count the errors
  int errors = 0;
  int mismatches = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR: cycle %0d: %s", cycle, message);
  endtask

  // Report only the first few output mismatches, which a wrong estimate repeats on every edge
  task automatic mismatch(input string message);
    mismatches++;
    if (mismatches <= 4) $display("ERROR: cycle %0d: %s", cycle, message);
  endtask

  // Compare the outputs with the model
  bit check_core = 1'b0;
  bit check_apb = 1'b0;
  bit sym_known = 1'b0;

  always @(negedge clk) begin
    if (check_core) begin
      if (model_dm_valid === 1'b1) sym_known = 1'b1;
      if (dm_valid !== model_dm_valid) mismatch($sformatf("dm_valid %b, model %b", dm_valid, model_dm_valid));
      if (dm_strobe !== model_dm_strobe) mismatch($sformatf("dm_strobe %b, model %b", dm_strobe, model_dm_strobe));
      if (dm_slip !== model_dm_slip) mismatch($sformatf("dm_slip %h, model %h", dm_slip, model_dm_slip));
      if (eq_phase !== model_eq_phase) mismatch($sformatf("eq_phase %h, model %h", eq_phase, model_eq_phase));
      if (scan_out !== model_scan_out) mismatch($sformatf("scan_out %h, model %h", scan_out, model_scan_out));
      if (sym_known && dm_sym !== model_dm_sym) begin
        int differing, first;
        differing = 0;
        first = -1;
        for (int s = 0; s < 32; s++)
          if (dm_sym[16*s +: 16] !== model_dm_sym[16*s +: 16]) begin
            differing++;
            if (first < 0) first = s;
          end
        mismatch($sformatf("dm_sym differs in %0d symbols, symbol %0d %h, model %h", differing, first,
                           dm_sym[16*first +: 16], model_dm_sym[16*first +: 16]));
      end
    end
  end

  always @(negedge pclk) begin
    if (check_apb) begin
      if (pready !== model_pready) mismatch($sformatf("pready %b, model %b", pready, model_pready));
      if (pslverr !== model_pslverr) mismatch($sformatf("pslverr %b, model %b", pslverr, model_pslverr));
      if (prdata !== model_prdata) mismatch($sformatf("prdata %h, model %h", prdata, model_prdata));
    end
  end

  // Build the symbols
  jcpr_random symbol_random;

  function automatic logic [7:0] to_byte(input real value);
    int rounded;
    rounded = $rtoi($floor(value + 0.5));
    if (rounded > 127) rounded = 127;
    if (rounded < -128) rounded = -128;
    return 8'(rounded);
  endfunction

  // Drive one word turned by whole coarse steps
  task automatic drive_word(input bit valid, input int steps);
    real c, s;
    c = $cos(COARSE_STEP * real'(steps));
    s = $sin(COARSE_STEP * real'(steps));
    for (int n = 0; n < 32; n++) begin
      int  i_level, q_level;
      real i_noise, q_noise;
      i_level = LEVEL[symbol_random.range(3)];
      q_level = LEVEL[symbol_random.range(3)];
      i_noise = NOISE * symbol_random.gaussian();
      q_noise = NOISE * symbol_random.gaussian();
      eq_sym[16*n +: 16] = {to_byte(i_level * c - q_level * s + i_noise),
                            to_byte(i_level * s + q_level * c + q_noise)};
    end
    eq_valid = valid;
    @(negedge clk);
  endtask

  task automatic run_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Read a register on APB
  task automatic apb_read(input logic [11:0] address, output logic [31:0] value,
                          output logic [31:0] model_value, output logic error);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(negedge pclk);
    penable = 1'b1;
    value = 'x;
    model_value = 'x;
    error = 1'bx;
    for (int waited = 0; ; waited++) begin
      @(negedge pclk);
      if (pready === 1'b1) begin
        value = prdata;
        model_value = model_prdata;
        error = pslverr;
        @(negedge pclk);
        break;
      end
      if (waited == APB_WAIT_LIMIT) begin
        fail($sformatf("pready low for %0d cycles of a read of %h", APB_WAIT_LIMIT, address));
        break;
      end
    end
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Check ESTIMATE in traffic
  task automatic check_estimate(input int expected);
    logic [31:0] value, model_value;
    logic        error;
    apb_read(ESTIMATE_ADDRESS, value, model_value, error);
    $display("phase: ESTIMATE %h, model %h, error %b; expected estimate %0d", value, model_value, error, expected);
    if (error !== 1'b0) fail($sformatf("read of ESTIMATE refused, error %b", error));
    if (value !== model_value) fail($sformatf("ESTIMATE %h, model %h", value, model_value));
    if (value !== {23'd0, 1'b0, 3'd0, 5'(expected)})
      fail($sformatf("ESTIMATE %h, expected estimate %0d and no hold", value, expected));
  endtask

  // Reset the core and send first_words words turned by first_steps, then the rest
  // turned by later_steps. The window holds the estimate until its first 2h + 1 edges
  // are in, and by then six words have reached it, so first_words stays below three
  // to leave the later turn the minimum of the first full window.
  task automatic first_fill_case(input int first_words, input int first_steps, input int later_steps,
                                 input int expected);
    $display("phase: core reset, then %0d %s at %0d coarse steps and %0d at %0d", first_words,
             (first_words == 1) ? "word" : "words", first_steps, TRAFFIC_EDGES - first_words, later_steps);
    @(negedge clk);
    eq_valid = 1'b0;
    rst_n = 1'b0;
    run_cycles(RESET_EDGES);
    rst_n = 1'b1;

    // Send the words from the first edge that takes them
    for (int e = 1; e < FIRST_EDGE; e++) drive_word(1'b0, 0);
    for (int e = 0; e < first_words; e++) drive_word(1'b1, first_steps);
    fork
      for (int e = first_words; e < TRAFFIC_EDGES; e++) drive_word(1'b1, later_steps);
      begin
        run_cycles(READ_EDGE);
        check_estimate(expected);
      end
    join
    eq_valid = 1'b0;
    run_cycles(DRAIN_EDGES);
  endtask

  // Count failed checks in the model
  function automatic int model_faults();
    return model.g_part[0].u_part.faults + model.g_part[1].u_part.faults
         + model.g_part[2].u_part.faults + model.g_part[3].u_part.faults;
  endfunction

  initial begin
    int seed;
    logic [31:0] value, model_value;
    logic        error;

    // Seed the symbols
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    symbol_random = new(seed, 1);
    $display("phase: seed %0d, noise %0g", seed, NOISE);

    // Reset both domains
    $display("phase: power-up reset of both domains");
    fork
      begin
        run_cycles(6);
        check_core = 1'b1;
        run_cycles(4);
        rst_n = 1'b1;
      end
      begin
        repeat (3) @(negedge pclk);
        check_apb = 1'b1;
        @(negedge pclk);
        presetn = 1'b1;
      end
    join

    // Check the register path
    run_cycles(READ_EDGE);
    apb_read(HALF_ADDRESS, value, model_value, error);
    if (value !== 32'(HALF_RESET) || error !== 1'b0)
      fail($sformatf("HALF %h, error %b, after the power-up reset", value, error));

    // The held window meets the later turn whole, four steps up from the reset index,
    // and takes it for a quadrant slip. A window that followed the first words would
    // reach it in steps of two or less.
    first_fill_case(2, 2, 4, 3 * ANGLES + 4);
    first_fill_case(1, 2, 4, 3 * ANGLES + 4);

    // The held window meets the later turn one step up, while a window that followed
    // the first words would slip on them
    first_fill_case(2, 3, 1, 1);

    // Report the verdict
    if (model_faults() != 0) fail($sformatf("%0d failed checks in the model", model_faults()));
    if (errors == 0 && mismatches == 0) $display("FIRST FILL PASS");
    else begin
      $display("phase: %0d errors and %0d output mismatches with the model", errors, mismatches);
      $display("FIRST FILL FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20us;
    $display("ERROR: watchdog expired at cycle %0d", cycle);
    $display("FIRST FILL FAIL");
    $finish;
  end

endmodule
