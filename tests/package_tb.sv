// Package check

module package_tb;

  int errors = 0;
  int checked = 0;

  // Compare one figure of the design's package with the specification's
  task automatic check(input string name, input int value, input int expected);
    checked++;
    if (value != expected) begin
      errors++;
      $display("ERROR: package %s is %0d, the specification gives %0d", name, value, expected);
    end
  endtask

  initial begin
    $display("package: figures of jcpr_pkg against the specification");
    check("ANGLES", jcpr_pkg::ANGLES, jcpr_spec_pkg::ANGLES);
    check("SYMBOLS_PER_PART", jcpr_pkg::SYMBOLS_PER_PART, jcpr_spec_pkg::SYMBOLS_PER_PART);
    check("SUBCARRIERS_PER_PART", jcpr_pkg::SUBCARRIERS_PER_PART, jcpr_spec_pkg::SUBCARRIERS_PER_PART);
    check("METRIC_W", jcpr_pkg::METRIC_W, jcpr_spec_pkg::METRIC_W);
    check("METRIC_SHIFT", jcpr_pkg::METRIC_SHIFT, jcpr_spec_pkg::METRIC_SHIFT);
    check("METRIC_MAX", jcpr_pkg::METRIC_MAX, jcpr_spec_pkg::METRIC_MAX);
    check("PART_SUM_W", jcpr_pkg::PART_SUM_W, jcpr_spec_pkg::PART_SUM_W);
    check("PART_METRIC_W", jcpr_pkg::PART_METRIC_W, jcpr_spec_pkg::PART_METRIC_W);
    check("JOINT_W", jcpr_pkg::JOINT_W, jcpr_spec_pkg::JOINT_W);
    check("WINDOW_W", jcpr_pkg::WINDOW_W, jcpr_spec_pkg::WINDOW_W);
    check("PHASE_FIELD_W", jcpr_pkg::PHASE_FIELD_W, jcpr_spec_pkg::PHASE_FIELD_W);
    check("PHASE_SHIFT", jcpr_pkg::PHASE_SHIFT, jcpr_spec_pkg::PHASE_SHIFT);
    check("EST_STEPS", jcpr_pkg::EST_STEPS, jcpr_spec_pkg::EST_STEPS);
    check("EST_W", jcpr_pkg::EST_W, jcpr_spec_pkg::EST_W);
    check("FINE_STEPS", jcpr_pkg::FINE_STEPS, jcpr_spec_pkg::FINE_STEPS);
    check("FINE_W", jcpr_pkg::FINE_W, jcpr_spec_pkg::FINE_W);
    check("QUARTER_FINE", jcpr_pkg::QUARTER_FINE, jcpr_spec_pkg::QUARTER_FINE);
    check("TRACK_W", jcpr_pkg::TRACK_W, jcpr_spec_pkg::TRACK_W);
    check("TRACK_FRAC", jcpr_pkg::TRACK_FRAC, jcpr_spec_pkg::TRACK_FRAC);
    check("HALF_MAX", jcpr_pkg::HALF_MAX, jcpr_spec_pkg::HALF_MAX);
    check("DELAY_MAX", jcpr_pkg::DELAY_MAX, jcpr_spec_pkg::DELAY_MAX);
    check("THRESHOLD_MIN", jcpr_pkg::THRESHOLD_MIN, jcpr_spec_pkg::THRESHOLD_MIN);
    check("THRESHOLD_MAX", jcpr_pkg::THRESHOLD_MAX, jcpr_spec_pkg::THRESHOLD_MAX);
    check("HALF_RESET", jcpr_pkg::HALF_RESET, jcpr_spec_pkg::HALF_RESET);
    check("THRESHOLD_RESET", jcpr_pkg::THRESHOLD_RESET, jcpr_spec_pkg::THRESHOLD_RESET);
    check("SYMBOL_DELAY", jcpr_pkg::SYMBOL_DELAY, jcpr_spec_pkg::SYMBOL_DELAY);
    check("SETTLE_EDGES", jcpr_pkg::SETTLE_EDGES, jcpr_spec_pkg::SETTLE_EDGES);
    check("BLOCK_LATENCY", jcpr_pkg::BLOCK_LATENCY, jcpr_spec_pkg::BLOCK_LATENCY);
    $display("package: %0d figures checked, %0d wrong", checked, errors);

    // Check every entry of both angle tables
    for (int j = 0; j < jcpr_spec_pkg::QUARTER_FINE; j++) begin
      check($sformatf("fine_cos(%0d)", j), jcpr_pkg::fine_cos(j), jcpr_spec_pkg::fine_cos(j));
      check($sformatf("fine_sin(%0d)", j), jcpr_pkg::fine_sin(j), jcpr_spec_pkg::fine_sin(j));
    end
    $display("package: %0d figures and table entries checked, %0d wrong", checked, errors);
    if (errors == 0) $display("PACKAGE PASS");
    else $display("PACKAGE FAIL");
    $finish;
  end

endmodule
