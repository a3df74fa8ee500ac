`timescale 1ns/1ps

module fourstate_engine_tb;

  localparam int RESET_CYCLES = 8;       // minimum low time of the engine's rst_n
  localparam int CHECK_CYCLES = 1000;    // cycles checked after rst_n rises
  localparam int JET_CREDITS  = 8;

  // The engine takes rst_n into its pin register on the first edge and clears its output
  // registers on the second. The top leaves reset three cycles before the engines and
  // samples their outputs meanwhile, so the outputs are judged from the third edge on.
  localparam int RESET_EDGES = 2;

  // PORTS
  logic        clk   = 1'b0;
  logic        rst_n = 1'b0;

  wire  [1:0]  page_release;
  wire         jet_credit;
  wire         score_valid;
  wire  [62:0] score_data;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [3:0]  scan_out;

  djt_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sector_id    (3'd5),
    .bc0_valid    (1'b0),
    .bc0_data     (72'h0),
    .bc1_valid    (1'b0),
    .bc1_data     (72'h0),
    .page_release (page_release),
    .jet_valid    (1'b0),
    .jet_data     (64'h0),
    .jet_credit   (jet_credit),
    .score_valid  (score_valid),
    .score_data   (score_data),
    .score_credit (1'b0),
    .cfg_valid    (1'b0),
    .cfg_we       (1'b0),
    .cfg_addr     (10'h0),
    .cfg_wdata    (32'h0),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (1'b0),
    .scan_in      (4'h0),
    .scan_out     (scan_out)
  );

  // CLOCK AND RESET
  // 889 ps cannot be halved at 1 ps resolution, so the high phase is 1 ps shorter.
  always begin
    #0.445 clk = 1'b1;
    #0.444 clk = 1'b0;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  end

  // RESULTS
  localparam int PAGE_RELEASE = 0;
  localparam int JET_CREDIT   = 1;
  localparam int SCORE_VALID  = 2;
  localparam int CFG_ACK      = 3;
  localparam int CFG_RDATA    = 4;
  localparam int SCORE_DATA   = 5;
  localparam int CREDIT_COUNT = 6;
  localparam int RULES        = 7;

  string   rule_name  [RULES];
  int      bad_count  [RULES];
  realtime first_bad  [RULES];
  string   first_seen [RULES];

  initial begin
    rule_name[PAGE_RELEASE] = "page_release";
    rule_name[JET_CREDIT]   = "jet_credit";
    rule_name[SCORE_VALID]  = "score_valid";
    rule_name[CFG_ACK]      = "cfg_ack";
    rule_name[CFG_RDATA]    = "cfg_rdata";
    rule_name[SCORE_DATA]   = "score_data";
    rule_name[CREDIT_COUNT] = "jet credits after reset";
    for (int i = 0; i < RULES; i++) begin
      bad_count[i] = 0;
    end
  end

  task automatic flag(input int rule, input string seen);
    if (bad_count[rule] == 0) begin
      first_bad[rule]  = $realtime;
      first_seen[rule] = seen;
    end
    bad_count[rule]++;
  endtask

  task automatic check_control(input int rule, input logic value);
    if ($isunknown(value)) begin
      flag(rule, $sformatf("%b", value));
    end
  endtask

  // SAMPLING
  // Each process runs at the edge before the design's registers update, so it sees the
  // value that a receiver samples at that edge.
  int clk_edges    = 0;
  int after_reset  = 0;
  int reset_checks = 0;
  int credits      = 0;

  always @(posedge clk) begin
    clk_edges++;

    if (clk_edges > RESET_EDGES) begin
      check_control(PAGE_RELEASE, page_release[0]);
      check_control(PAGE_RELEASE, page_release[1]);
      check_control(JET_CREDIT,   jet_credit);
      check_control(SCORE_VALID,  score_valid);
      check_control(CFG_ACK,      cfg_ack);
      if ($isunknown(cfg_rdata)) begin
        flag(CFG_RDATA, $sformatf("%h", cfg_rdata));
      end else if (cfg_ack !== 1'b1 && cfg_rdata != 32'h0) begin
        flag(CFG_RDATA, $sformatf("%h without cfg_ack", cfg_rdata));
      end

      // Result data is defined only with its valid
      if (score_valid === 1'b1 && $isunknown(score_data)) begin
        flag(SCORE_DATA, $sformatf("%h", score_data));
      end

      if (rst_n) begin
        after_reset++;
      end else begin
        reset_checks++;
      end
    end

    // Nothing enters the queue, so exactly the reset's credits come back
    if (rst_n && jet_credit === 1'b1) begin
      credits++;
    end

    if (after_reset == CHECK_CYCLES) begin
      if (credits != JET_CREDITS) begin
        flag(CREDIT_COUNT, $sformatf("%0d pulses instead of %0d", credits, JET_CREDITS));
      end
      report();
    end
  end

  // REPORT
  task automatic report;
    string failed;

    failed = "";
    for (int i = 0; i < RULES; i++) begin
      if (bad_count[i] != 0) begin
        failed = {failed, $sformatf(" %s (%s at %0.3f ns, %0d samples)",
                                    rule_name[i], first_seen[i], first_bad[i], bad_count[i])};
      end
    end

    if (failed == "") begin
      $display("PASS: %0d cycles in reset and %0d after, %0d jet credits returned",
               reset_checks, after_reset, credits);
    end else begin
      $display("FAIL:%s", failed);
    end
    $finish;
  endtask

endmodule
