// Sector engine: bank write, jet queue, gather, sorter and network.
module djt_engine #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  sector_id,

  input  logic        bc0_valid,
  input  logic [71:0] bc0_data,
  input  logic        bc1_valid,
  input  logic [71:0] bc1_data,
  output logic [1:0]  page_release,

  input  logic        jet_valid,
  input  logic [63:0] jet_data,
  output logic        jet_credit,

  output logic        score_valid,
  output logic [62:0] score_data,
  input  logic        score_credit,

  input  logic        cfg_valid,
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // PIN REGISTERS

  logic            reset_n;
  logic [2:0]      sector;
  logic [1:0]      beat_valid;
  logic [1:0]      beat_eoe;
  logic [1:0]      beat_page;            // event[0]
  logic [1:0]      beat_event1;          // event[1]
  logic [1:0][4:0] beat_route;           // sector, up, down
  logic [1:0][63:0] beat_word;
  logic            jet_in_valid;
  logic [63:0]     jet_in_data;
  logic            score_credit_in;
  logic            cfg_in_valid;
  logic            cfg_in_write;
  logic [9:0]      cfg_in_address;
  logic [31:0]     cfg_in_wdata;

  always_ff @(posedge clk) begin
    reset_n       <= rst_n;
    sector        <= sector_id;
    beat_eoe      <= {bc1_data[71], bc0_data[71]};
    beat_page     <= {bc1_data[69], bc0_data[69]};
    beat_event1   <= {bc1_data[70], bc0_data[70]};
    beat_route[0] <= bc0_data[68:64];
    beat_route[1] <= bc1_data[68:64];
    beat_word[0]  <= bc0_data[63:0];
    beat_word[1]  <= bc1_data[63:0];
    jet_in_data   <= jet_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid      <= 2'b00;
      jet_in_valid    <= 1'b0;
      score_credit_in <= 1'b0;
      cfg_in_valid    <= 1'b0;
    end else begin
      beat_valid      <= {bc1_valid, bc0_valid};
      jet_in_valid    <= jet_valid;
      score_credit_in <= score_credit;
      cfg_in_valid    <= cfg_valid;
    end
  end

  // Held for the whole access, as the next request follows the acknowledge
  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      cfg_in_write   <= cfg_we;
      cfg_in_address <= cfg_addr;
      cfg_in_wdata   <= cfg_wdata;
    end
  end

  // SLOT COUNTER

  logic [2:0] slot_count;
  logic       slot_next;                 // the next cycle is the engine's slot

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_count <= 3'd0;
      slot_next  <= 1'b0;
    end else begin
      slot_count <= slot_count + 3'd1;
      slot_next  <= slot_count + 3'd2 == sector;
    end
  end

  // TRACK BANKS

  logic [3:0]       bank_write;
  logic [3:0][5:0]  bank_write_address;
  logic             bank_read;
  logic [5:0]       bank_read_address;
  logic [3:0][63:0] bank_read_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    djt_bank_ram u_bank (
      .clk           (clk),
      .read_enable   (bank_read),
      .read_address  (bank_read_address),
      .read_data     (bank_read_data[b]),
      .write_enable  (bank_write[b]),
      .write_address (bank_write_address[b]),
      .write_data    (beat_word[b / 2])
    );
  end

  // BANK WRITE AND PAGES

  logic [1:0]           page_free;
  logic [1:0]           page_closed;
  logic [1:0][7:0]      page_tag;
  logic [1:0][1:0][6:0] page_count;
  logic [1:0]           page_trunc;
  logic [1:0]           track_drop;

  djt_bank_write u_bank_write (
    .clk           (clk),
    .reset_n       (reset_n),
    .sector        (sector),
    .beat_valid    (beat_valid),
    .beat_eoe      (beat_eoe),
    .beat_page     (beat_page),
    .beat_event1   (beat_event1),
    .beat_route    (beat_route),
    .beat_tag      ({beat_word[1][7:0], beat_word[0][7:0]}),
    .page_free     (page_free),
    .bank_write    (bank_write),
    .bank_address  (bank_write_address),
    .page_closed   (page_closed),
    .page_tag      (page_tag),
    .page_count    (page_count),
    .page_trunc    (page_trunc),
    .track_drop    (track_drop)
  );

  // JET QUEUE AND PAGE CONTROL

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_pop;
  logic        gather_start;
  logic        gather_page;
  logic        gather_idle;
  logic        gather_reading;
  logic        jet_drop;

  djt_jet_queue u_jet_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .jet_valid  (jet_in_valid),
    .jet_data   (jet_in_data),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .jet_credit (jet_credit)
  );

  djt_page_control u_page_control (
    .clk            (clk),
    .reset_n        (reset_n),
    .head_valid     (head_valid),
    .head_marker    (head_data[63]),
    .head_event     (head_data[62:55]),
    .page_closed    (page_closed),
    .page_tag       (page_tag),
    .gather_idle    (gather_idle),
    .gather_reading (gather_reading),
    .pop            (head_pop),
    .gather_start   (gather_start),
    .gather_page    (gather_page),
    .page_free      (page_free),
    .page_release   (page_release),
    .jet_drop       (jet_drop)
  );

  // GATHER, CONE TEST AND SORTER

  logic [15:0][15:0] bias1;
  logic [15:0][15:0] bias2;
  logic [15:0]       bias3;
  logic [11:0]       shift;
  logic [20:0]       cone_r2;
  logic              input_free;
  logic              shift_valid;
  logic [39:0]       shift_key;
  logic              merge_done;
  logic [46:0]       merge_info;

  djt_gather u_gather (
    .clk            (clk),
    .reset_n        (reset_n),
    .start          (gather_start),
    .start_page     (gather_page),
    .jet            (head_data[62:0]),
    .page_count     (page_count),
    .page_trunc     (page_trunc),
    .cone_r2        (cone_r2),
    .bank_read      (bank_read),
    .bank_address   (bank_read_address),
    .bank_data      (bank_read_data),
    .input_free     (input_free),
    .idle           (gather_idle),
    .reading        (gather_reading),
    .shift_valid    (shift_valid),
    .shift_key      (shift_key),
    .merge_done     (merge_done),
    .merge_info     (merge_info)
  );

  // NETWORK

  logic              weight_request;
  logic              weight_write;
  logic              weight_macro;
  logic [6:0]        weight_row;
  logic [63:0]       weight_wdata;
  logic              weight_done;
  logic [63:0]       weight_rdata;
  logic [1:0]        result_fill;
  logic              result_valid;
  logic [62:0]       result_data;

  djt_network #(
    .LANES (LANES)
  ) u_network (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .slot_next      (slot_next),
    .shift_valid    (shift_valid),
    .shift_key      (shift_key),
    .merge_done     (merge_done),
    .merge_info     (merge_info),
    .input_free     (input_free),
    .bias1          (bias1),
    .bias2          (bias2),
    .bias3          (bias3),
    .shift          (shift),
    .weight_request (weight_request),
    .weight_write   (weight_write),
    .weight_macro   (weight_macro),
    .weight_row     (weight_row),
    .weight_wdata   (weight_wdata),
    .weight_done    (weight_done),
    .weight_rdata   (weight_rdata),
    .result_fill    (result_fill),
    .result_valid   (result_valid),
    .result_data    (result_data)
  );

  // RESULT QUEUE

  logic jet_scored;

  djt_result_queue u_result_queue (
    .clk          (clk),
    .reset_n      (reset_n),
    .slot_next    (slot_next),
    .result_valid (result_valid),
    .result_data  (result_data),
    .score_credit (score_credit_in),
    .fill         (result_fill),
    .score_valid  (score_valid),
    .score_data   (score_data),
    .scored       (jet_scored)
  );

  // CONFIGURATION

  djt_engine_cfg u_cfg (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .access         (cfg_in_valid),
    .write          (cfg_in_write),
    .address        (cfg_in_address),
    .wdata          (cfg_in_wdata),
    .track_drop     (track_drop),
    .jet_drop       (jet_drop),
    .jet_scored     (jet_scored),
    .bias1          (bias1),
    .bias2          (bias2),
    .bias3          (bias3),
    .shift          (shift),
    .cone_r2        (cone_r2),
    .weight_request (weight_request),
    .weight_write   (weight_write),
    .weight_macro   (weight_macro),
    .weight_row     (weight_row),
    .weight_wdata   (weight_wdata),
    .weight_done    (weight_done),
    .weight_rdata   (weight_rdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata)
  );

  // SCAN

  // Chains are stitched by the flow.
  assign scan_out = 4'b0000;

endmodule
