// Choice of the first event after a core reset, with the aligned flag and the drop count.
module djt_realign (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [2:0]      stream_waiting,     // track streams 0 and 1, then the jet stream
  input  logic [2:0][7:0] stream_event,
  input  logic [2:0]      stream_running,
  input  logic [2:0]      stream_dropped,
  output logic            target_valid,
  output logic [7:0]      target_event,
  output logic            aligned,
  output logic [15:0]     drop_count
);

  logic [2:0]      waiting_q;
  logic [2:0][7:0] event_q;
  logic [2:0]      running_q;
  logic [2:0]      dropped_q;
  logic [7:0]      newest_01;
  logic [7:0]      newest;
  logic [1:0]      drops_now;
  logic [16:0]     drop_sum;

  // True when tag a is newer than tag b, within half the tag range.
  function automatic logic is_newer(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] distance;
    distance = a - b;
    return distance != 8'd0 && !distance[7];
  endfunction

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= '0;
      running_q <= '0;
      dropped_q <= '0;
    end else begin
      waiting_q <= stream_waiting;
      running_q <= stream_running;
      dropped_q <= stream_dropped;
    end
  end

  always_ff @(posedge clk) begin
    event_q <= stream_event;
  end

  // TARGET EVENT
  assign newest_01 = is_newer(event_q[1], event_q[0]) ? event_q[1] : event_q[0];
  assign newest    = is_newer(event_q[2], newest_01) ? event_q[2] : newest_01;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
      target_event <= 8'd0;
      aligned      <= 1'b0;
    end else begin
      if (!target_valid && &waiting_q) begin
        target_valid <= 1'b1;
        target_event <= newest;
      end
      if (&running_q) begin
        aligned <= 1'b1;
      end
    end
  end

  // DROP COUNT
  assign drops_now = 2'(dropped_q[0]) + 2'(dropped_q[1]) + 2'(dropped_q[2]);
  assign drop_sum  = 17'(drop_count) + 17'(drops_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (drop_sum[16]) begin
      drop_count <= 16'hFFFF;
    end else begin
      drop_count <= drop_sum[15:0];
    end
  end

endmodule
