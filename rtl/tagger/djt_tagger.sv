// Top level of the displaced-track jet tagger.
module djt_tagger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        trk0_valid,
  output logic        trk0_ready,
  input  logic [95:0] trk0_data,
  input  logic        trk1_valid,
  output logic        trk1_ready,
  input  logic [95:0] trk1_data,

  input  logic        jet_valid,
  output logic        jet_ready,
  input  logic [63:0] jet_data,

  output logic        tag_valid,
  input  logic        tag_ready,
  output logic [63:0] tag_data,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic engine_rst_stage;

  // INGRESS AND TRIM
  logic        credits_done;
  logic        head0_valid;
  logic [95:0] head0_data;
  logic        head1_valid;
  logic [95:0] head1_data;
  logic        take0;
  logic        take1;
  logic        trim0_valid;
  logic [71:0] trim0_data;
  logic        trim1_valid;
  logic [71:0] trim1_data;

  // REALIGNMENT
  logic [2:0]      align_waiting;
  logic [2:0][7:0] align_event;
  logic [2:0]      align_running;
  logic [2:0]      align_dropped;
  logic            target_valid;
  logic [7:0]      target_event;
  logic            aligned;
  logic [15:0]     realign_drops;

  // BROADCAST SPINE
  logic              spine_a_bc0_valid;
  logic [71:0]       spine_a_bc0_data;
  logic              spine_a_bc1_valid;
  logic [71:0]       spine_a_bc1_data;
  logic [3:1]        spine_b_bc0_valid;
  logic [3:1][71:0]  spine_b_bc0_data;
  logic [3:1]        spine_b_bc1_valid;
  logic [3:1][71:0]  spine_b_bc1_data;

  // HUB TO CHANNELS
  logic [7:0]        dispatch_jet_valid;
  logic [63:0]       dispatch_jet_data;
  logic [7:0]        jet_credit;
  logic [7:0][1:0]   page_release;
  logic [7:0]        score_credit;
  logic [1:0]        result_valid;          // channel 1, and channels 2 and 3 merged
  logic [1:0][2:0]   result_engine;
  logic [1:0][62:0]  result_data;
  logic              cfg_bus_valid;
  logic [15:0]       cfg_bus_data;
  logic [1:0]        cfg_done;
  logic [1:0][31:0]  cfg_rdata;

  // CHANNEL 3 TO CHANNEL 2
  logic              outer_result_valid;
  logic [2:0]        outer_result_engine;
  logic [62:0]       outer_result_data;
  logic              outer_cfg_done;
  logic [31:0]       outer_cfg_rdata;

  // REGISTER BRIDGE
  logic        bridge_req;
  logic        bridge_we;
  logic [15:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic        bridge_busy;
  logic [31:0] bridge_rdata;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;

  // ENGINE PINS
  logic [7:0]        engine_rst_n;
  logic [7:0]        engine_bc0_valid;
  logic [7:0][71:0]  engine_bc0_data;
  logic [7:0]        engine_bc1_valid;
  logic [7:0][71:0]  engine_bc1_data;
  logic [7:0][1:0]   engine_page_release;
  logic [7:0]        engine_jet_valid;
  logic [7:0][63:0]  engine_jet_data;
  logic [7:0]        engine_jet_credit;
  logic [7:0]        engine_score_valid;
  logic [7:0][62:0]  engine_score_data;
  logic [7:0]        engine_score_credit;
  logic [7:0]        engine_cfg_valid;
  logic [7:0]        engine_cfg_we;
  logic [7:0][9:0]   engine_cfg_addr;
  logic [7:0][31:0]  engine_cfg_wdata;
  logic [7:0]        engine_cfg_ack;
  logic [7:0][31:0]  engine_cfg_rdata;

  // PORT OUTPUTS
  assign reg_ack   = reg_ack_q;
  assign reg_rdata = reg_rdata_q;
  assign scan_out  = 5'b0;

  // TRACK INGRESS
  djt_ingress #(
    .WIDTH (96)
  ) u_ingress_0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start         (credits_done),
    .port_valid    (trk0_valid),
    .port_ready    (trk0_ready),
    .port_data     (trk0_data),
    .head_valid    (head0_valid),
    .head_data     (head0_data),
    .head_take     (take0),
    .target_valid  (target_valid),
    .target_event  (target_event),
    .align_waiting (align_waiting[0]),
    .align_event   (align_event[0]),
    .align_running (align_running[0]),
    .align_dropped (align_dropped[0])
  );

  djt_ingress #(
    .WIDTH (96)
  ) u_ingress_1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start         (credits_done),
    .port_valid    (trk1_valid),
    .port_ready    (trk1_ready),
    .port_data     (trk1_data),
    .head_valid    (head1_valid),
    .head_data     (head1_data),
    .head_take     (take1),
    .target_valid  (target_valid),
    .target_event  (target_event),
    .align_waiting (align_waiting[1]),
    .align_event   (align_event[1]),
    .align_running (align_running[1]),
    .align_dropped (align_dropped[1])
  );

  djt_event_gate u_event_gate (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .head0_valid  (head0_valid),
    .head0_event  (head0_data[94:87]),
    .take0        (take0),
    .head1_valid  (head1_valid),
    .head1_event  (head1_data[94:87]),
    .take1        (take1),
    .page_release (page_release)
  );

  djt_trim u_trim_0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .take     (take0),
    .word     (head0_data),
    .bc_valid (trim0_valid),
    .bc_data  (trim0_data)
  );

  djt_trim u_trim_1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .take     (take1),
    .word     (head1_data),
    .bc_valid (trim1_valid),
    .bc_data  (trim1_data)
  );

  djt_realign u_realign (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .stream_waiting (align_waiting),
    .stream_event   (align_event),
    .stream_running (align_running),
    .stream_dropped (align_dropped),
    .target_valid   (target_valid),
    .target_event   (target_event),
    .aligned        (aligned),
    .drop_count     (realign_drops)
  );

  // BROADCAST SPINE
  djt_spine_stage u_spine_a (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bc0_valid_in (trim0_valid),
    .bc0_data_in  (trim0_data),
    .bc1_valid_in (trim1_valid),
    .bc1_data_in  (trim1_data),
    .bc0_valid    (spine_a_bc0_valid),
    .bc0_data     (spine_a_bc0_data),
    .bc1_valid    (spine_a_bc1_valid),
    .bc1_data     (spine_a_bc1_data)
  );

  djt_spine_stage u_spine_b_1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bc0_valid_in (spine_a_bc0_valid),
    .bc0_data_in  (spine_a_bc0_data),
    .bc1_valid_in (spine_a_bc1_valid),
    .bc1_data_in  (spine_a_bc1_data),
    .bc0_valid    (spine_b_bc0_valid[1]),
    .bc0_data     (spine_b_bc0_data[1]),
    .bc1_valid    (spine_b_bc1_valid[1]),
    .bc1_data     (spine_b_bc1_data[1])
  );

  djt_spine_stage u_spine_b_2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bc0_valid_in (spine_a_bc0_valid),
    .bc0_data_in  (spine_a_bc0_data),
    .bc1_valid_in (spine_a_bc1_valid),
    .bc1_data_in  (spine_a_bc1_data),
    .bc0_valid    (spine_b_bc0_valid[2]),
    .bc0_data     (spine_b_bc0_data[2]),
    .bc1_valid    (spine_b_bc1_valid[2]),
    .bc1_data     (spine_b_bc1_data[2])
  );

  djt_spine_stage u_spine_b_3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bc0_valid_in (spine_a_bc0_valid),
    .bc0_data_in  (spine_a_bc0_data),
    .bc1_valid_in (spine_a_bc1_valid),
    .bc1_data_in  (spine_a_bc1_data),
    .bc0_valid    (spine_b_bc0_valid[3]),
    .bc0_data     (spine_b_bc0_data[3]),
    .bc1_valid    (spine_b_bc1_valid[3]),
    .bc1_data     (spine_b_bc1_data[3])
  );

  // CHANNELS
  djt_channel #(
    .PAIRS        (2),
    .FIRST_ENGINE (0)
  ) u_channel_1 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .engine_rst_stage    (engine_rst_stage),
    .engine_rst_n        (engine_rst_n[3:0]),
    .bc0_valid_in        (spine_b_bc0_valid[1]),
    .bc0_data_in         (spine_b_bc0_data[1]),
    .bc1_valid_in        (spine_b_bc1_valid[1]),
    .bc1_data_in         (spine_b_bc1_data[1]),
    .engine_bc0_valid    (engine_bc0_valid[3:0]),
    .engine_bc0_data     (engine_bc0_data[3:0]),
    .engine_bc1_valid    (engine_bc1_valid[3:0]),
    .engine_bc1_data     (engine_bc1_data[3:0]),
    .jet_valid_in        (dispatch_jet_valid[3:0]),
    .jet_data_in         (dispatch_jet_data),
    .engine_jet_valid    (engine_jet_valid[3:0]),
    .engine_jet_data     (engine_jet_data[3:0]),
    .engine_jet_credit   (engine_jet_credit[3:0]),
    .jet_credit          (jet_credit[3:0]),
    .engine_page_release (engine_page_release[3:0]),
    .page_release        (page_release[3:0]),
    .engine_score_valid  (engine_score_valid[3:0]),
    .engine_score_data   (engine_score_data[3:0]),
    .result_valid        (result_valid[0]),
    .result_engine       (result_engine[0]),
    .result_data         (result_data[0]),
    .outer_result_valid  (1'b0),
    .outer_result_engine (3'd0),
    .outer_result_data   (63'd0),
    .score_credit_in     (score_credit[3:0]),
    .engine_score_credit (engine_score_credit[3:0]),
    .cfg_bus_valid       (cfg_bus_valid),
    .cfg_bus_data        (cfg_bus_data),
    .engine_cfg_valid    (engine_cfg_valid[3:0]),
    .engine_cfg_we       (engine_cfg_we[3:0]),
    .engine_cfg_addr     (engine_cfg_addr[3:0]),
    .engine_cfg_wdata    (engine_cfg_wdata[3:0]),
    .engine_cfg_ack      (engine_cfg_ack[3:0]),
    .engine_cfg_rdata    (engine_cfg_rdata[3:0]),
    .cfg_done            (cfg_done[0]),
    .cfg_rdata           (cfg_rdata[0]),
    .outer_cfg_done      (1'b0),
    .outer_cfg_rdata     (32'd0)
  );

  djt_channel #(
    .PAIRS        (1),
    .FIRST_ENGINE (4),
    .JOIN_OUTER   (1'b1)
  ) u_channel_2 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .engine_rst_stage    (engine_rst_stage),
    .engine_rst_n        (engine_rst_n[5:4]),
    .bc0_valid_in        (spine_b_bc0_valid[2]),
    .bc0_data_in         (spine_b_bc0_data[2]),
    .bc1_valid_in        (spine_b_bc1_valid[2]),
    .bc1_data_in         (spine_b_bc1_data[2]),
    .engine_bc0_valid    (engine_bc0_valid[5:4]),
    .engine_bc0_data     (engine_bc0_data[5:4]),
    .engine_bc1_valid    (engine_bc1_valid[5:4]),
    .engine_bc1_data     (engine_bc1_data[5:4]),
    .jet_valid_in        (dispatch_jet_valid[5:4]),
    .jet_data_in         (dispatch_jet_data),
    .engine_jet_valid    (engine_jet_valid[5:4]),
    .engine_jet_data     (engine_jet_data[5:4]),
    .engine_jet_credit   (engine_jet_credit[5:4]),
    .jet_credit          (jet_credit[5:4]),
    .engine_page_release (engine_page_release[5:4]),
    .page_release        (page_release[5:4]),
    .engine_score_valid  (engine_score_valid[5:4]),
    .engine_score_data   (engine_score_data[5:4]),
    .result_valid        (result_valid[1]),
    .result_engine       (result_engine[1]),
    .result_data         (result_data[1]),
    .outer_result_valid  (outer_result_valid),
    .outer_result_engine (outer_result_engine),
    .outer_result_data   (outer_result_data),
    .score_credit_in     (score_credit[5:4]),
    .engine_score_credit (engine_score_credit[5:4]),
    .cfg_bus_valid       (cfg_bus_valid),
    .cfg_bus_data        (cfg_bus_data),
    .engine_cfg_valid    (engine_cfg_valid[5:4]),
    .engine_cfg_we       (engine_cfg_we[5:4]),
    .engine_cfg_addr     (engine_cfg_addr[5:4]),
    .engine_cfg_wdata    (engine_cfg_wdata[5:4]),
    .engine_cfg_ack      (engine_cfg_ack[5:4]),
    .engine_cfg_rdata    (engine_cfg_rdata[5:4]),
    .cfg_done            (cfg_done[1]),
    .cfg_rdata           (cfg_rdata[1]),
    .outer_cfg_done      (outer_cfg_done),
    .outer_cfg_rdata     (outer_cfg_rdata)
  );

  // Channel 3 sends its results and responses through channel 2, to keep one bus of each on
  // the spine between channel 2 and the hub.
  djt_channel #(
    .PAIRS        (1),
    .FIRST_ENGINE (6),
    .FORWARD      (1'b1)
  ) u_channel_3 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .engine_rst_stage    (engine_rst_stage),
    .engine_rst_n        (engine_rst_n[7:6]),
    .bc0_valid_in        (spine_b_bc0_valid[3]),
    .bc0_data_in         (spine_b_bc0_data[3]),
    .bc1_valid_in        (spine_b_bc1_valid[3]),
    .bc1_data_in         (spine_b_bc1_data[3]),
    .engine_bc0_valid    (engine_bc0_valid[7:6]),
    .engine_bc0_data     (engine_bc0_data[7:6]),
    .engine_bc1_valid    (engine_bc1_valid[7:6]),
    .engine_bc1_data     (engine_bc1_data[7:6]),
    .jet_valid_in        (dispatch_jet_valid[7:6]),
    .jet_data_in         (dispatch_jet_data),
    .engine_jet_valid    (engine_jet_valid[7:6]),
    .engine_jet_data     (engine_jet_data[7:6]),
    .engine_jet_credit   (engine_jet_credit[7:6]),
    .jet_credit          (jet_credit[7:6]),
    .engine_page_release (engine_page_release[7:6]),
    .page_release        (page_release[7:6]),
    .engine_score_valid  (engine_score_valid[7:6]),
    .engine_score_data   (engine_score_data[7:6]),
    .result_valid        (outer_result_valid),
    .result_engine       (outer_result_engine),
    .result_data         (outer_result_data),
    .outer_result_valid  (1'b0),
    .outer_result_engine (3'd0),
    .outer_result_data   (63'd0),
    .score_credit_in     (score_credit[7:6]),
    .engine_score_credit (engine_score_credit[7:6]),
    .cfg_bus_valid       (cfg_bus_valid),
    .cfg_bus_data        (cfg_bus_data),
    .engine_cfg_valid    (engine_cfg_valid[7:6]),
    .engine_cfg_we       (engine_cfg_we[7:6]),
    .engine_cfg_addr     (engine_cfg_addr[7:6]),
    .engine_cfg_wdata    (engine_cfg_wdata[7:6]),
    .engine_cfg_ack      (engine_cfg_ack[7:6]),
    .engine_cfg_rdata    (engine_cfg_rdata[7:6]),
    .cfg_done            (outer_cfg_done),
    .cfg_rdata           (outer_cfg_rdata),
    .outer_cfg_done      (1'b0),
    .outer_cfg_rdata     (32'd0)
  );

  // HUB
  djt_hub u_hub (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .core_rst_n        (core_rst_n),
    .engine_rst_stage  (engine_rst_stage),
    .jet_valid         (jet_valid),
    .jet_ready         (jet_ready),
    .jet_data          (jet_data),
    .dispatch_valid    (dispatch_jet_valid),
    .dispatch_data     (dispatch_jet_data),
    .jet_credit        (jet_credit),
    .credits_done      (credits_done),
    .result_valid      (result_valid),
    .result_engine     (result_engine),
    .result_data       (result_data),
    .score_credit      (score_credit),
    .tag_valid         (tag_valid),
    .tag_ready         (tag_ready),
    .tag_data          (tag_data),
    .cfg_bus_valid     (cfg_bus_valid),
    .cfg_bus_data      (cfg_bus_data),
    .cfg_done          (cfg_done),
    .cfg_rdata         (cfg_rdata),
    .bridge_req        (bridge_req),
    .bridge_we         (bridge_we),
    .bridge_addr       (bridge_addr),
    .bridge_wdata      (bridge_wdata),
    .bridge_ack        (bridge_ack),
    .bridge_busy       (bridge_busy),
    .bridge_rdata      (bridge_rdata),
    .target_valid      (target_valid),
    .target_event      (target_event),
    .aligned           (aligned),
    .realign_drops     (realign_drops),
    .jet_align_waiting (align_waiting[2]),
    .jet_align_event   (align_event[2]),
    .jet_align_running (align_running[2]),
    .jet_align_dropped (align_dropped[2])
  );

  djt_bridge_reg u_bridge_reg (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .rst_n       (rst_n),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack_q),
    .reg_rdata   (reg_rdata_q),
    .bridge_req  (bridge_req),
    .bridge_we   (bridge_we),
    .bridge_addr (bridge_addr),
    .bridge_wdata(bridge_wdata),
    .bridge_ack  (bridge_ack),
    .bridge_busy (bridge_busy),
    .core_rdata  (bridge_rdata)
  );

  // ENGINES
  djt_engine u_engine_0 (
    .clk          (clk),
    .rst_n        (engine_rst_n[0]),
    .sector_id    (3'd0),
    .bc0_valid    (engine_bc0_valid[0]),
    .bc0_data     (engine_bc0_data[0]),
    .bc1_valid    (engine_bc1_valid[0]),
    .bc1_data     (engine_bc1_data[0]),
    .page_release (engine_page_release[0]),
    .jet_valid    (engine_jet_valid[0]),
    .jet_data     (engine_jet_data[0]),
    .jet_credit   (engine_jet_credit[0]),
    .score_valid  (engine_score_valid[0]),
    .score_data   (engine_score_data[0]),
    .score_credit (engine_score_credit[0]),
    .cfg_valid    (engine_cfg_valid[0]),
    .cfg_we       (engine_cfg_we[0]),
    .cfg_addr     (engine_cfg_addr[0]),
    .cfg_wdata    (engine_cfg_wdata[0]),
    .cfg_ack      (engine_cfg_ack[0]),
    .cfg_rdata    (engine_cfg_rdata[0]),
    .scan_en      (scan_en),
    .scan_in      (4'b0),
    .scan_out     ()
  );

  djt_engine u_engine_1 (
    .clk          (clk),
    .rst_n        (engine_rst_n[1]),
    .sector_id    (3'd1),
    .bc0_valid    (engine_bc0_valid[1]),
    .bc0_data     (engine_bc0_data[1]),
    .bc1_valid    (engine_bc1_valid[1]),
    .bc1_data     (engine_bc1_data[1]),
    .page_release (engine_page_release[1]),
    .jet_valid    (engine_jet_valid[1]),
    .jet_data     (engine_jet_data[1]),
    .jet_credit   (engine_jet_credit[1]),
    .score_valid  (engine_score_valid[1]),
    .score_data   (engine_score_data[1]),
    .score_credit (engine_score_credit[1]),
    .cfg_valid    (engine_cfg_valid[1]),
    .cfg_we       (engine_cfg_we[1]),
    .cfg_addr     (engine_cfg_addr[1]),
    .cfg_wdata    (engine_cfg_wdata[1]),
    .cfg_ack      (engine_cfg_ack[1]),
    .cfg_rdata    (engine_cfg_rdata[1]),
    .scan_en      (scan_en),
    .scan_in      (4'b0),
    .scan_out     ()
  );

  djt_engine u_engine_2 (
    .clk          (clk),
    .rst_n        (engine_rst_n[2]),
    .sector_id    (3'd2),
    .bc0_valid    (engine_bc0_valid[2]),
    .bc0_data     (engine_bc0_data[2]),
    .bc1_valid    (engine_bc1_valid[2]),
    .bc1_data     (engine_bc1_data[2]),
    .page_release (engine_page_release[2]),
    .jet_valid    (engine_jet_valid[2]),
    .jet_data     (engine_jet_data[2]),
    .jet_credit   (engine_jet_credit[2]),
    .score_valid  (engine_score_valid[2]),
    .score_data   (engine_score_data[2]),
    .score_credit (engine_score_credit[2]),
    .cfg_valid    (engine_cfg_valid[2]),
    .cfg_we       (engine_cfg_we[2]),
    .cfg_addr     (engine_cfg_addr[2]),
    .cfg_wdata    (engine_cfg_wdata[2]),
    .cfg_ack      (engine_cfg_ack[2]),
    .cfg_rdata    (engine_cfg_rdata[2]),
    .scan_en      (scan_en),
    .scan_in      (4'b0),
    .scan_out     ()
  );

  djt_engine u_engine_3 (
    .clk          (clk),
    .rst_n        (engine_rst_n[3]),
    .sector_id    (3'd3),
    .bc0_valid    (engine_bc0_valid[3]),
    .bc0_data     (engine_bc0_data[3]),
    .bc1_valid    (engine_bc1_valid[3]),
    .bc1_data     (engine_bc1_data[3]),
    .page_release (engine_page_release[3]),
    .jet_valid    (engine_jet_valid[3]),
    .jet_data     (engine_jet_data[3]),
    .jet_credit   (engine_jet_credit[3]),
    .score_valid  (engine_score_valid[3]),
    .score_data   (engine_score_data[3]),
    .score_credit (engine_score_credit[3]),
    .cfg_valid    (engine_cfg_valid[3]),
    .cfg_we       (engine_cfg_we[3]),
    .cfg_addr     (engine_cfg_addr[3]),
    .cfg_wdata    (engine_cfg_wdata[3]),
    .cfg_ack      (engine_cfg_ack[3]),
    .cfg_rdata    (engine_cfg_rdata[3]),
    .scan_en      (scan_en),
    .scan_in      (4'b0),
    .scan_out     ()
  );

  djt_engine u_engine_4 (
    .clk          (clk),
    .rst_n        (engine_rst_n[4]),
    .sector_id    (3'd4),
    .bc0_valid    (engine_bc0_valid[4]),
    .bc0_data     (engine_bc0_data[4]),
    .bc1_valid    (engine_bc1_valid[4]),
    .bc1_data     (engine_bc1_data[4]),
    .page_release (engine_page_release[4]),
    .jet_valid    (engine_jet_valid[4]),
    .jet_data     (engine_jet_data[4]),
    .jet_credit   (engine_jet_credit[4]),
    .score_valid  (engine_score_valid[4]),
    .score_data   (engine_score_data[4]),
    .score_credit (engine_score_credit[4]),
    .cfg_valid    (engine_cfg_valid[4]),
    .cfg_we       (engine_cfg_we[4]),
    .cfg_addr     (engine_cfg_addr[4]),
    .cfg_wdata    (engine_cfg_wdata[4]),
    .cfg_ack      (engine_cfg_ack[4]),
    .cfg_rdata    (engine_cfg_rdata[4]),
    .scan_en      (scan_en),
    .scan_in      (4'b0),
    .scan_out     ()
  );

  djt_engine u_engine_5 (
    .clk          (clk),
    .rst_n        (engine_rst_n[5]),
    .sector_id    (3'd5),
    .bc0_valid    (engine_bc0_valid[5]),
    .bc0_data     (engine_bc0_data[5]),
    .bc1_valid    (engine_bc1_valid[5]),
    .bc1_data     (engine_bc1_data[5]),
    .page_release (engine_page_release[5]),
    .jet_valid    (engine_jet_valid[5]),
    .jet_data     (engine_jet_data[5]),
    .jet_credit   (engine_jet_credit[5]),
    .score_valid  (engine_score_valid[5]),
    .score_data   (engine_score_data[5]),
    .score_credit (engine_score_credit[5]),
    .cfg_valid    (engine_cfg_valid[5]),
    .cfg_we       (engine_cfg_we[5]),
    .cfg_addr     (engine_cfg_addr[5]),
    .cfg_wdata    (engine_cfg_wdata[5]),
    .cfg_ack      (engine_cfg_ack[5]),
    .cfg_rdata    (engine_cfg_rdata[5]),
    .scan_en      (scan_en),
    .scan_in      (4'b0),
    .scan_out     ()
  );

  djt_engine u_engine_6 (
    .clk          (clk),
    .rst_n        (engine_rst_n[6]),
    .sector_id    (3'd6),
    .bc0_valid    (engine_bc0_valid[6]),
    .bc0_data     (engine_bc0_data[6]),
    .bc1_valid    (engine_bc1_valid[6]),
    .bc1_data     (engine_bc1_data[6]),
    .page_release (engine_page_release[6]),
    .jet_valid    (engine_jet_valid[6]),
    .jet_data     (engine_jet_data[6]),
    .jet_credit   (engine_jet_credit[6]),
    .score_valid  (engine_score_valid[6]),
    .score_data   (engine_score_data[6]),
    .score_credit (engine_score_credit[6]),
    .cfg_valid    (engine_cfg_valid[6]),
    .cfg_we       (engine_cfg_we[6]),
    .cfg_addr     (engine_cfg_addr[6]),
    .cfg_wdata    (engine_cfg_wdata[6]),
    .cfg_ack      (engine_cfg_ack[6]),
    .cfg_rdata    (engine_cfg_rdata[6]),
    .scan_en      (scan_en),
    .scan_in      (4'b0),
    .scan_out     ()
  );

  djt_engine u_engine_7 (
    .clk          (clk),
    .rst_n        (engine_rst_n[7]),
    .sector_id    (3'd7),
    .bc0_valid    (engine_bc0_valid[7]),
    .bc0_data     (engine_bc0_data[7]),
    .bc1_valid    (engine_bc1_valid[7]),
    .bc1_data     (engine_bc1_data[7]),
    .page_release (engine_page_release[7]),
    .jet_valid    (engine_jet_valid[7]),
    .jet_data     (engine_jet_data[7]),
    .jet_credit   (engine_jet_credit[7]),
    .score_valid  (engine_score_valid[7]),
    .score_data   (engine_score_data[7]),
    .score_credit (engine_score_credit[7]),
    .cfg_valid    (engine_cfg_valid[7]),
    .cfg_we       (engine_cfg_we[7]),
    .cfg_addr     (engine_cfg_addr[7]),
    .cfg_wdata    (engine_cfg_wdata[7]),
    .cfg_ack      (engine_cfg_ack[7]),
    .cfg_rdata    (engine_cfg_rdata[7]),
    .scan_en      (scan_en),
    .scan_in      (4'b0),
    .scan_out     ()
  );

  // CHECKS
  // These registers feed only the result latency assertion.
  logic       any_score;
  logic       tag_taken;
  logic [4:0] results_in_flight;
  logic [4:0] score_history;
  logic [2:0] recent_scores;
  logic       no_backlog;

  assign any_score     = |engine_score_valid;
  assign tag_taken     = tag_valid && tag_ready;
  assign recent_scores = 3'(score_history[0]) + 3'(score_history[1]) + 3'(score_history[2])
                       + 3'(score_history[3]) + 3'(score_history[4]);
  assign no_backlog    = results_in_flight == 5'(recent_scores);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      results_in_flight <= '0;
      score_history     <= '0;
    end else begin
      results_in_flight <= results_in_flight + 5'(any_score) - 5'(tag_taken);
      score_history     <= {score_history[3:0], any_score};
    end
  end

`ifndef SYNTHESIS
  logic checks_armed;

  djt_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (core_rst_n),
    .armed (checks_armed)
  );

  assert property (@(posedge clk) disable iff (!core_rst_n || !checks_armed)
    (engine_score_valid & (engine_score_valid - 8'd1)) == 8'd0);

  assert property (@(posedge clk) disable iff (!core_rst_n || !checks_armed)
    engine_rst_n == 8'h00 || engine_rst_n == 8'hFF);

  for (genvar e = 0; e < 8; e++) begin : g_check
    // Broadcast: every engine pin sees a trim register beat exactly three cycles later.
    assert property (@(posedge clk) disable iff (!core_rst_n || !checks_armed)
      engine_bc0_valid[e] == $past(trim0_valid, 3));
    assert property (@(posedge clk) disable iff (!core_rst_n || !checks_armed)
      engine_bc1_valid[e] == $past(trim1_valid, 3));
    assert property (@(posedge clk) disable iff (!core_rst_n || !checks_armed)
      !engine_bc0_valid[e] || engine_bc0_data[e] == $past(trim0_data, 3));
    assert property (@(posedge clk) disable iff (!core_rst_n || !checks_armed)
      !engine_bc1_valid[e] || engine_bc1_data[e] == $past(trim1_data, 3));

    // Result: with no older result waiting and tag_ready high, a score leaves five cycles later.
    assert property (@(posedge clk) disable iff (!core_rst_n || !checks_armed)
      !($past(engine_score_valid[e], 5) && $past(no_backlog, 5)
        && $past(tag_ready, 1) && $past(tag_ready, 2) && $past(tag_ready, 3)
        && $past(tag_ready, 4) && $past(tag_ready, 5))
      || (tag_valid && tag_data[62:0] == $past(engine_score_data[e], 5)));
  end
`endif

endmodule
