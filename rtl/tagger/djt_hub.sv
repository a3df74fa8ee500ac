// Hub: jet dispatch, result output, hub registers, configuration master and resets.
module djt_hub (
  input  logic             clk,
  input  logic             rst_n,               // reset pin
  input  logic             scan_en,
  output logic             core_rst_n,
  output logic             engine_rst_stage,

  // Jet port and dispatch
  input  logic             jet_valid,
  output logic             jet_ready,
  input  logic [63:0]      jet_data,
  output logic [7:0]       dispatch_valid,
  output logic [63:0]      dispatch_data,
  input  logic [7:0]       jet_credit,
  output logic             credits_done,

  // Results
  input  logic [1:0]       result_valid,
  input  logic [1:0][2:0]  result_engine,
  input  logic [1:0][62:0] result_data,
  output logic [7:0]       score_credit,
  output logic             tag_valid,
  input  logic             tag_ready,
  output logic [63:0]      tag_data,

  // Configuration bus
  output logic             cfg_bus_valid,
  output logic [15:0]      cfg_bus_data,
  input  logic [1:0]       cfg_done,
  input  logic [1:0][31:0] cfg_rdata,

  // Register bridge
  input  logic             bridge_req,
  input  logic             bridge_we,
  input  logic [15:0]      bridge_addr,
  input  logic [31:0]      bridge_wdata,
  output logic             bridge_ack,
  output logic             bridge_busy,
  output logic [31:0]      bridge_rdata,

  // Realignment
  input  logic             target_valid,
  input  logic [7:0]       target_event,
  input  logic             aligned,
  input  logic [15:0]      realign_drops,
  output logic             jet_align_waiting,
  output logic [7:0]       jet_align_event,
  output logic             jet_align_running,
  output logic             jet_align_dropped
);

  logic             jet_head_valid;
  logic [63:0]      jet_head_data;
  logic             jet_head_take;
  logic [7:0][15:0] threshold;
  logic             access_start;
  logic             access_we;
  logic [15:0]      access_addr;
  logic [31:0]      access_wdata;
  logic             access_done;

  djt_reset_ctrl u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_rst_n       (core_rst_n),
    .engine_rst_stage (engine_rst_stage)
  );

  // JETS
  djt_ingress #(
    .WIDTH (64)
  ) u_jet_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start         (credits_done),
    .port_valid    (jet_valid),
    .port_ready    (jet_ready),
    .port_data     (jet_data),
    .head_valid    (jet_head_valid),
    .head_data     (jet_head_data),
    .head_take     (jet_head_take),
    .target_valid  (target_valid),
    .target_event  (target_event),
    .align_waiting (jet_align_waiting),
    .align_event   (jet_align_event),
    .align_running (jet_align_running),
    .align_dropped (jet_align_dropped)
  );

  djt_dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .head_valid   (jet_head_valid),
    .head_data    (jet_head_data),
    .head_take    (jet_head_take),
    .jet_valid    (dispatch_valid),
    .jet_data     (dispatch_data),
    .jet_credit   (jet_credit),
    .credits_done (credits_done)
  );

  // RESULTS
  djt_result u_result (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_engine (result_engine),
    .result_data   (result_data),
    .threshold     (threshold),
    .tag_valid     (tag_valid),
    .tag_ready     (tag_ready),
    .tag_data      (tag_data),
    .score_credit  (score_credit)
  );

  // REGISTERS
  djt_bridge_core u_bridge_core (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .tagger_ready (credits_done),
    .bridge_req   (bridge_req),
    .bridge_we    (bridge_we),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_busy  (bridge_busy),
    .start        (access_start),
    .we           (access_we),
    .addr         (access_addr),
    .wdata        (access_wdata),
    .done         (access_done)
  );

  djt_config_master u_config (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (access_start),
    .we            (access_we),
    .addr          (access_addr),
    .wdata         (access_wdata),
    .done          (access_done),
    .rdata         (bridge_rdata),
    .aligned       (aligned),
    .realign_drops (realign_drops),
    .threshold     (threshold),
    .bus_valid     (cfg_bus_valid),
    .bus_data      (cfg_bus_data),
    .channel_done  (cfg_done),
    .channel_rdata (cfg_rdata)
  );

endmodule
