// Block reference model

module jcpr_model
  import jcpr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [511:0] eq_sym,
  input  logic         eq_valid,
  input  logic         eq_strobe,
  output logic [59:0]  eq_phase,
  output logic [511:0] dm_sym,
  output logic         dm_valid,
  output logic         dm_strobe,
  output logic [15:0]  dm_slip,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int PARTS = 4;
  localparam int SUBCARRIERS = 16;
  localparam int HISTORY = 64;
  localparam int ESTIMATE_TAPS = 17;
  localparam int INFO = (32'h4A43 << 16) | (SYMBOL_DELAY << 8) | ANGLES;

  assign scan_out = '0;

  // Synchronize and pipeline the core reset

  logic reset_meta, reset_sync;
  logic reset_pipe1, reset_pipe2, reset_top;
  wire  reset = !reset_top;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_meta <= 1'b0;
      reset_sync <= 1'b0;
    end else begin
      reset_meta <= 1'b1;
      reset_sync <= reset_meta;
    end
  end

  always_ff @(posedge clk) begin
    reset_pipe1 <= reset_sync | scan_mode;
    reset_pipe2 <= reset_pipe1;
    reset_top <= reset_pipe2;
  end

  // Hold the settings

  logic [4:0] half;
  logic [6:0] threshold;
  logic [4:0] delay [SUBCARRIERS];

  // Register the west inputs

  logic [511:0] sym_w;
  logic         valid_w, strobe_w;

  always_ff @(posedge clk) begin
    sym_w <= eq_sym;
    valid_w <= reset ? 1'b0 : eq_valid;
    strobe_w <= reset ? 1'b0 : eq_strobe;
  end

  // Model the four partitions

  logic [PART_METRIC_W-1:0] metric_out [PARTS];
  logic [127:0]             sym_out [PARTS];
  logic                     valid_out [PARTS];
  logic                     strobe_out [PARTS];
  logic [3:0]               slip_out [PARTS];
  logic [EST_W-1:0]         est;

  for (genvar n = 0; n < PARTS; n++) begin : g_part
    jcpr_model_part u_part (
      .clk         (clk),
      .rst_n       (reset_pipe2),
      .sym_in      (sym_w[128*n +: 128]),
      .valid_in    (valid_w),
      .strobe_in   (strobe_w),
      .align_delay ({delay[4*n+3], delay[4*n+2], delay[4*n+1], delay[4*n]}),
      .threshold   (threshold),
      .est_in      (est),
      .metric_out  (metric_out[n]),
      .sym_out     (sym_out[n]),
      .valid_out   (valid_out[n]),
      .strobe_out  (strobe_out[n]),
      .slip_out    (slip_out[n])
    );
  end

  // Sum the joint metric

  int   pair_sum [2][ANGLES];
  logic pair_valid [2];
  int   joint [ANGLES];
  logic joint_valid;

  function automatic int part_metric(input logic [PART_METRIC_W-1:0] word, input int i);
    return int'(word[i*PART_SUM_W +: PART_SUM_W]);
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < ANGLES; i++) begin
      pair_sum[0][i] <= reset ? 0 : part_metric(metric_out[0], i) + part_metric(metric_out[1], i);
      pair_sum[1][i] <= reset ? 0 : part_metric(metric_out[2], i) + part_metric(metric_out[3], i);
      joint[i] <= reset ? 0 : pair_sum[0][i] + pair_sum[1][i];
    end
    pair_valid[0] <= reset ? 1'b0 : metric_out[0][ANGLES*PART_SUM_W] | metric_out[1][ANGLES*PART_SUM_W];
    pair_valid[1] <= reset ? 1'b0 : metric_out[2][ANGLES*PART_SUM_W] | metric_out[3][ANGLES*PART_SUM_W];
    joint_valid <= reset ? 1'b0 : pair_valid[0] | pair_valid[1];
  end

  // Slide the window

  int         window_sum [ANGLES];
  int         fill, vcount;
  int         refill_sum [ANGLES];
  int         refill_fill, refill_vcount;
  logic       hold, filled;
  int         history [HISTORY][ANGLES];
  logic       history_valid [HISTORY];
  bit   [5:0] history_index;

  // A window shorter than 2h + 1 grows in place, and one longer keeps sliding until the
  // refill sums hold its newest words less two, one step of h at a time
  always_ff @(posedge clk) begin
    int length, step, next_fill, next_vcount;
    logic growing, refilling, done, over;
    history[history_index] <= joint;
    history_valid[history_index] <= joint_valid;
    history_index <= history_index + 6'd1;
    length = 2 * int'(half) + 1;
    growing = (fill < length);
    refilling = (fill > length);
    step = (fill > length + 2) ? fill - 2 : length;
    done = refilling && (refill_fill + 1 == step);
    over = (refill_fill + 1 > step);
    if (reset) begin
      for (int i = 0; i < ANGLES; i++) window_sum[i] <= 0;
      fill <= 0;
      vcount <= 0;
      hold <= 1'b1;
      filled <= 1'b0;
    end else begin
      if (done) begin
        for (int i = 0; i < ANGLES; i++) window_sum[i] <= refill_sum[i] + joint[i];
        next_vcount = refill_vcount + int'(joint_valid);
        next_fill = step;
      end else begin
        for (int i = 0; i < ANGLES; i++)
          window_sum[i] <= window_sum[i] + joint[i] - (growing ? 0 : history[6'(history_index - fill)][i]);
        next_vcount = vcount + int'(joint_valid) - (growing ? 0 : int'(history_valid[6'(history_index - fill)]));
        next_fill = growing ? fill + 1 : fill;
      end
      fill <= next_fill;
      vcount <= next_vcount;
      hold <= (next_fill < length && !filled) || (next_vcount == 0);
      if (next_fill >= length) filled <= 1'b1;
    end
    if (reset || !refilling || done || over) begin
      for (int i = 0; i < ANGLES; i++) refill_sum[i] <= 0;
      refill_fill <= 0;
      refill_vcount <= 0;
    end else begin
      for (int i = 0; i < ANGLES; i++) refill_sum[i] <= refill_sum[i] + joint[i];
      refill_fill <= refill_fill + 1;
      refill_vcount <= refill_vcount + int'(joint_valid);
    end
  end

  // Drive the phase feedback

  always_ff @(posedge clk) begin
    for (int i = 0; i < ANGLES; i++) begin
      int field;
      field = window_sum[i] >> PHASE_SHIFT;
      if (field > (1 << PHASE_FIELD_W) - 1) field = (1 << PHASE_FIELD_W) - 1;
      eq_phase[i*PHASE_FIELD_W +: PHASE_FIELD_W] <= reset ? '0 : PHASE_FIELD_W'(field);
    end
  end

  // Search for the minimum

  logic less [ANGLES][ANGLES];
  logic minimum [ANGLES];
  logic hold2, hold3;

  always_ff @(posedge clk) begin
    for (int a = 0; a < ANGLES; a++) begin
      for (int b = 0; b < ANGLES; b++) less[a][b] <= reset ? 1'b0 : (window_sum[a] < window_sum[b]);
    end
    for (int i = 0; i < ANGLES; i++) begin
      logic is_minimum;
      is_minimum = 1'b1;
      for (int b = 0; b < ANGLES; b++) if (less[b][i]) is_minimum = 1'b0;
      minimum[i] <= reset ? 1'b0 : is_minimum;
    end
    hold2 <= reset ? 1'b1 : hold;
    hold3 <= reset ? 1'b1 : hold2;
  end

  // Unwrap the quadrant

  int               idx, quad;
  logic [EST_W-1:0] u;

  assign u = EST_W'((quad * ANGLES + idx) % (4 * ANGLES));

  always_ff @(posedge clk) begin
    if (reset) begin
      idx <= 0;
      quad <= 0;
    end else if (!hold3) begin
      int next, diff;
      next = idx;
      if (!minimum[idx]) begin
        for (int i = ANGLES - 1; i >= 0; i--) if (minimum[i]) next = i;
      end
      diff = next - idx;
      if (2 * diff > ANGLES) quad <= (quad + 3) % 4;
      if (2 * diff < -ANGLES) quad <= (quad + 1) % 4;
      idx <= next;
    end
  end

  // Delay the estimate by 18 - h, with h the middle of the estimate's own window

  logic [EST_W-1:0] estimate_line [1:ESTIMATE_TAPS];
  int               centre, centre_search [1:3], centre_line [1:ESTIMATE_TAPS], tap_centre;

  assign centre = filled ? fill / 2 : int'(half);

  always_ff @(posedge clk) begin
    int next_centre;
    estimate_line[1] <= u;
    for (int j = 2; j <= ESTIMATE_TAPS; j++) estimate_line[j] <= estimate_line[j-1];
    next_centre = tap_centre;
    if (centre_line[ESTIMATE_TAPS - tap_centre] < tap_centre) next_centre = tap_centre - 1;
    if (centre_line[ESTIMATE_TAPS - tap_centre] > tap_centre) next_centre = tap_centre + 1;
    est <= estimate_line[ESTIMATE_TAPS - next_centre];
    if (reset) begin
      for (int j = 1; j <= 3; j++) centre_search[j] <= HALF_RESET;
      for (int j = 1; j <= ESTIMATE_TAPS; j++) centre_line[j] <= HALF_RESET;
      tap_centre <= HALF_RESET;
    end else begin
      centre_search[1] <= centre;
      centre_search[2] <= centre_search[1];
      centre_search[3] <= centre_search[2];
      centre_line[1] <= centre_search[3];
      for (int j = 2; j <= ESTIMATE_TAPS; j++) centre_line[j] <= centre_line[j-1];
      tap_centre <= next_centre;
    end
  end

  // Register the east outputs

  always_ff @(posedge clk) begin
    for (int n = 0; n < PARTS; n++) begin
      dm_sym[128*n +: 128] <= sym_out[n];
      dm_slip[4*n +: 4] <= reset ? 4'd0 : slip_out[n];
    end
    dm_valid <= reset ? 1'b0 : valid_out[0];
    dm_strobe <= reset ? 1'b0 : strobe_out[0];
  end

  // Synchronize and register the APB reset

  logic apb_reset_meta, apb_reset_sync, apb_reset_q;
  wire  apb_reset = !apb_reset_q;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_reset_meta <= 1'b0;
      apb_reset_sync <= 1'b0;
    end else begin
      apb_reset_meta <= 1'b1;
      apb_reset_sync <= apb_reset_meta;
    end
  end

  always_ff @(posedge pclk) apb_reset_q <= apb_reset_sync | scan_mode;

  // Run the APB side of the crossing

  logic        req, ack;
  logic        up;
  logic        ack_meta, ack_s, up_meta, up_s, settle1, settle2;
  logic [9:0]  held_address;
  logic [31:0] held_data;
  logic        held_write;
  logic [31:0] core_read_data;
  logic        core_error;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      ack_meta <= 1'b0;
      ack_s <= 1'b0;
      up_meta <= 1'b0;
      up_s <= 1'b0;
      settle1 <= 1'b0;
      settle2 <= 1'b0;
    end else begin
      ack_meta <= ack;
      ack_s <= ack_meta;
      up_meta <= up;
      up_s <= up_meta;
      settle1 <= 1'b1;
      settle2 <= settle1;
      pready <= 1'b0;
      pslverr <= 1'b0;
      if (pready) begin
      end else if (req && ack_s) begin
        req <= 1'b0;
        pready <= 1'b1;
        pslverr <= core_error;
        prdata <= core_read_data;
      end else if (req && !up_s) begin
        req <= 1'b0;
        pready <= 1'b1;
        pslverr <= 1'b1;
        prdata <= '0;
      end else if (psel && penable && settle2 && !ack_s) begin
        if (!up_s) begin
          pready <= 1'b1;
          pslverr <= 1'b1;
          prdata <= '0;
        end else begin
          req <= 1'b1;
          held_address <= paddr[11:2];
          held_data <= pwdata;
          held_write <= pwrite;
        end
      end
    end
  end

  // Run the core side and the register file

  logic req_meta, req_s, armed;
  int   up_count;

  assign up = (up_count == 32);
  wire  access = !reset && armed && req_s && !ack && up;

  function automatic logic [4:0] clamp5(input logic [4:0] value, input int limit);
    return (int'(value) > limit) ? 5'(limit) : value;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      req_meta <= 1'b1;
      req_s <= 1'b1;
      up_count <= 0;
      armed <= 1'b0;
      ack <= 1'b0;
      half <= 5'(HALF_RESET);
      threshold <= 7'(THRESHOLD_RESET);
      for (int k = 0; k < SUBCARRIERS; k++) delay[k] <= '0;
    end else begin
      req_meta <= req;
      req_s <= req_meta;
      if (up_count < 32) up_count <= up_count + 1;
      armed <= armed | !req_s;
      if (access) begin
        logic        error;
        logic [31:0] value;
        error = 1'b0;
        value = '0;
        if (held_address == 10'd0) begin
          value = INFO;
          error = held_write;
        end else if (held_address == 10'd1) begin
          value = {27'd0, half};
          if (held_write) half <= clamp5(held_data[4:0], HALF_MAX);
        end else if (held_address == 10'd2) begin
          value = {25'd0, threshold};
          if (held_write)
            threshold <= (int'(held_data[6:0]) > THRESHOLD_MAX) ? 7'(THRESHOLD_MAX)
                       : (int'(held_data[6:0]) < 4 * ANGLES) ? 7'(4 * ANGLES) : held_data[6:0];
        end else if (held_address == 10'd3) begin
          value = {23'd0, hold, 3'd0, 5'(u)};
          error = held_write;
        end else if (held_address >= 10'd16 && held_address < 10'd32) begin
          value = {27'd0, delay[held_address[3:0]]};
          if (held_write) delay[held_address[3:0]] <= clamp5(held_data[4:0], DELAY_MAX);
        end else begin
          error = 1'b1;
        end
        core_error <= error;
        core_read_data <= (error || held_write) ? '0 : value;
        ack <= 1'b1;
      end else if (ack && !req_s) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
