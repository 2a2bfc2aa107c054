// Block parameters and angle tables

package jcpr_pkg;

  // coarse test angles, 3 to 6
  localparam int ANGLES = 5;

  // search lanes
  localparam int SYMBOLS_PER_PART = 8;
  localparam int SUBCARRIERS_PER_PART = 4;
  localparam int METRIC_W = 44 / ANGLES;
  localparam int METRIC_SHIFT = (METRIC_W < 11) ? 11 - METRIC_W : 0;
  localparam int METRIC_MAX = (1 << METRIC_W) - 1;

  // metric sums
  localparam int PART_SUM_W = METRIC_W + 2;
  localparam int PART_METRIC_W = ANGLES * PART_SUM_W + 1;
  localparam int JOINT_W = METRIC_W + 4;
  localparam int WINDOW_W = JOINT_W + 6;
  localparam int PHASE_FIELD_W = 60 / ANGLES;
  localparam int PHASE_SHIFT = 5;

  // estimate and fine angles
  localparam int EST_STEPS = 4 * ANGLES;
  localparam int EST_W = $clog2(EST_STEPS);
  localparam int FINE_STEPS = 32 * ANGLES;
  localparam int FINE_W = $clog2(FINE_STEPS);
  localparam int QUARTER_FINE = 8 * ANGLES;
  localparam int TRACK_W = 11;
  localparam int TRACK_FRAC = 3;

  // firmware settings
  localparam int HALF_MAX = 16;
  localparam int DELAY_MAX = 30;
  localparam int THRESHOLD_MIN = QUARTER_FINE / 2;
  localparam int THRESHOLD_MAX = QUARTER_FINE - 1;
  localparam int HALF_RESET = 8;
  localparam int THRESHOLD_RESET = (56 * ANGLES) / 10;

  // latencies in clock edges
  localparam int SYMBOL_DELAY = 64;
  localparam int SETTLE_EDGES = 100;
  localparam int BLOCK_LATENCY = SYMBOL_DELAY + 7;

  // round(64 * cos(j * 90 / (8 * ANGLES) degrees))
  // verilator lint_off UNUSEDSIGNAL
  function automatic int fine_cos(input int j);
    int table3 [0:23];
    int table4 [0:31];
    int table5 [0:39];
    int table6 [0:47];
    table3 = '{64, 64, 63, 63, 62, 61, 59, 57, 55, 53, 51, 48, 45, 42, 39, 36, 32, 28, 24, 21, 17, 12, 8, 4};
    table4 = '{64, 64, 64, 63, 63, 62, 61, 60, 59, 58, 56, 55, 53, 51, 49, 47, 45, 43, 41, 38, 36, 33, 30, 27, 24, 22, 19, 16, 12, 9, 6, 3};
    table5 = '{64, 64, 64, 64, 63, 63, 62, 62, 61, 60, 59, 58, 57, 56, 55, 53, 52, 50, 49, 47, 45, 43, 42, 40, 38, 36, 33, 31, 29, 27, 24, 22, 20, 17, 15, 12, 10, 8, 5, 3};
    table6 = '{64, 64, 64, 64, 63, 63, 63, 62, 62, 61, 61, 60, 59, 58, 57, 56, 55, 54, 53, 52, 51, 49, 48, 47, 45, 44, 42, 41, 39, 37, 36, 34, 32, 30, 28, 26, 24, 23, 21, 19, 17, 15, 12, 10, 8, 6, 4, 2};
    case (ANGLES)
      3: return table3[j];
      4: return table4[j];
      5: return table5[j];
      6: return table6[j];
      default: return 0;
    endcase
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // round(64 * sin(j * 90 / (8 * ANGLES) degrees))
  // verilator lint_off UNUSEDSIGNAL
  function automatic int fine_sin(input int j);
    int table3 [0:23];
    int table4 [0:31];
    int table5 [0:39];
    int table6 [0:47];
    table3 = '{0, 4, 8, 12, 17, 21, 24, 28, 32, 36, 39, 42, 45, 48, 51, 53, 55, 57, 59, 61, 62, 63, 63, 64};
    table4 = '{0, 3, 6, 9, 12, 16, 19, 22, 24, 27, 30, 33, 36, 38, 41, 43, 45, 47, 49, 51, 53, 55, 56, 58, 59, 60, 61, 62, 63, 63, 64, 64};
    table5 = '{0, 3, 5, 8, 10, 12, 15, 17, 20, 22, 24, 27, 29, 31, 33, 36, 38, 40, 42, 43, 45, 47, 49, 50, 52, 53, 55, 56, 57, 58, 59, 60, 61, 62, 62, 63, 63, 64, 64, 64};
    table6 = '{0, 2, 4, 6, 8, 10, 12, 15, 17, 19, 21, 23, 24, 26, 28, 30, 32, 34, 36, 37, 39, 41, 42, 44, 45, 47, 48, 49, 51, 52, 53, 54, 55, 56, 57, 58, 59, 60, 61, 61, 62, 62, 63, 63, 63, 64, 64, 64};
    case (ANGLES)
      3: return table3[j];
      4: return table4[j];
      5: return table5[j];
      6: return table6[j];
      default: return 0;
    endcase
  endfunction
  // verilator lint_on UNUSEDSIGNAL

endpackage
