// Jet dispatch to the engines' queues, with one credit count for each engine.
module djt_dispatch (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            head_valid,
  input  logic [63:0]     head_data,
  output logic            head_take,
  output logic [7:0]      jet_valid,
  output logic [63:0]     jet_data,
  input  logic [7:0]      jet_credit,
  output logic            credits_done
);

  localparam logic [3:0] QUEUE_DEPTH = 4'd8;

  logic [7:0][3:0] credit;
  logic [7:0]      has_credit;
  logic [7:0]      all_returned;
  logic            marker;
  logic [2:0]      sector;
  logic [7:0]      target;
  logic            send;

  // A marker goes to every engine, a jet to the engine of its sector.
  assign marker = head_data[63];
  assign sector = head_data[47:45];
  assign target = marker ? 8'hFF : 8'(1) << sector;

  for (genvar e = 0; e < 8; e++) begin : g_engine
    assign has_credit[e]   = credit[e] != 4'd0;
    assign all_returned[e] = credit[e] == QUEUE_DEPTH;
  end

  assign send      = head_valid && (has_credit & target) == target;
  assign head_take = send;

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit       <= '0;
      credits_done <= 1'b0;
      jet_valid    <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        credit[e] <= credit[e] + 4'(jet_credit[e]) - 4'(send && target[e]);
      end
      if (&all_returned) begin
        credits_done <= 1'b1;
      end
      jet_valid <= send ? target : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    jet_data <= head_data;
  end

`ifndef SYNTHESIS
  // CHECKS
  logic checks_armed;

  djt_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  for (genvar e = 0; e < 8; e++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      credit[e] <= QUEUE_DEPTH);
  end
`endif

endmodule
