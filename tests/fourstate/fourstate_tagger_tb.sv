`timescale 1ns/1ps

module fourstate_tagger_tb;

  localparam real RESET_NS     = 40.0;   // minimum low time of both resets
  localparam int  CHECK_CYCLES = 1000;   // clk cycles checked after the reset pins rise
  localparam int  READY_CYCLES = 64;

  // A reset pin acts only after the two-flop synchronizer and the register behind it,
  // so the outputs are judged from the fourth rising edge after the pin falls. The reset
  // pipeline to the engines (three registers and the engine's pin register) is cleared
  // well inside the 45 cycles of reset, so no further wait is taken after release.
  localparam int SYNC_EDGES = 3;

  // PORTS
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        reg_rst_n = 1'b0;

  wire         trk0_ready;
  wire         trk1_ready;
  wire         jet_ready;
  wire         tag_valid;
  wire  [63:0] tag_data;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [4:0]  scan_out;

  djt_tagger dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .trk0_valid (1'b0),
    .trk0_ready (trk0_ready),
    .trk0_data  (96'h0),
    .trk1_valid (1'b0),
    .trk1_ready (trk1_ready),
    .trk1_data  (96'h0),
    .jet_valid  (1'b0),
    .jet_ready  (jet_ready),
    .jet_data   (64'h0),
    .tag_valid  (tag_valid),
    .tag_ready  (1'b1),
    .tag_data   (tag_data),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'h0),
    .reg_wdata  (32'h0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (5'b0),
    .scan_out   (scan_out)
  );

  // CLOCKS AND RESETS
  // 889 ps cannot be halved at 1 ps resolution, so the high phase is 1 ps shorter.
  always begin
    #0.445 clk = 1'b1;
    #0.444 clk = 1'b0;
  end

  always #5.0 reg_clk = !reg_clk;

  // Both pins are low from time 0 and rise together between clock edges
  initial begin
    #RESET_NS;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
  end

  // RESULTS
  localparam int TRK0_READY = 0;
  localparam int TRK1_READY = 1;
  localparam int JET_READY  = 2;
  localparam int TAG_VALID  = 3;
  localparam int REG_ACK    = 4;
  localparam int REG_RDATA  = 5;
  localparam int TAG_DATA   = 6;
  localparam int LEFT_RESET = 7;
  localparam int RULES      = 8;

  string   rule_name  [RULES];
  int      bad_count  [RULES];
  realtime first_bad  [RULES];
  string   first_seen [RULES];

  initial begin
    rule_name[TRK0_READY] = "trk0_ready";
    rule_name[TRK1_READY] = "trk1_ready";
    rule_name[JET_READY]  = "jet_ready";
    rule_name[TAG_VALID]  = "tag_valid";
    rule_name[REG_ACK]    = "reg_ack";
    rule_name[REG_RDATA]  = "reg_rdata";
    rule_name[TAG_DATA]   = "tag_data";
    rule_name[LEFT_RESET] = "ready after reset";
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

  // A control output must be 0 or 1, and 0 where the reset defines it so
  task automatic check_control(input int rule, input logic value, input bit in_reset);
    if ($isunknown(value)) begin
      flag(rule, $sformatf("%b", value));
    end else if (in_reset && value) begin
      flag(rule, "1 in reset");
    end
  endtask

  // Read data is 0 without an acknowledge, in reset too
  task automatic check_read_data;
    if ($isunknown(reg_rdata)) begin
      flag(REG_RDATA, $sformatf("%h", reg_rdata));
    end else if (reg_ack !== 1'b1 && reg_rdata != 32'h0) begin
      flag(REG_RDATA, $sformatf("%h without reg_ack", reg_rdata));
    end
  endtask

  // CORE CLOCK SAMPLING
  // Each process runs at the edge before the design's registers update, so it sees the
  // value that a receiver samples at that edge.
  int  clk_edges    = 0;
  int  after_reset  = 0;
  int  ready_cycle  = -1;
  int  reset_checks = 0;

  always @(posedge clk) begin
    clk_edges++;

    if (!rst_n && clk_edges > SYNC_EDGES) begin
      check_control(TRK0_READY, trk0_ready, 1'b1);
      check_control(TRK1_READY, trk1_ready, 1'b1);
      check_control(JET_READY,  jet_ready,  1'b1);
      check_control(TAG_VALID,  tag_valid,  1'b1);
      reset_checks++;
    end

    if (rst_n) begin
      after_reset++;
      check_control(TRK0_READY, trk0_ready, 1'b0);
      check_control(TRK1_READY, trk1_ready, 1'b0);
      check_control(JET_READY,  jet_ready,  1'b0);
      check_control(TAG_VALID,  tag_valid,  1'b0);
      check_control(REG_ACK,    reg_ack,    1'b0);
      check_read_data();

      // Tagged-jet data is defined only with its valid
      if (tag_valid === 1'b1 && $isunknown(tag_data)) begin
        flag(TAG_DATA, $sformatf("%h", tag_data));
      end

      // Return from reset
      if (ready_cycle < 0 && trk0_ready === 1'b1 && trk1_ready === 1'b1 && jet_ready === 1'b1) begin
        ready_cycle = after_reset;
      end
      if (ready_cycle < 0 && after_reset == READY_CYCLES + 1) begin
        flag(LEFT_RESET, $sformatf("still low after %0d cycles", READY_CYCLES));
      end

      if (after_reset == CHECK_CYCLES) begin
        report();
      end
    end
  end

  // REGISTER CLOCK SAMPLING
  int reg_edges = 0;

  always @(posedge reg_clk) begin
    reg_edges++;
    // Either reset clears the register half within the synchronizer's edges of reg_clk
    if ((!reg_rst_n || !rst_n) && reg_edges > SYNC_EDGES) begin
      check_control(REG_ACK, reg_ack, 1'b1);
      check_read_data();
    end
    if (reg_rst_n) begin
      check_control(REG_ACK, reg_ack, 1'b0);
      check_read_data();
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
      $display("PASS: %0d cycles in reset and %0d after, ready %0d cycles after release",
               reset_checks, after_reset, ready_cycle);
    end else begin
      $display("FAIL:%s", failed);
    end
    $finish;
  endtask

endmodule
