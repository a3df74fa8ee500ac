// Receiver that turns the three-beat configuration bus into the engines' parallel ports.
module djt_cfg_receiver #(
  parameter int ENGINES      = 2,
  parameter int FIRST_ENGINE = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     bus_valid,
  input  logic [15:0]              bus_data,
  output logic [ENGINES-1:0]       cfg_valid,
  output logic                     cfg_we,
  output logic [9:0]               cfg_addr,
  output logic [31:0]              cfg_wdata,
  input  logic [ENGINES-1:0]       cfg_ack,
  input  logic [ENGINES-1:0][31:0] cfg_rdata,
  output logic                     done,            // access finished here, unregistered
  output logic [31:0]              rdata            // read data, unregistered
);

  typedef enum logic [2:0] {
    IDLE,
    DATA_LOW,
    DATA_HIGH,
    ISSUE,
    WAIT
  } state_t;

  state_t                   state;
  logic                     broadcast;
  logic [2:0]               engine;
  logic [ENGINES-1:0]       selected;
  logic [ENGINES-1:0]       pending;
  logic [ENGINES-1:0]       pending_next;
  logic [ENGINES-1:0]       ack_q;
  logic [ENGINES-1:0][31:0] rdata_q;

  for (genvar k = 0; k < ENGINES; k++) begin : g_select
    assign selected[k] = broadcast || engine == 3'(FIRST_ENGINE + k);
  end

  assign pending_next = pending & ~ack_q;
  assign done         = (state == ISSUE && selected == '0) || (state == WAIT && pending_next == '0);

  // BEATS AND ACCESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      cfg_valid <= '0;
      pending   <= '0;
    end else begin
      cfg_valid <= '0;
      case (state)
        IDLE: begin
          if (bus_valid && bus_data[15]) begin
            state <= DATA_LOW;
          end else if (bus_valid) begin
            state <= ISSUE;
          end
        end
        DATA_LOW: begin
          if (bus_valid) begin
            state <= DATA_HIGH;
          end
        end
        DATA_HIGH: begin
          if (bus_valid) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          cfg_valid <= selected;
          pending   <= selected;
          if (selected == '0) begin
            state <= IDLE;
          end else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          pending <= pending_next;
          if (pending_next == '0) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Header: [15] write, [14] broadcast, [13:11] engine, [9:0] local address.
  always_ff @(posedge clk) begin
    if (state == IDLE && bus_valid) begin
      cfg_we    <= bus_data[15];
      broadcast <= bus_data[14];
      engine    <= bus_data[13:11];
      cfg_addr  <= bus_data[9:0];
    end
    if (state == DATA_LOW && bus_valid) begin
      cfg_wdata[15:0] <= bus_data;
    end
    if (state == DATA_HIGH && bus_valid) begin
      cfg_wdata[31:16] <= bus_data;
    end
  end

  // RESPONSE
  // Engines that are not addressed hold cfg_rdata at 0, so an OR merges the read data.
  always_comb begin
    rdata = '0;
    for (int k = 0; k < ENGINES; k++) begin
      rdata = rdata | rdata_q[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= '0;
    end else begin
      ack_q <= cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= cfg_rdata;
  end

endmodule
