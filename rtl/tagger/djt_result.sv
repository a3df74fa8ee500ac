// Result FIFO, threshold compare and the tagged-jet output buffer.
module djt_result (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       result_valid,        // channel 1, and channels 2 and 3 merged
  input  logic [1:0][2:0]  result_engine,
  input  logic [1:0][62:0] result_data,
  input  logic [7:0][15:0] threshold,
  output logic             tag_valid,
  input  logic             tag_ready,
  output logic [63:0]      tag_data,
  output logic [7:0]       score_credit
);

  // A word holds one of its engine's two result credits from the engine's output register until
  // it leaves the port, so at most 16 words are inside the tagger. The 15 entries and the head
  // register hold all 16 even with the compare register and both output entries full.
  localparam int DEPTH = 15;

  logic              arrive;
  logic [65:0]       arrive_word;
  logic [65:0]       entry [DEPTH];
  logic [3:0]        write_pointer;
  logic [DEPTH-1:0]  read_select;                // one-hot read pointer
  logic [4:0]        count;
  logic [65:0]       stored_word;
  logic              stored;
  logic              head_valid;
  logic [65:0]       head_word;
  logic [2:0]        head_engine;
  logic [15:0]       head_score;
  logic              head_load;
  logic              write;
  logic              pop;
  logic              compare_valid;
  logic              compare_tag;
  logic [2:0]        compare_engine;
  logic [62:0]       compare_data;
  logic              compare_load;
  logic              push;
  logic              skid_valid;
  logic [66:0]       skid_word;                  // engine and tagged-jet word
  logic              take;
  logic              output_load;
  logic [2:0]        output_engine;

  // MERGE
  assign arrive      = |result_valid;
  assign arrive_word = {result_engine[0] | result_engine[1],
                        result_data[0] | result_data[1]};

  // FIFO
  // The compare register moves on whenever the skid entry is empty, so the FIFO and its clock
  // gates never wait for tag_ready, which arrives late from its port.
  assign push         = compare_valid && !skid_valid;
  assign compare_load = !compare_valid || push;
  assign head_load    = !head_valid || compare_load;
  assign stored       = count != 5'd0;
  assign pop          = head_load && stored;
  assign write        = arrive && (stored || !head_load);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [65:0] word;

    djt_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write && write_pointer == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= arrive_word;
    end

    assign entry[i] = word;
  end

  always_comb begin
    stored_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored_word = stored_word | ({66{read_select[i]}} & entry[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_select   <= DEPTH'(1);
      count         <= 5'd0;
      head_valid    <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + 5'(write) - 5'(pop);
      if (head_load) begin
        head_valid <= stored || arrive;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_word <= stored ? stored_word : arrive_word;
    end
  end

  // COMPARE
  assign head_engine = head_word[65:63];
  assign head_score  = head_word[31:16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else if (compare_load) begin
      compare_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_load) begin
      compare_tag    <= $signed(head_score) >= $signed(threshold[head_engine]);
      compare_engine <= head_engine;
      compare_data   <= head_word[62:0];
    end
  end

  // OUTPUT BUFFER
  // The skid entry catches the word that moves on while the port holds the output register.
  assign take        = tag_valid && tag_ready;
  assign output_load = !tag_valid || tag_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid    <= 1'b0;
      tag_data     <= '0;
      skid_valid   <= 1'b0;
      score_credit <= '0;
    end else begin
      if (output_load) begin
        tag_valid <= skid_valid || compare_valid;
      end
      if (output_load && (skid_valid || compare_valid)) begin
        tag_data <= skid_valid ? skid_word[63:0] : {compare_tag, compare_data};
      end
      skid_valid   <= tag_valid && !tag_ready && (skid_valid || compare_valid);
      score_credit <= take ? 8'(1) << output_engine : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_word <= {compare_engine, compare_tag, compare_data};
    end
    if (output_load) begin
      output_engine <= skid_valid ? skid_word[66:64] : compare_engine;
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
    (result_valid & (result_valid - 2'd1)) == 2'd0);

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(write && count == 5'(DEPTH) && !pop));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !skid_valid || tag_valid);
`endif

endmodule
