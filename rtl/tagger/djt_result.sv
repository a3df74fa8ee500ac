// Result FIFO, threshold compare and the tagged-jet output register.
module djt_result (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [2:0]       result_valid,        // one merged bus from each channel
  input  logic [2:0][2:0]  result_engine,
  input  logic [2:0][62:0] result_data,
  input  logic [7:0][15:0] threshold,
  output logic             tag_valid,
  input  logic             tag_ready,
  output logic [63:0]      tag_data,
  output logic [7:0]       score_credit
);

  // Sixteen entries, two for each engine's result credits: the head register and the storage
  // behind it. A result that finds the FIFO empty goes straight to the head register.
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
  logic              output_load;
  logic [2:0]        output_engine;

  // MERGE
  assign arrive      = |result_valid;
  assign arrive_word = {result_engine[0] | result_engine[1] | result_engine[2],
                        result_data[0] | result_data[1] | result_data[2]};

  // FIFO
  assign output_load  = !tag_valid || tag_ready;
  assign compare_load = !compare_valid || output_load;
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

  // COMPARE AND OUTPUT
  assign head_engine = head_word[65:63];
  assign head_score  = head_word[31:16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      tag_valid     <= 1'b0;
      tag_data      <= '0;
      score_credit  <= '0;
    end else begin
      if (compare_load) begin
        compare_valid <= head_valid;
      end
      if (output_load) begin
        tag_valid <= compare_valid;
      end
      if (output_load && compare_valid) begin
        tag_data <= {compare_tag, compare_data};
      end
      score_credit <= (tag_valid && tag_ready) ? 8'(1) << output_engine : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_load) begin
      compare_tag    <= $signed(head_score) >= $signed(threshold[head_engine]);
      compare_engine <= head_engine;
      compare_data   <= head_word[62:0];
    end
    if (output_load) begin
      output_engine <= compare_engine;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n)
    (result_valid & (result_valid - 3'd1)) == 3'd0);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(write && count == 5'(DEPTH) && !pop));

endmodule
