// Gather of one jet's page through the cone test into the four sorter lanes.
module djt_gather (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 start,
  input  logic                 start_page,
  input  logic [62:0]          jet,            // jet word below the end-of-event bit
  input  logic [1:0][1:0][6:0] page_count,     // page, stream
  input  logic [1:0]           page_trunc,
  input  logic [20:0]          cone_r2,
  output logic                 bank_read,
  output logic [5:0]           bank_address,
  input  logic [3:0][63:0]     bank_data,
  input  logic                 input_free,
  output logic                 idle,
  output logic                 reading,
  output logic                 shift_valid,
  output logic [39:0]          shift_key,
  output logic                 merge_done,
  output logic [46:0]          merge_info      // event, index, pt, nconst, ntrk, trunc
);

  // Cycles from the last bank read until its track is in a sorter lane
  localparam int DRAIN_CYCLES = 5;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    DRAIN,
    MERGE
  } state_t;

  state_t      state;
  logic        page;
  logic [6:0]  count0;                     // tracks of stream 0 in the page
  logic [6:0]  count1;
  logic [4:0]  read_row;
  logic [2:0]  drain_count;
  logic        last_row;
  logic [3:0]  row_hit;
  logic [6:0]  start_count0;
  logic [6:0]  start_count1;

  assign start_count0 = start_page ? page_count[1][0] : page_count[0][0];
  assign start_count1 = start_page ? page_count[1][1] : page_count[0][1];

  assign idle         = state == IDLE;
  assign reading      = state == READ;
  assign bank_read    = state == READ;
  assign bank_address = {page, read_row};

  // ROW SEQUENCE

  // Row r of bank 2s + b holds track 2r + b of stream s
  assign row_hit[0] = {1'b0, read_row, 1'b0} < count0;
  assign row_hit[1] = {1'b0, read_row, 1'b1} < count0;
  assign row_hit[2] = {1'b0, read_row, 1'b0} < count1;
  assign row_hit[3] = {1'b0, read_row, 1'b1} < count1;
  assign last_row   = {{1'b0, read_row} + 6'd1, 1'b0} >= count0
                      && {{1'b0, read_row} + 6'd1, 1'b0} >= count1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state       <= IDLE;
      read_row    <= 5'd0;
      drain_count <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          read_row    <= 5'd0;
          drain_count <= 3'd0;
          if (start) begin
            if (start_count0 != 7'd0 || start_count1 != 7'd0) begin
              state <= READ;
            end else begin
              state <= DRAIN;
            end
          end
        end
        READ: begin
          read_row <= read_row + 5'd1;
          if (last_row) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'(DRAIN_CYCLES - 1)) begin
            state <= MERGE;
          end
        end
        MERGE: begin
          if (merge_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // JET FIELDS

  logic [7:0]  jet_event;
  logic [6:0]  jet_index;
  logic [11:0] jet_phi;
  logic [11:0] jet_eta;
  logic [15:0] jet_pt;
  logic [7:0]  jet_nconst;
  logic        jet_trunc;

  always_ff @(posedge clk) begin
    if (start) begin
      page       <= start_page;
      count0     <= start_count0;
      count1     <= start_count1;
      jet_event  <= jet[62:55];
      jet_index  <= jet[54:48];
      jet_phi    <= jet[47:36];
      jet_eta    <= jet[35:24];
      jet_pt     <= jet[23:8];
      jet_nconst <= jet[7:0];
      jet_trunc  <= page_trunc[start_page];
    end
  end

  // READ DATA

  logic [3:0]       row_valid;             // aligned with the macro outputs
  logic [3:0]       track_valid;
  logic [3:0][63:0] track;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid   <= 4'b0000;
      track_valid <= 4'b0000;
    end else begin
      row_valid   <= reading ? row_hit : 4'b0000;
      track_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    track <= bank_data;
  end

  // CONE TEST AND SORTER LANES

  logic [3:0]       in_cone;
  logic [3:0][39:0] key;
  logic [3:0][39:0] head;
  logic [3:0]       pop;

  for (genvar b = 0; b < 4; b++) begin : g_lane
    djt_cone_test u_cone (
      .clk         (clk),
      .reset_n     (reset_n),
      .track_valid (track_valid[b]),
      .track       (track[b]),
      .jet_phi     (jet_phi),
      .jet_eta     (jet_eta),
      .cone_r2     (cone_r2),
      .in_cone      (in_cone[b]),
      .key         (key[b])
    );

    djt_sorter_lane u_sorter (
      .clk    (clk),
      .clear  (start),
      .insert (in_cone[b]),
      .key    (key[b]),
      .pop    (pop[b]),
      .head   (head[b])
    );
  end

  // TRACKS IN THE CONE

  logic [7:0] cone_count;
  logic [6:0] ntrk;

  always_ff @(posedge clk) begin
    if (start) begin
      cone_count <= 8'd0;
    end else begin
      cone_count <= cone_count + 8'(in_cone[0]) + 8'(in_cone[1]) + 8'(in_cone[2]) + 8'(in_cone[3]);
    end
  end

  assign ntrk = cone_count[7] ? 7'd127 : cone_count[6:0];

  // MERGE

  djt_sorter_merge u_merge (
    .clk         (clk),
    .reset_n     (reset_n),
    .run         (state == MERGE && input_free),
    .head        (head),
    .pop         (pop),
    .shift_valid (shift_valid),
    .shift_key   (shift_key),
    .done        (merge_done)
  );

  assign merge_info = {jet_event, jet_index, jet_pt, jet_nconst, ntrk, jet_trunc};

endmodule
