// Block figures of the specification

// The sizes follow the specification's rules for N, and the angle tables its
// definition, so that a copy of the model built on this package is a
// reference that shares nothing with rtl/jcpr_pkg.sv.
package jcpr_spec_pkg;

  // coarse test angles as built
  localparam int ANGLES = 5;

  // search lanes
  localparam int SYMBOLS_PER_PART = 8;
  localparam int SUBCARRIERS_PER_PART = 4;
  localparam int METRIC_W = 44 / ANGLES;
  localparam int METRIC_SHIFT = (METRIC_W < 11) ? 11 - METRIC_W : 0;
  localparam int METRIC_MAX = 2 ** METRIC_W - 1;

  // metric sums
  localparam int PART_SUM_W = METRIC_W + 2;
  localparam int PART_METRIC_W = ANGLES * (METRIC_W + 2) + 1;
  localparam int JOINT_W = METRIC_W + 4;
  localparam int WINDOW_W = METRIC_W + 10;
  localparam int PHASE_FIELD_W = 60 / ANGLES;
  localparam int PHASE_SHIFT = 5;

  // estimate and fine angles
  localparam int EST_STEPS = 4 * ANGLES;
  localparam int EST_W = $clog2(4 * ANGLES);
  localparam int FINE_STEPS = 32 * ANGLES;
  localparam int FINE_W = $clog2(32 * ANGLES);
  localparam int QUARTER_FINE = 8 * ANGLES;
  localparam int TRACK_W = 11;
  localparam int TRACK_FRAC = 3;

  // firmware settings
  localparam int HALF_MAX = 16;
  localparam int DELAY_MAX = 30;
  localparam int THRESHOLD_MIN = 4 * ANGLES;
  localparam int THRESHOLD_MAX = 8 * ANGLES - 1;
  localparam int HALF_RESET = 8;
  localparam int THRESHOLD_RESET = (56 * ANGLES) / 10;

  // latencies in clock edges
  localparam int SYMBOL_DELAY = 64;
  localparam int SETTLE_EDGES = 100;
  localparam int BLOCK_LATENCY = 71;

  // Give round(64 cos) and round(64 sin) of j * 90/(8N) degrees
  // No entry for N = 3 to 6 lies within 0.008 of a rounding tie, so double
  // precision gives the exact integers.
  localparam real PI = 3.14159265358979;

  function automatic int fine_cos(input int j);
    return $rtoi(64.0 * $cos(j * PI / (16.0 * ANGLES)) + 0.5);
  endfunction

  function automatic int fine_sin(input int j);
    return $rtoi(64.0 * $sin(j * PI / (16.0 * ANGLES)) + 0.5);
  endfunction

endpackage
