// APB slave

module jcpr_apb_slave (
  input  logic        pclk,
  input  logic        sync_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [9:0]  paddr,
  input  logic [6:0]  pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        req,
  output logic [9:0]  address,
  output logic [6:0]  write_data,
  output logic        write,
  input  logic        ack,
  input  logic        up,
  input  logic [31:0] read_data,
  input  logic        error
);

  logic       rst_n;
  logic       ack_s;
  logic       up_s;
  logic [1:0] settle;
  logic       settled;
  logic       start;

  // Register the synchronized reset
  always @(posedge pclk) begin
    rst_n <= sync_rst_n;
  end

  // Synchronize the core side
  jcpr_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_s)
  );

  jcpr_sync #(.RESET_VALUE(1'b0)) u_up_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (up),
    .q     (up_s)
  );

  // Wait for both synchronizers after reset
  always @(posedge pclk) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // Step the transfer
  always @(posedge pclk) begin
    if (!rst_n) begin
      req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      if (!pready) begin
        if (req && ack_s) begin
          req <= 1'b0;
          pready <= 1'b1;
          pslverr <= error;
          prdata <= read_data;
        end else if (req && !up_s) begin
          req <= 1'b0;
          pready <= 1'b1;
          pslverr <= 1'b1;
          prdata <= '0;
        end else if (psel && penable && settled && !ack_s) begin
          if (!up_s) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
          end else begin
            req <= 1'b1;
          end
        end
      end
    end
  end

  // Hold the access for the core
  // The held words load only as req rises, so they stay stable for as long as the core may read them.
  assign start = ~pready & ~req & psel & penable & settled & ~ack_s & up_s;

  always @(posedge pclk) begin
    if (start) begin
      address <= paddr;
      write_data <= pwdata;
      write <= pwrite;
    end
  end

endmodule
