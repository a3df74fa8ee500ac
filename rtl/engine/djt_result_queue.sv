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

`ifdef SYNTHESIS
  // CHECKS
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(push && remaining == 2'd2));
      assert (!(score_credit && credits == 2'd2 && !send));
    end
  end
`else
  // The counters and the top's credits hold power-up values until the first full reset, so in
  // simulation the checks are armed by a reset seen for 8 cycles. The reset passes six
  // registers from the tagger's pin to this point, so a low pulse out of their power-up state
  // lasts at most six cycles, and the shortest reset that the engine takes is 8 cycles.
  // Synthesis reads the block above, which gives the same netlist as before.
  logic       checks_armed = 1'b0;
  logic [2:0] reset_cycles = '0;

  always @(posedge clk) begin
    if (!reset_n) begin
      if (reset_cycles == 3'd7) begin
        checks_armed <= 1'b1;
      end else begin
        reset_cycles <= reset_cycles + 3'd1;
      end
    end else begin
      reset_cycles <= '0;
    end
    if (reset_n && checks_armed) begin
      assert (!(push && remaining == 2'd2));
      assert (!(score_credit && credits == 2'd2 && !send));
    end
  end
`endif

endmodule
