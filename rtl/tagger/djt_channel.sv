// Registers of one vertical channel beside the pins of its engines.
module djt_channel #(
  parameter int PAIRS        = 1,
  parameter int FIRST_ENGINE = 0,
  parameter bit FORWARD      = 1'b0,     // results and responses go unregistered to the next channel in
  parameter bit JOIN_OUTER   = 1'b0,     // results and responses of the next channel out join here
  localparam int ENGINES     = 2 * PAIRS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     engine_rst_stage,   // reset pipeline, second stage
  output logic [ENGINES-1:0]       engine_rst_n,

  // Broadcast
  input  logic                     bc0_valid_in,
  input  logic [71:0]              bc0_data_in,
  input  logic                     bc1_valid_in,
  input  logic [71:0]              bc1_data_in,
  output logic [ENGINES-1:0]       engine_bc0_valid,
  output logic [ENGINES-1:0][71:0] engine_bc0_data,
  output logic [ENGINES-1:0]       engine_bc1_valid,
  output logic [ENGINES-1:0][71:0] engine_bc1_data,

  // Jets and page release
  input  logic [ENGINES-1:0]       jet_valid_in,
  input  logic [63:0]              jet_data_in,
  output logic [ENGINES-1:0]       engine_jet_valid,
  output logic [ENGINES-1:0][63:0] engine_jet_data,
  input  logic [ENGINES-1:0]       engine_jet_credit,
  output logic [ENGINES-1:0]       jet_credit,
  input  logic [ENGINES-1:0][1:0]  engine_page_release,
  output logic [ENGINES-1:0][1:0]  page_release,

  // Results
  input  logic [ENGINES-1:0]       engine_score_valid,
  input  logic [ENGINES-1:0][62:0] engine_score_data,
  output logic                     result_valid,
  output logic [2:0]               result_engine,
  output logic [62:0]              result_data,
  input  logic                     outer_result_valid,
  input  logic [2:0]               outer_result_engine,
  input  logic [62:0]              outer_result_data,
  input  logic [ENGINES-1:0]       score_credit_in,
  output logic [ENGINES-1:0]       engine_score_credit,

  // Configuration
  input  logic                     cfg_bus_valid,
  input  logic [15:0]              cfg_bus_data,
  output logic [ENGINES-1:0]       engine_cfg_valid,
  output logic [ENGINES-1:0]       engine_cfg_we,
  output logic [ENGINES-1:0][9:0]  engine_cfg_addr,
  output logic [ENGINES-1:0][31:0] engine_cfg_wdata,
  input  logic [ENGINES-1:0]       engine_cfg_ack,
  input  logic [ENGINES-1:0][31:0] engine_cfg_rdata,
  output logic                     cfg_done,
  output logic [31:0]              cfg_rdata,
  input  logic                     outer_cfg_done,
  input  logic [31:0]              outer_cfg_rdata
);

  logic [ENGINES-1:0]       score_valid_q;
  logic [ENGINES-1:0][62:0] score_data_q;
  logic                     merged_valid;
  logic [2:0]               merged_engine;
  logic [62:0]              merged_data;
  logic                     cfg_we;
  logic [9:0]               cfg_addr;
  logic [31:0]              cfg_wdata;
  logic                     cfg_finished;
  logic [31:0]              cfg_merged_rdata;

  // PAIR REGISTERS
  // The two engines of a pair face each other across the channel and share one copy. Each copy
  // is its own instance, so that it is placed beside its pair and not merged with another.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic        rst_q;
    logic        bc0_valid_q;
    logic [71:0] bc0_data_q;
    logic        bc1_valid_q;
    logic [71:0] bc1_data_q;
    logic [63:0] jet_data_q;

    djt_pair_stage u_pair_stage (
      .clk              (clk),
      .rst_n            (rst_n),
      .engine_rst_stage (engine_rst_stage),
      .bc0_valid_in     (bc0_valid_in),
      .bc0_data_in      (bc0_data_in),
      .bc1_valid_in     (bc1_valid_in),
      .bc1_data_in      (bc1_data_in),
      .jet_data_in      (jet_data_in),
      .engine_rst_n     (rst_q),
      .bc0_valid        (bc0_valid_q),
      .bc0_data         (bc0_data_q),
      .bc1_valid        (bc1_valid_q),
      .bc1_data         (bc1_data_q),
      .jet_data         (jet_data_q)
    );

    for (genvar side = 0; side < 2; side++) begin : g_side
      assign engine_rst_n[2*pair+side]     = rst_q;
      assign engine_bc0_valid[2*pair+side] = bc0_valid_q;
      assign engine_bc0_data[2*pair+side]  = bc0_data_q;
      assign engine_bc1_valid[2*pair+side] = bc1_valid_q;
      assign engine_bc1_data[2*pair+side]  = bc1_data_q;
      assign engine_jet_data[2*pair+side]  = jet_data_q;
    end
  end

  // ENGINE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_jet_valid    <= '0;
      engine_score_credit <= '0;
      jet_credit          <= '0;
      page_release        <= '0;
      score_valid_q       <= '0;
    end else begin
      engine_jet_valid    <= jet_valid_in;
      engine_score_credit <= score_credit_in;
      jet_credit          <= engine_jet_credit;
      page_release        <= engine_page_release;
      score_valid_q       <= engine_score_valid;
    end
  end

  always_ff @(posedge clk) begin
    score_data_q <= engine_score_data;
  end

  // RESULT MERGE
  // Engines send only in their own slots, so at most one valid is set and an OR merges them.
  assign merged_valid = |score_valid_q;

  always_comb begin
    merged_engine = 3'd0;
    merged_data   = '0;
    for (int k = 0; k < ENGINES; k++) begin
      merged_engine = merged_engine | ({3{score_valid_q[k]}} & 3'(FIRST_ENGINE + k));
      merged_data   = merged_data | ({63{score_valid_q[k]}} & score_data_q[k]);
    end
  end

  // A forwarding channel has no spine register of its own. Its merge runs on within the
  // cycle to the spine register of the next channel in, so that its results pass exactly as
  // many registers as the others on their way to the hub.
  if (FORWARD) begin : g_forward_result
    assign result_valid  = merged_valid;
    assign result_engine = merged_engine;
    assign result_data   = merged_data;
  end else if (JOIN_OUTER) begin : g_joined_result
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_valid <= 1'b0;
      end else begin
        result_valid <= merged_valid || outer_result_valid;
      end
    end

    always_ff @(posedge clk) begin
      result_engine <= merged_engine | outer_result_engine;
      result_data   <= merged_data | outer_result_data;
    end
  end else begin : g_result
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_valid <= 1'b0;
      end else begin
        result_valid <= merged_valid;
      end
    end

    always_ff @(posedge clk) begin
      result_engine <= merged_engine;
      result_data   <= merged_data;
    end
  end

  // CONFIGURATION
  djt_cfg_receiver #(
    .ENGINES      (ENGINES),
    .FIRST_ENGINE (FIRST_ENGINE)
  ) u_cfg_receiver (
    .clk        (clk),
    .rst_n      (rst_n),
    .bus_valid  (cfg_bus_valid),
    .bus_data   (cfg_bus_data),
    .cfg_valid  (engine_cfg_valid),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (engine_cfg_ack),
    .cfg_rdata  (engine_cfg_rdata),
    .done       (cfg_finished),
    .rdata      (cfg_merged_rdata)
  );

  for (genvar k = 0; k < ENGINES; k++) begin : g_cfg
    assign engine_cfg_we[k]    = cfg_we;
    assign engine_cfg_addr[k]  = cfg_addr;
    assign engine_cfg_wdata[k] = cfg_wdata;
  end

  // CONFIGURATION RESPONSE
  // Both channels finish every access, but not always in the same cycle, so a joining
  // channel remembers which has finished and reports once both have.
  if (FORWARD) begin : g_forward_response
    assign cfg_done  = cfg_finished;
    assign cfg_rdata = cfg_merged_rdata;
  end else if (JOIN_OUTER) begin : g_joined_response
    logic own_seen;
    logic outer_seen;
    logic own_finished;
    logic outer_finished;
    logic both_finished;

    assign own_finished   = own_seen || cfg_finished;
    assign outer_finished = outer_seen || outer_cfg_done;
    assign both_finished  = own_finished && outer_finished;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        own_seen   <= 1'b0;
        outer_seen <= 1'b0;
        cfg_done   <= 1'b0;
      end else begin
        own_seen   <= own_finished && !both_finished;
        outer_seen <= outer_finished && !both_finished;
        cfg_done   <= both_finished;
      end
    end

    always_ff @(posedge clk) begin
      cfg_rdata <= cfg_merged_rdata | outer_cfg_rdata;
    end
  end else begin : g_response
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_done <= 1'b0;
      end else begin
        cfg_done <= cfg_finished;
      end
    end

    always_ff @(posedge clk) begin
      cfg_rdata <= cfg_merged_rdata;
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  logic checks_armed;

  djt_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  if (JOIN_OUTER) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !(merged_valid && outer_result_valid));
  end
`endif

endmodule
