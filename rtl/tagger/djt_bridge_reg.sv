// Register half of the register bridge, on reg_clk.
module djt_bridge_reg (
  input  logic        reg_clk,
  input  logic        reg_rst_n,               // reset pin
  input  logic        rst_n,                   // core reset pin
  input  logic        core_rst_n,              // synchronized core reset, on clk
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        bridge_req,
  output logic        bridge_we,
  output logic [15:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,              // level from clk
  input  logic        bridge_busy,             // level from clk
  input  logic [31:0] core_rdata               // stable while bridge_ack is high
);

  logic reg_reset_done;
  logic core_pin_high;
  logic core_running;
  logic half_rst_n;
  logic ack;
  logic busy;
  logic accept;
  logic copy_clk;

  // RESETS
  djt_sync u_reg_reset_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (reg_rst_n),
    .q     (reg_reset_done)
  );

  // The core reset pin is also sampled here directly, so that this half stops within three
  // reg_clk edges of rst_n falling instead of waiting for the core's own synchronizer.
  djt_sync u_core_pin_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_pin_high)
  );

  djt_sync u_core_reset_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  assign half_rst_n = reg_reset_done && core_pin_high && core_running;

  // HANDSHAKE
  djt_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (half_rst_n),
    .d     (bridge_ack),
    .q     (ack)
  );

  // Busy reads as high while this half is in reset, so that no request is taken before the
  // core half's real level has come through.
  djt_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk   (reg_clk),
    .rst_n (half_rst_n),
    .d     (bridge_busy),
    .q     (busy)
  );

  assign accept = !bridge_req && reg_req && !ack && !busy;

  always_ff @(posedge reg_clk) begin
    if (!half_rst_n) begin
      bridge_req <= 1'b0;
      reg_ack    <= 1'b0;
      reg_rdata  <= 32'd0;
    end else begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
      if (accept) begin
        bridge_req <= 1'b1;
      end else if (bridge_req && ack) begin
        bridge_req <= 1'b0;
        reg_ack    <= 1'b1;
        reg_rdata  <= core_rdata;
      end
    end
  end

  // REQUEST COPY
  djt_clock_gate u_copy_clock_gate (
    .clk         (reg_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    bridge_we    <= reg_we;
    bridge_addr  <= reg_addr;
    bridge_wdata <= reg_wdata;
  end

endmodule
