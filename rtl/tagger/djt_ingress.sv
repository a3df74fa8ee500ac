// Stream port with a two-entry skid buffer and the stream's realignment after a core reset.
module djt_ingress #(
  parameter int WIDTH = 96
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,            // every engine has returned its jet credits

  input  logic             port_valid,
  output logic             port_ready,
  input  logic [WIDTH-1:0] port_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_take,

  input  logic             target_valid,
  input  logic [7:0]       target_event,
  output logic             align_waiting,
  output logic [7:0]       align_event,
  output logic             align_running,
  output logic             align_dropped
);

  typedef enum logic [2:0] {
    IDLE,                                    // engines not yet ready
    SKIP,                                    // drop through the next end of event
    WAIT,                                    // hold the first word of the next event
    CATCHUP,                                 // drop events older than the target
    RUN
  } state_t;

  state_t           state;
  state_t           state_next;
  logic             ready_q;
  logic             head_full;
  logic [WIDTH-1:0] head_q;
  logic             spare_full;
  logic [WIDTH-1:0] spare_q;
  logic             take;
  logic             head_eoe;
  logic [7:0]       head_event;
  logic             on_target;
  logic             drop;
  logic             pop;
  logic             head_load;
  logic             head_full_next;
  logic             spare_full_next;
  logic             ready_next;

  assign take       = port_valid && ready_q;
  assign head_eoe   = head_q[WIDTH-1];
  assign head_event = head_q[WIDTH-2 -: 8];
  assign on_target  = head_event == target_event;

  // HEAD AND SPARE
  assign drop            = head_full && (state == SKIP || (state == CATCHUP && !on_target));
  assign pop             = drop || (head_full && state == RUN && head_take);
  assign head_load       = !head_full || pop;
  assign head_full_next  = head_load ? (spare_full || take) : 1'b1;
  assign spare_full_next = !head_load && (spare_full || take);

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q <= spare_full ? spare_q : port_data;
    end
    if (!spare_full) begin
      spare_q <= port_data;
    end
  end

  // REALIGNMENT
  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (start) state_next = SKIP;
      SKIP:    if (drop && head_eoe) state_next = WAIT;
      WAIT:    if (target_valid) state_next = CATCHUP;
      CATCHUP: if (head_full && on_target) state_next = RUN;
      RUN:     state_next = RUN;
      default: state_next = IDLE;
    endcase
  end

  assign ready_next = state_next != IDLE && !spare_full_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      ready_q       <= 1'b0;
      head_full     <= 1'b0;
      spare_full    <= 1'b0;
      align_dropped <= 1'b0;
    end else begin
      state         <= state_next;
      ready_q       <= ready_next;
      head_full     <= head_full_next;
      spare_full    <= spare_full_next;
      align_dropped <= drop;
    end
  end

  assign port_ready    = ready_q;
  assign head_valid    = head_full && state == RUN;
  assign head_data     = head_q;
  assign align_waiting = head_full && state == WAIT;
  assign align_event   = head_event;
  assign align_running = state == RUN;

`ifndef SYNTHESIS
  // CHECKS
  logic checks_armed;

  djt_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(take && spare_full));

  // A word taken into an empty buffer is at the head in the next cycle.
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !$past(take && !head_full) || (head_full && head_q == $past(port_data)));
`endif

endmodule
