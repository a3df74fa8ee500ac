// Hub registers and the master of the configuration bus to the channels.
module djt_config_master (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             start,              // from the core half of the bridge
  input  logic             we,
  input  logic [15:0]      addr,
  input  logic [31:0]      wdata,
  output logic             done,
  output logic [31:0]      rdata,

  input  logic             aligned,
  input  logic [15:0]      realign_drops,
  output logic [7:0][15:0] threshold,

  output logic             bus_valid,
  output logic [15:0]      bus_data,
  input  logic [1:0]       channel_done,        // channel 1, and channels 2 and 3 merged
  input  logic [1:0][31:0] channel_rdata
);

  localparam logic [31:0] ID = 32'h444A_5401;

  typedef enum logic [1:0] {
    IDLE,
    DATA_LOW,
    DATA_HIGH,
    WAIT
  } state_t;

  state_t      state;
  logic        hub_access;
  logic        engine_mapped;
  logic        threshold_write;
  logic [31:0] hub_rdata;
  logic [1:0]  done_seen;
  logic [1:0]  done_next;
  logic [31:0] rdata_next;
  logic        rdata_clk;
  logic        rdata_load;

  assign hub_access      = !addr[15];
  assign engine_mapped   = addr[15] && !addr[10];
  assign threshold_write = start && we && addr[15:3] == 13'd1;

  // HUB REGISTERS
  always_comb begin
    hub_rdata = 32'd0;
    if (addr[15:3] == 13'd1) begin
      hub_rdata = {16'd0, threshold[addr[2:0]]};
    end else if (addr == 16'h0000) begin
      hub_rdata = ID;
    end else if (addr == 16'h0001) begin
      hub_rdata = {31'd0, aligned};
    end else if (addr == 16'h0002) begin
      hub_rdata = {16'd0, realign_drops};
    end
  end

  // The gate is open during reset, so the thresholds take their reset value.
  for (genvar s = 0; s < 8; s++) begin : g_threshold
    logic        threshold_clk;
    logic [15:0] value;

    djt_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (!rst_n || (threshold_write && addr[2:0] == 3'(s))),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      if (!rst_n) begin
        value <= 16'h7FFF;
      end else begin
        value <= wdata[15:0];
      end
    end

    assign threshold[s] = value;
  end

  // BUS BEATS
  // Header: [15] write, [14] broadcast write, [13:11] engine, [9:0] local address.
  assign done_next = done_seen | channel_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      bus_valid <= 1'b0;
      done      <= 1'b0;
      done_seen <= 2'd0;
    end else begin
      bus_valid <= 1'b0;
      done      <= 1'b0;
      case (state)
        IDLE: begin
          done_seen <= 2'd0;
          if (start) begin
            if (engine_mapped && we) begin
              bus_valid <= 1'b1;
              state     <= DATA_LOW;
            end else if (engine_mapped) begin
              bus_valid <= 1'b1;
              state     <= WAIT;
            end else begin
              done <= 1'b1;
            end
          end
        end
        DATA_LOW: begin
          bus_valid <= 1'b1;
          state     <= DATA_HIGH;
        end
        DATA_HIGH: begin
          bus_valid <= 1'b1;
          state     <= WAIT;
        end
        WAIT: begin
          done_seen <= done_next;
          if (done_next == 2'b11) begin
            done  <= 1'b1;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE:      bus_data <= {we, we && addr[14], addr[13:11], 1'b0, addr[9:0]};
      DATA_LOW:  bus_data <= wdata[15:0];
      default:   bus_data <= wdata[31:16];
    endcase
  end

  // READ DATA
  // The read data crosses to reg_clk and must stay unchanged while the acknowledge is high,
  // so it loads only at the start of an access and while waiting for the channels.
  assign rdata_load = start || state == WAIT;

  always_comb begin
    if (we) begin
      rdata_next = 32'd0;
    end else if (state == WAIT) begin
      rdata_next = rdata | channel_rdata[0] | channel_rdata[1];
    end else if (hub_access) begin
      rdata_next = hub_rdata;
    end else begin
      rdata_next = 32'd0;
    end
  end

  djt_clock_gate u_rdata_clock_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= rdata_next;
  end

endmodule
