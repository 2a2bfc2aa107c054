// Core register file

module jcpr_regfile
  import jcpr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  req,
  input  logic [9:0]                            address,
  input  logic [6:0]                            write_data,
  input  logic                                  write,
  output logic                                  ack,
  output logic                                  up,
  output logic [31:0]                           read_data,
  output logic                                  error,
  input  logic [EST_W-1:0]                      common_estimate,
  input  logic                                  hold,
  output logic [4:0]                            half,
  output logic [6:0]                            threshold,
  output logic [15:0][4:0]                      delay
);

  localparam logic [15:0] INFO_ID = 16'h4A43;

  logic       req_s;
  logic [5:0] up_count;
  logic       armed;
  logic       access;
  logic       is_info;
  logic       is_half;
  logic       is_threshold;
  logic       is_estimate;
  logic       is_delay;
  logic       refused;
  logic       store;
  logic [4:0] half_value;
  logic [6:0] threshold_value;
  logic [4:0] delay_value;
  logic [31:0] read_value;

  // Synchronize the request
  // The synchronizer resets to 1, so that a request still high from before a
  // reset is never taken for a new one.
  jcpr_sync #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_s)
  );

  // Run the handshake
  // Take no access before the status is up, since the APB side may still be
  // completing the transfer with an error
  assign access = armed & req_s & ~ack & up;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack <= 1'b0;
    end else begin
      armed <= armed | ~req_s;
      if (access) begin
        ack <= 1'b1;
      end else if (ack && !req_s) begin
        ack <= 1'b0;
      end
    end
  end

  // Stretch the core status
  // The status rises 32 edges after a reset ends, three pclk periods, so that
  // the APB side sees even the shortest core reset and withdraws its request.
  always @(posedge clk) begin
    if (!rst_n) begin
      up_count <= '0;
    end else if (!up_count[5]) begin
      up_count <= up_count + 6'd1;
    end
  end

  assign up = up_count[5];

  // Decode the word address
  assign is_info = (address == 10'h000);
  assign is_half = (address == 10'h001);
  assign is_threshold = (address == 10'h002);
  assign is_estimate = (address == 10'h003);
  assign is_delay = (address[9:4] == 6'h01);
  assign refused = ~(is_info | is_half | is_threshold | is_estimate | is_delay)
                 | (write & (is_info | is_estimate));
  assign store = access & write & ~refused;

  // Clamp written values
  assign half_value = (write_data[4:0] > 5'(HALF_MAX)) ? 5'(HALF_MAX) : write_data[4:0];
  always_comb begin
    if (write_data > 7'(THRESHOLD_MAX)) begin
      threshold_value = 7'(THRESHOLD_MAX);
    end else if (write_data < 7'(THRESHOLD_MIN)) begin
      threshold_value = 7'(THRESHOLD_MIN);
    end else begin
      threshold_value = write_data;
    end
  end
  assign delay_value = (write_data[4:0] > 5'(DELAY_MAX)) ? 5'(DELAY_MAX) : write_data[4:0];

  // Write the settings
  always @(posedge clk) begin
    if (!rst_n) begin
      half <= 5'(HALF_RESET);
      threshold <= 7'(THRESHOLD_RESET);
      delay <= '0;
    end else if (store) begin
      if (is_half) begin
        half <= half_value;
      end
      if (is_threshold) begin
        threshold <= threshold_value;
      end
      for (int k = 0; k < 16; k++) begin
        if (is_delay && address[3:0] == 4'(k)) begin
          delay[k] <= delay_value;
        end
      end
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    if (!write) begin
      if (is_info) begin
        read_value = {INFO_ID, 8'(SYMBOL_DELAY), 8'(ANGLES)};
      end
      if (is_half) begin
        read_value = 32'(half);
      end
      if (is_threshold) begin
        read_value = 32'(threshold);
      end
      if (is_estimate) begin
        read_value = {23'd0, hold, 3'd0, 5'(common_estimate)};
      end
      if (is_delay) begin
        read_value = 32'(delay[address[3:0]]);
      end
    end
  end

  // Hold the response for the APB side
  always @(posedge clk) begin
    if (access) begin
      read_data <= read_value;
      error <= refused;
    end
  end

endmodule
