// Joint carrier phase recovery top

module jcpr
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
  // Address bits 1:0 and write data above the widest field are ignored by the register map.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  // The top's own chains (scan_in[19:16]) are connected when the chains are stitched.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out
);

  localparam int SHIFTED_W = WINDOW_W - PHASE_SHIFT;

  logic                                part_rst_n;
  logic                                top_rst_n;
  logic                                apb_sync_rst_n;
  logic [511:0]                        sym_w;
  logic                                valid_w;
  logic                                strobe_w;
  logic [3:0][PART_METRIC_W-1:0]       part_metric;
  logic [3:0][127:0]                   part_sym;
  logic [3:0][3:0]                     part_slip;
  // The east register takes valid and strobe from partition 0 alone, and the partitions' scan
  // outputs join the chains when they are stitched.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]                          part_valid;
  logic [3:0]                          part_strobe;
  logic [3:0][3:0]                     part_scan_out;
  // verilator lint_on UNUSEDSIGNAL
  logic [ANGLES-1:0][JOINT_W-1:0]      joint_next;
  logic                                joint_valid_next;
  logic [ANGLES-1:0][JOINT_W-1:0]      joint;
  logic                                joint_valid;
  logic [ANGLES-1:0][WINDOW_W-1:0]     window_sum;
  logic [4:0]                          window_centre;
  logic                                hold;
  logic [ANGLES-1:0]                   min_mask;
  logic                                mask_hold;
  logic [EST_W-1:0]                    common_estimate;
  logic [EST_W-1:0]                    est;
  logic [ANGLES-1:0][PHASE_FIELD_W-1:0] phase_next;
  logic                                req;
  logic [9:0]                          address;
  logic [6:0]                          write_data;
  logic                                write;
  logic                                ack;
  logic                                up;
  logic [31:0]                         read_data;
  logic                                error;
  logic [4:0]                          half;
  logic [6:0]                          threshold;
  logic [15:0][4:0]                    delay;

  // Reset synchronizers
  jcpr_core_reset u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .part_rst_n (part_rst_n),
    .top_rst_n  (top_rst_n)
  );

  jcpr_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_sync_rst_n)
  );

  // West input register
  always @(posedge clk) begin
    sym_w <= eq_sym;
  end

  always @(posedge clk) begin
    if (!top_rst_n) begin
      valid_w <= 1'b0;
      strobe_w <= 1'b0;
    end else begin
      valid_w <= eq_valid;
      strobe_w <= eq_strobe;
    end
  end

  // Partitions, north to south
  jcpr_part u_part0 (
    .clk         (clk),
    .rst_n       (part_rst_n),
    .sym_in      (sym_w[0 * 128 +: 128]),
    .valid_in    (valid_w),
    .strobe_in   (strobe_w),
    .metric_out  (part_metric[0]),
    .est_in      (est),
    .align_delay (delay[0 * 4 +: 4]),
    .threshold   (threshold),
    .part_index  (2'd0),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0 * 4 +: 4]),
    .scan_out    (part_scan_out[0]),
    .sym_out     (part_sym[0]),
    .valid_out   (part_valid[0]),
    .strobe_out  (part_strobe[0]),
    .slip_out    (part_slip[0])
  );

  jcpr_part u_part1 (
    .clk         (clk),
    .rst_n       (part_rst_n),
    .sym_in      (sym_w[1 * 128 +: 128]),
    .valid_in    (valid_w),
    .strobe_in   (strobe_w),
    .metric_out  (part_metric[1]),
    .est_in      (est),
    .align_delay (delay[1 * 4 +: 4]),
    .threshold   (threshold),
    .part_index  (2'd1),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1 * 4 +: 4]),
    .scan_out    (part_scan_out[1]),
    .sym_out     (part_sym[1]),
    .valid_out   (part_valid[1]),
    .strobe_out  (part_strobe[1]),
    .slip_out    (part_slip[1])
  );

  jcpr_part u_part2 (
    .clk         (clk),
    .rst_n       (part_rst_n),
    .sym_in      (sym_w[2 * 128 +: 128]),
    .valid_in    (valid_w),
    .strobe_in   (strobe_w),
    .metric_out  (part_metric[2]),
    .est_in      (est),
    .align_delay (delay[2 * 4 +: 4]),
    .threshold   (threshold),
    .part_index  (2'd2),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2 * 4 +: 4]),
    .scan_out    (part_scan_out[2]),
    .sym_out     (part_sym[2]),
    .valid_out   (part_valid[2]),
    .strobe_out  (part_strobe[2]),
    .slip_out    (part_slip[2])
  );

  jcpr_part u_part3 (
    .clk         (clk),
    .rst_n       (part_rst_n),
    .sym_in      (sym_w[3 * 128 +: 128]),
    .valid_in    (valid_w),
    .strobe_in   (strobe_w),
    .metric_out  (part_metric[3]),
    .est_in      (est),
    .align_delay (delay[3 * 4 +: 4]),
    .threshold   (threshold),
    .part_index  (2'd3),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3 * 4 +: 4]),
    .scan_out    (part_scan_out[3]),
    .sym_out     (part_sym[3]),
    .valid_out   (part_valid[3]),
    .strobe_out  (part_strobe[3]),
    .slip_out    (part_slip[3])
  );

  // Joint metric
  jcpr_joint_sum u_joint_sum (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .part_metric      (part_metric),
    .joint_next       (joint_next),
    .joint_valid_next (joint_valid_next),
    .joint            (joint),
    .joint_valid      (joint_valid)
  );

  // Window
  jcpr_window u_window (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .half             (half),
    .joint_next       (joint_next),
    .joint_valid_next (joint_valid_next),
    .joint            (joint),
    .joint_valid      (joint_valid),
    .window_sum       (window_sum),
    .centre           (window_centre),
    .hold             (hold)
  );

  // Saturate the phase feedback
  for (genvar i = 0; i < ANGLES; i++) begin : g_phase
    if (SHIFTED_W > PHASE_FIELD_W) begin : g_saturate
      assign phase_next[i] = (|window_sum[i][WINDOW_W-1:PHASE_SHIFT + PHASE_FIELD_W])
                           ? '1
                           : window_sum[i][PHASE_SHIFT +: PHASE_FIELD_W];
    end else begin : g_extend
      assign phase_next[i] = PHASE_FIELD_W'(window_sum[i][WINDOW_W-1:PHASE_SHIFT]);
    end
  end

  // Phase feedback register
  always @(posedge clk) begin
    if (!top_rst_n) begin
      eq_phase <= '0;
    end else begin
      eq_phase <= phase_next;
    end
  end

  // Minimum search and unwrap
  jcpr_min_search u_min_search (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .window_sum (window_sum),
    .hold       (hold),
    .min_mask   (min_mask),
    .mask_hold  (mask_hold)
  );

  jcpr_unwrap u_unwrap (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .min_mask        (min_mask),
    .mask_hold       (mask_hold),
    .common_estimate (common_estimate)
  );

  // Estimate to the partitions
  jcpr_estimate_out u_estimate_out (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .centre          (window_centre),
    .common_estimate (common_estimate),
    .est             (est)
  );

  // APB side
  jcpr_apb_slave u_apb_slave (
    .pclk       (pclk),
    .sync_rst_n (apb_sync_rst_n),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr[11:2]),
    .pwdata     (pwdata[6:0]),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .req        (req),
    .address    (address),
    .write_data (write_data),
    .write      (write),
    .ack        (ack),
    .up         (up),
    .read_data  (read_data),
    .error      (error)
  );

  // Core register file
  jcpr_regfile u_regfile (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .req             (req),
    .address         (address),
    .write_data      (write_data),
    .write           (write),
    .ack             (ack),
    .up              (up),
    .read_data       (read_data),
    .error           (error),
    .common_estimate (common_estimate),
    .hold            (hold),
    .half            (half),
    .threshold       (threshold),
    .delay           (delay)
  );

  // East output register
  always @(posedge clk) begin
    dm_sym <= part_sym;
  end

  always @(posedge clk) begin
    if (!top_rst_n) begin
      dm_valid <= 1'b0;
      dm_strobe <= 1'b0;
      dm_slip <= '0;
    end else begin
      dm_valid <= part_valid[0];
      dm_strobe <= part_strobe[0];
      dm_slip <= part_slip;
    end
  end

  // Scan outputs stay low until the chains are stitched
  assign scan_out = '0;

endmodule
