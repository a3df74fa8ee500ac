// Handling of the jet queue head against the closed pages.
module djt_page_control (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            head_valid,
  input  logic            head_marker,
  input  logic [7:0]      head_event,
  input  logic [1:0]      page_closed,
  input  logic [1:0][7:0] page_tag,
  input  logic            gather_idle,
  input  logic            gather_reading,
  output logic            pop,
  output logic            gather_start,
  output logic            gather_page,
  output logic [1:0]      page_free,
  output logic [1:0]      page_release,
  output logic            jet_drop
);

  logic [1:0] page_match;
  logic [1:0] page_newer;
  logic       head_seen;                  // the copy below belongs to the current head
  logic       head_marker_seen;
  logic [7:0] head_event_seen;
  logic       head_ready;                 // the flags below belong to the current head
  logic       head_is_marker;
  logic       head_match;
  logic       head_stale;
  logic       marker_release;

  // HEAD CLASSIFICATION

  // The head is registered before it is compared and the result is registered
  // again, for timing. After a pop both stages wait for the new head. The flags
  // stay true for one head, because a closed page keeps its tag until that
  // head's marker frees it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_seen  <= 1'b0;
      head_ready <= 1'b0;
    end else begin
      head_seen  <= head_valid && !pop;
      head_ready <= head_seen && !pop;
    end
  end

  always_ff @(posedge clk) begin
    head_marker_seen <= head_marker;
    head_event_seen  <= head_event;
  end

  // A page newer by 1 to 127 events makes the head stale
  for (genvar p = 0; p < 2; p++) begin : g_page
    logic [7:0] distance;

    assign distance      = page_tag[p] - head_event_seen;
    assign page_match[p] = page_closed[p] && distance == 8'd0;
    assign page_newer[p] = page_closed[p] && distance != 8'd0 && !distance[7];
  end

  always_ff @(posedge clk) begin
    head_is_marker <= head_marker_seen;
    head_match     <= page_match[0] || page_match[1];
    gather_page    <= page_match[1];
    head_stale     <= !page_match[0] && !page_match[1] && (page_newer[0] || page_newer[1]);
  end

  // ACTIONS

  assign gather_start   = head_ready && !head_is_marker && head_match && gather_idle;
  assign marker_release = head_ready && head_is_marker && head_match && !gather_reading;
  assign jet_drop       = head_ready && head_stale;
  assign pop            = gather_start || marker_release || jet_drop;
  assign page_free[0]   = marker_release && !gather_page;
  assign page_free[1]   = marker_release && gather_page;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      page_release <= 2'b00;
    end else begin
      page_release <= page_release ^ page_free;
    end
  end

endmodule
