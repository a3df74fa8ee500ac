// Core half of the register bridge.
module djt_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tagger_ready,            // engines have returned their credits

  input  logic        bridge_req,              // level from reg_clk
  input  logic        bridge_we,               // stable while bridge_req is high
  input  logic [15:0] bridge_addr,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_ack,              // level to reg_clk
  output logic        bridge_busy,             // level to reg_clk

  output logic        start,
  output logic        we,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  input  logic        done
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKED
  } state_t;

  state_t state;
  logic   request;
  logic   take;
  logic   copy_clk;

  djt_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_req),
    .q     (request)
  );

  assign take = state == IDLE && request && tagger_ready;

  // REQUEST COPY
  djt_clock_gate u_copy_clock_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    we    <= bridge_we;
    addr  <= bridge_addr;
    wdata <= bridge_wdata;
  end

  // HANDSHAKE
  // Busy stays high until the acknowledge falls. After a register-domain reset the request
  // falls on its own, so a finished access drops its acknowledge and nothing else.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      start       <= 1'b0;
      bridge_ack  <= 1'b0;
      bridge_busy <= 1'b0;
    end else begin
      start <= take;
      case (state)
        IDLE: begin
          if (take) begin
            bridge_busy <= 1'b1;
            state       <= ACCESS;
          end
        end
        ACCESS: begin
          if (done) begin
            bridge_ack <= 1'b1;
            state      <= ACKED;
          end
        end
        ACKED: begin
          if (!request) begin
            bridge_ack  <= 1'b0;
            bridge_busy <= 1'b0;
            state       <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
