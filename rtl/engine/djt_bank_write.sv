// Track acceptance, bank write addresses and the state of both pages.
module djt_bank_write (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [2:0]           sector,
  input  logic [1:0]           beat_valid,
  input  logic [1:0]           beat_eoe,
  input  logic [1:0]           beat_page,
  input  logic [1:0]           beat_event1,
  input  logic [1:0][4:0]      beat_route,     // sector, up, down
  input  logic [1:0][7:0]      beat_tag,       // full event tag of an end-of-event beat
  input  logic [1:0]           page_free,
  output logic [3:0]           bank_write,
  output logic [3:0][5:0]      bank_address,
  output logic [1:0]           page_closed,
  output logic [1:0][7:0]      page_tag,
  output logic [1:0][1:0][6:0] page_count,     // page, stream
  output logic [1:0]           page_trunc,
  output logic [1:0]           track_drop
);

  logic [1:0][1:0] stream_ended;               // page, stream
  logic [1:0]      track_hit;
  logic [1:0]      track_store;
  logic [1:0]      page_full;
  logic [1:0]      target_closed;
  logic [1:0][6:0] track_count;
  logic [1:0]      page_open;
  logic [1:0][1:0] page_event;                 // event[1:0] of the page's first beat
  logic [1:0][1:0] beat_event;
  logic [1:0]      beat_stale;

  assign page_closed[0] = stream_ended[0][0] && stream_ended[0][1];
  assign page_closed[1] = stream_ended[1][0] && stream_ended[1][1];

  // TRACK ACCEPTANCE

  // A beat whose low event bits differ from those that opened its page belongs to another
  // event of the same parity. The event gate prevents it; such a track is dropped and counted.
  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic [2:0] track_sector;

    assign beat_event[s] = beat_eoe[s] ? beat_tag[s][1:0] : {beat_event1[s], beat_page[s]};
    assign beat_stale[s] = page_open[beat_page[s]] && page_event[beat_page[s]] != beat_event[s];

    assign track_sector     = beat_route[s][4:2];
    assign track_hit[s]     = beat_valid[s] && !beat_eoe[s]
                              && (track_sector == sector
                                  || (beat_route[s][1] && track_sector + 3'd1 == sector)
                                  || (beat_route[s][0] && track_sector - 3'd1 == sector));
    assign track_count[s]   = beat_page[s] ? page_count[1][s] : page_count[0][s];
    assign page_full[s]     = track_count[s][6];
    assign target_closed[s] = page_closed[beat_page[s]];
    assign track_store[s]   = track_hit[s] && !target_closed[s] && !page_full[s] && !beat_stale[s];
    assign track_drop[s]    = track_hit[s] && (target_closed[s] || page_full[s] || beat_stale[s]);
  end

  // BANK WRITE PORTS

  // Track k of stream s goes to bank 2s + k[0] at row {page, k[5:1]}
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_write[b]   = track_store[b / 2] && track_count[b / 2][0] == 1'(b % 2);
    assign bank_address[b] = {beat_page[b / 2], track_count[b / 2][5:1]};
  end

  // PAGE STATE

  for (genvar p = 0; p < 2; p++) begin : g_page
    logic [1:0] track_here;
    logic [1:0] end_here;

    for (genvar s = 0; s < 2; s++) begin : g_stream
      assign track_here[s] = track_store[s] && beat_page[s] == 1'(p);
      assign end_here[s]   = beat_valid[s] && beat_eoe[s] && beat_tag[s][0] == 1'(p) && !page_closed[p]
                             && !beat_stale[s];

      always_ff @(posedge clk) begin
        if (!reset_n || page_free[p]) begin
          page_count[p][s]   <= 7'd0;
          stream_ended[p][s] <= 1'b0;
        end else begin
          if (track_here[s]) begin
            page_count[p][s] <= page_count[p][s] + 7'd1;
          end
          if (end_here[s]) begin
            stream_ended[p][s] <= 1'b1;
          end
        end
      end
    end

    logic [1:0] open_here;

    assign open_here[0] = beat_valid[0] && beat_page[0] == 1'(p);
    assign open_here[1] = beat_valid[1] && beat_page[1] == 1'(p);

    always_ff @(posedge clk) begin
      if (!reset_n || page_free[p]) begin
        page_open[p] <= 1'b0;
      end else if (!page_open[p] && (open_here[0] || open_here[1])) begin
        page_open[p] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!page_open[p] && open_here[0]) begin
        page_event[p] <= beat_event[0];
      end else if (!page_open[p] && open_here[1]) begin
        page_event[p] <= beat_event[1];
      end
    end

    // Both streams carry the same tag for one page
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        page_tag[p] <= 8'd0;
      end else if (end_here[0]) begin
        page_tag[p] <= beat_tag[0];
      end else if (end_here[1]) begin
        page_tag[p] <= beat_tag[1];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n || page_free[p]) begin
        page_trunc[p] <= 1'b0;
      end else if ((track_hit[0] && beat_page[0] == 1'(p) && !page_closed[p] && page_full[0])
                   || (track_hit[1] && beat_page[1] == 1'(p) && !page_closed[p] && page_full[1])) begin
        page_trunc[p] <= 1'b1;
      end
    end
  end

endmodule
