// Two-entry result queue that sends in the engine's slot against a credit.
module djt_result_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        slot_next,
  input  logic        result_valid,
  input  logic [62:0] result_data,
  input  logic        score_credit,
  output logic [1:0]  fill,
  output logic        score_valid,
  output logic [62:0] score_data,
  output logic        scored
);

  logic [1:0][62:0] entry;
  logic [1:0]       credits;
  logic             send;
  logic             push;
  logic             pop;
  logic [1:0]       remaining;
  logic [62:0]      send_data;

  // An empty queue is bypassed
  assign send      = slot_next && credits != 2'd0 && (fill != 2'd0 || result_valid);
  assign send_data = fill != 2'd0 ? entry[0] : result_data;
  assign pop       = send && fill != 2'd0;
  assign push      = result_valid && !(send && fill == 2'd0);
  assign remaining = fill - {1'b0, pop};
  assign scored    = send;

  // STORAGE

  always_ff @(posedge clk) begin
    if (pop) begin
      entry[0] <= entry[1];
    end
    if (push && remaining == 2'd0) begin
      entry[0] <= result_data;
    end
    if (push && remaining == 2'd1) begin
      entry[1] <= result_data;
    end
  end

  // FILL AND CREDITS

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill    <= 2'd0;
      credits <= 2'd2;
    end else begin
      fill    <= remaining + {1'b0, push};
      credits <= credits - {1'b0, send} + {1'b0, score_credit};
    end
  end

  // OUTPUT REGISTER

  // Results of all engines are merged by OR at the top, so the data is 0 between beats
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      score_valid <= 1'b0;
      score_data  <= '0;
    end else begin
      score_valid <= send;
      score_data  <= send ? send_data : '0;
    end
  end

  // Synthesis reads the checks without their arming, because the netlist of the laid-out
  // engine must stay as it is. Simulation arms them after the first full reset.
`ifdef SYNTHESIS
  // CHECKS
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(push && remaining == 2'd2));
      assert (!(score_credit && credits == 2'd2 && !send));
    end
  end
`else
  // CHECKS
  logic checks_armed;

  djt_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (reset_n),
    .armed (checks_armed)
  );

  always @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!(push && remaining == 2'd2));
      assert (!(score_credit && credits == 2'd2 && !send));
    end
  end
`endif

endmodule
