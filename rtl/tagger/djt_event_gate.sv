// Admission of track words by event, with one busy bit for each page parity.
module djt_event_gate (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            head0_valid,
  input  logic [7:0]      head0_event,
  output logic            take0,
  input  logic            head1_valid,
  input  logic [7:0]      head1_event,
  output logic            take1,

  input  logic [7:0][1:0] page_release        // one toggle for each engine and page
);

  logic [1:0]      busy;
  logic [1:0][7:0] busy_event;
  logic [7:0][1:0] release_q;
  logic [1:0]      released;
  logic [1:0]      claim_page;
  logic            parity0;
  logic            parity1;
  logic            open0;
  logic            open1;
  logic            claim0;
  logic            claim1;
  logic            clash;

  // ADMISSION
  assign parity0 = head0_event[0];
  assign parity1 = head1_event[0];
  assign open0   = !busy[parity0] || busy_event[parity0] == head0_event;
  assign open1   = !busy[parity1] || busy_event[parity1] == head1_event;
  assign take0   = head0_valid && open0;
  assign claim0  = take0 && !busy[parity0];

  // Stream 1 waits when stream 0 claims the same free page for another event.
  assign clash   = claim0 && parity1 == parity0 && head1_event != head0_event;
  assign take1   = head1_valid && open1 && !clash;
  assign claim1  = take1 && !busy[parity1];

  assign claim_page[0] = (claim0 && !parity0) || (claim1 && !parity1);
  assign claim_page[1] = (claim0 && parity0) || (claim1 && parity1);

  // RELEASE TRACKING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= '0;
    end else begin
      release_q <= page_release;
    end
  end

  // A page is free again once every engine has toggled its release bit for it.
  for (genvar p = 0; p < 2; p++) begin : g_page
    logic [7:0] seen;
    logic [7:0] toggled;
    logic       busy_bit;

    for (genvar e = 0; e < 8; e++) begin : g_engine
      assign toggled[e] = release_q[e][p] != seen[e];
    end

    assign released[p] = &toggled;
    assign busy[p]     = busy_bit;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seen     <= 8'd0;
        busy_bit <= 1'b0;
      end else if (released[p]) begin
        seen     <= ~seen;
        busy_bit <= 1'b0;
      end else if (claim_page[p]) begin
        busy_bit <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (claim0 && parity0 == p[0]) begin
        busy_event[p] <= head0_event;
      end else if (claim1 && parity1 == p[0]) begin
        busy_event[p] <= head1_event;
      end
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

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    (!released[0] || busy[0]) && (!released[1] || busy[1]));
`endif

endmodule
