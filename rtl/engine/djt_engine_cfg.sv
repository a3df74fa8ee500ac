// Configuration slave: network parameters, cone radius, counters and weight access.
module djt_engine_cfg (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              access,
  input  logic              write,
  input  logic [9:0]        address,
  input  logic [31:0]       wdata,
  input  logic [1:0]        track_drop,
  input  logic              jet_drop,
  input  logic              jet_scored,
  output logic [15:0][15:0] bias1,
  output logic [15:0][15:0] bias2,
  output logic [15:0]       bias3,
  output logic [11:0]       shift,
  output logic [20:0]       cone_r2,
  output logic              weight_request,
  output logic              weight_write,
  output logic              weight_macro,
  output logic [6:0]        weight_row,
  output logic [63:0]       weight_wdata,
  input  logic              weight_done,
  input  logic [63:0]       weight_rdata,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata
);

  // DECODE

  logic        weight_space;
  logic        hold_write;
  logic        macro_access;
  logic        register_write;
  logic [31:0] hold;                       // low half of the next weight row
  logic [20:0] cone_limited;

  assign weight_space   = !address[9];
  assign hold_write     = access && write && weight_space && !address[0];
  assign macro_access   = access && weight_space && !(write && !address[0]);
  assign register_write = access && write && !weight_space;

  assign weight_write = write;
  assign weight_macro = address[8];
  assign weight_row   = address[7:1];
  assign weight_wdata = {wdata, hold};

  // Tracks are copied to the neighbouring sector within 128 phi units of the border only,
  // so a larger radius would miss tracks of the cone.
  localparam logic [20:0] CONE_R2_MAX = 21'd16384;

  assign cone_limited = (wdata[20:0] > CONE_R2_MAX) ? CONE_R2_MAX : wdata[20:0];

  // PARAMETER REGISTERS

  logic parameter_clk;

  // The gate also runs during reset, so that the reset values load
  djt_clock_gate u_parameter_gate (
    .clk         (clk),
    .enable      (!reset_n || (access && write)),
    .test_enable (scan_en),
    .gated_clk   (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    if (!reset_n) begin
      bias1   <= '0;
      bias2   <= '0;
      bias3   <= 16'd0;
      shift   <= 12'd0;
      cone_r2 <= CONE_R2_MAX;
    end else begin
      for (int j = 0; j < 16; j++) begin
        if (register_write && address == 10'h200 + 10'(j)) begin
          bias1[j] <= wdata[15:0];
        end
        if (register_write && address == 10'h210 + 10'(j)) begin
          bias2[j] <= wdata[15:0];
        end
      end
      if (register_write && address == 10'h220) begin
        bias3 <= wdata[15:0];
      end
      if (register_write && address == 10'h221) begin
        shift <= wdata[11:0];
      end
      if (register_write && address == 10'h222) begin
        cone_r2 <= cone_limited;
      end
    end
  end

  // The hold register keeps its value through a reset. A high-half write that is
  // repeated after a core reset then writes the same row again.
  always_ff @(posedge parameter_clk) begin
    if (reset_n && hold_write) begin
      hold <= wdata;
    end
  end

  // COUNTERS

  logic [15:0] track_drops;
  logic [15:0] jet_drops;
  logic [15:0] jets_scored;
  logic [1:0]  track_dropped;              // registered to keep the acceptance out of the adder
  logic [16:0] track_drops_sum;

  assign track_drops_sum = {1'b0, track_drops} + 17'(track_dropped[0]) + 17'(track_dropped[1]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      track_dropped <= 2'b00;
      track_drops   <= 16'd0;
      jet_drops   <= 16'd0;
      jets_scored <= 16'd0;
    end else begin
      track_dropped <= track_drop;
      track_drops   <= track_drops_sum[16] ? 16'hFFFF : track_drops_sum[15:0];
      if (jet_drop && jet_drops != 16'hFFFF) begin
        jet_drops <= jet_drops + 16'd1;
      end
      if (jet_scored) begin
        jets_scored <= jets_scored + 16'd1;
      end
    end
  end

  // WEIGHT ACCESS

  // Held until the network has found an idle cycle for the macro access
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight_request <= 1'b0;
    end else if (weight_done) begin
      weight_request <= 1'b0;
    end else if (macro_access) begin
      weight_request <= 1'b1;
    end
  end

  // READ AND ACKNOWLEDGE

  logic [5:0]  address_group;
  logic [3:0]  address_word;
  logic [31:0] weight_half;
  logic [31:0] register_value;
  logic        ack_next;
  logic [31:0] rdata_next;

  assign address_group = address[9:4];
  assign address_word  = address[3:0];
  assign weight_half   = address[0] ? weight_rdata[63:32] : weight_rdata[31:0];

  always_comb begin
    register_value = 32'd0;
    case (address_group)
      6'h20: register_value = {16'd0, bias1[address_word]};
      6'h21: register_value = {16'd0, bias2[address_word]};
      6'h22: begin
        case (address_word)
          4'h0: register_value = {16'd0, bias3};
          4'h1: register_value = {20'd0, shift};
          4'h2: register_value = {11'd0, cone_r2};
          default: register_value = 32'd0;
        endcase
      end
      6'h23: begin
        case (address_word)
          4'h0: register_value = {16'd0, track_drops};
          4'h1: register_value = {16'd0, jet_drops};
          4'h2: register_value = {16'd0, jets_scored};
          default: register_value = 32'd0;
        endcase
      end
      default: register_value = 32'd0;
    endcase
  end

  assign ack_next = (access && !macro_access) || weight_done;

  always_comb begin
    rdata_next = 32'd0;
    if (weight_done && !write) begin
      rdata_next = weight_half;
    end else if (access && !write && !weight_space) begin
      rdata_next = register_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack   <= ack_next;
      cfg_rdata <= rdata_next;
    end
  end

endmodule
