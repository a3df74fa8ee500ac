// Scoring network with its input register bank and weight memories.
module djt_network #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              slot_next,
  input  logic              shift_valid,
  input  logic [39:0]       shift_key,
  input  logic              merge_done,
  input  logic [46:0]       merge_info,
  output logic              input_free,
  input  logic [15:0][15:0] bias1,
  input  logic [15:0][15:0] bias2,
  input  logic [15:0]       bias3,
  input  logic [11:0]       shift,
  input  logic              weight_request,
  input  logic              weight_write,
  input  logic              weight_macro,
  input  logic [6:0]        weight_row,
  input  logic [63:0]       weight_wdata,
  output logic              weight_done,
  output logic [63:0]       weight_rdata,
  input  logic [1:0]        result_fill,
  output logic              result_valid,
  output logic [62:0]       result_data
);

  // SCHEDULE

  // Steps count from the network start. A row read decoded for step s is
  // accumulated at the end of step s + 3.
  localparam int PASSES      = 16 / LANES;
  localparam int PASS_BITS   = (LANES == 8) ? 1 : 0;
  localparam int L1_END      = 60 * PASSES;
  localparam int L2_BEGIN    = L1_END + 3;           // waits for the layer-1 activations
  localparam int L2_END      = L2_BEGIN + 16 * PASSES;
  localparam int L3_BEGIN    = L2_END + 2;
  localparam int L3_END      = L3_BEGIN + PASSES;
  localparam int INPUT_DONE  = L1_END;               // last read of the input bank
  localparam int H1_STEP     = L1_END + 3;
  localparam int H2_STEP     = L2_END + 3;
  localparam int SCORE_STEP  = L3_BEGIN + 4 + PASSES;
  localparam int STEPS       = (SCORE_STEP + 9) / 8 * 8;
  localparam int GROUPS      = LANES / 4;

  logic       busy;
  logic [7:0] step;
  logic       last_step;
  logic       start;
  logic       result_room;
  logic       input_full;
  logic       access_active;
  logic       jet_first;                   // the next slot goes to the waiting jet

  assign last_step   = busy && step == 8'(STEPS - 1);
  assign result_room = result_fill == 2'd0 || (result_fill == 2'd1 && !busy);
  assign start       = slot_next && input_full && (!weight_request || jet_first) && (!busy || last_step) && result_room;
  assign input_free  = !input_full;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      step <= 8'd0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 8'd0;
    end else if (busy) begin
      step <= step + 8'd1;
      if (last_step) begin
        busy <= 1'b0;
      end
    end
  end

  // An access served while a jet waits to start holds the next access back until the
  // jet has started. Accesses one idle cycle apart would otherwise take every slot.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      jet_first <= 1'b0;
    end else if (start) begin
      jet_first <= 1'b0;
    end else if (weight_done && input_full && result_room) begin
      jet_first <= 1'b1;
    end
  end

  // INPUT REGISTER BANK

  logic [11:0][39:0] rank_key;
  logic [59:0][7:0]  input_byte;
  logic              input_clk;
  logic [46:0]       input_info;
  logic [46:0]       jet_info;

  djt_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (shift_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  // The merge shifts rank 0 in first, so it ends in rank_key[0]
  always_ff @(posedge input_clk) begin
    rank_key[11] <= shift_key;
    for (int r = 0; r < 11; r++) begin
      rank_key[r] <= rank_key[r + 1];
    end
  end

  // Input 5r + f is feature f of rank r, with sig in the top byte of the key
  for (genvar r = 0; r < 12; r++) begin : g_rank
    for (genvar f = 0; f < 5; f++) begin : g_feature
      assign input_byte[5 * r + f] = rank_key[r][8 * (4 - f) +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_full <= 1'b0;
    end else if (merge_done) begin
      input_full <= 1'b1;
    end else if (busy && step == 8'(INPUT_DONE)) begin
      input_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_done) begin
      input_info <= merge_info;
    end
    if (start) begin
      jet_info <= input_info;
    end
  end

  // ROW DECODE

  logic [7:0] next_step;
  logic       next_live;
  logic [7:0] offset2;
  logic [7:0] offset3;
  logic [7:0] l1_position;
  logic [7:0] l2_position;
  logic       l1_pass;
  logic       l2_pass;
  logic       l3_pass;
  logic       read_mac;
  logic [1:0] read_layer;
  logic [6:0] read_row;
  logic       read_pass;
  logic       read_first;
  logic [5:0] read_index;
  logic       access_issue;

  assign next_step    = start ? 8'd0 : step + 8'd1;
  assign next_live    = start || (busy && !last_step);
  assign access_issue = weight_request && !busy && !access_active && !jet_first;

  assign offset2     = next_step - 8'(L2_BEGIN);
  assign offset3     = next_step - 8'(L3_BEGIN);
  assign l1_position = next_step >> PASS_BITS;
  assign l2_position = offset2 >> PASS_BITS;
  assign l1_pass     = PASSES == 2 && next_step[0];
  assign l2_pass     = PASSES == 2 && offset2[0];
  assign l3_pass     = PASSES == 2 && offset3[0];

  always_comb begin
    read_mac   = 1'b0;
    read_layer = 2'd1;
    read_row   = 7'd0;
    read_pass  = 1'b0;
    read_first = 1'b0;
    read_index = 6'd0;
    if (next_live && next_step < 8'(L1_END)) begin
      read_mac   = 1'b1;
      read_layer = 2'd1;
      read_row   = 7'(l1_position);
      read_pass  = l1_pass;
      read_first = l1_position == 8'd0;
      read_index = 6'(l1_position);
    end else if (next_live && next_step >= 8'(L2_BEGIN) && next_step < 8'(L2_END)) begin
      read_mac   = 1'b1;
      read_layer = 2'd2;
      read_row   = 7'd60 + 7'(l2_position);
      read_pass  = l2_pass;
      read_first = l2_position == 8'd0;
      read_index = 6'(l2_position);
    end else if (next_live && next_step >= 8'(L3_BEGIN) && next_step < 8'(L3_END)) begin
      read_mac   = 1'b1;
      read_layer = 2'd3;
      read_row   = 7'd76;
      read_pass  = l3_pass;
      read_first = offset3 == 8'd0;
    end
  end

  // WEIGHT MEMORIES

  logic [1:0]        ram_enable;
  logic              ram_write;
  logic [6:0]        ram_address;
  logic [1:0][63:0]  ram_data;

  for (genvar m = 0; m < 2; m++) begin : g_weight
    djt_weight_ram u_weight (
      .clk          (clk),
      .enable       (ram_enable[m]),
      .write_enable (ram_write),
      .address      (ram_address),
      .write_data   (weight_wdata),
      .read_data    (ram_data[m])
    );
  end

  // PIPELINE TOKENS

  logic       read_token_mac;
  logic       read_token_access;
  logic [1:0] read_token_layer;
  logic       read_token_pass;             // also the macro of an access
  logic       read_token_first;
  logic [5:0] read_token_index;

  logic       data_token_mac;
  logic       data_token_access;
  logic [1:0] data_token_layer;
  logic       data_token_pass;
  logic       data_token_first;
  logic [5:0] data_token_index;

  logic       weight_token_mac;
  logic       weight_token_access;
  logic [1:0] weight_token_layer;
  logic       weight_token_pass;
  logic       weight_token_first;

  logic       product_token_mac;
  logic [1:0] product_token_layer;
  logic       product_token_pass;
  logic       product_token_first;

  logic       tree_token_valid;
  logic       tree_token_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ram_enable          <= 2'b00;
      ram_write           <= 1'b0;
      access_active       <= 1'b0;
      read_token_mac      <= 1'b0;
      read_token_access   <= 1'b0;
      data_token_mac      <= 1'b0;
      data_token_access   <= 1'b0;
      weight_token_mac    <= 1'b0;
      weight_token_access <= 1'b0;
      product_token_mac   <= 1'b0;
      tree_token_valid    <= 1'b0;
    end else begin
      if (read_mac) begin
        ram_enable <= (LANES == 16) ? 2'b11 : {read_pass, !read_pass};
      end else if (access_issue) begin
        ram_enable <= {weight_macro, !weight_macro};
      end else begin
        ram_enable <= 2'b00;
      end
      ram_write           <= access_issue && weight_write;
      access_active       <= access_issue || (access_active && !weight_token_access);
      read_token_mac      <= read_mac;
      read_token_access   <= access_issue;
      data_token_mac      <= read_token_mac;
      data_token_access   <= read_token_access;
      weight_token_mac    <= data_token_mac;
      weight_token_access <= data_token_access;
      product_token_mac   <= weight_token_mac;
      tree_token_valid    <= product_token_mac && product_token_layer == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    ram_address         <= access_issue ? weight_row : read_row;
    read_token_layer    <= read_layer;
    read_token_pass     <= access_issue ? weight_macro : read_pass;
    read_token_first    <= read_first;
    read_token_index    <= read_index;
    data_token_layer    <= read_token_layer;
    data_token_pass     <= read_token_pass;
    data_token_first    <= read_token_first;
    data_token_index    <= read_token_index;
    weight_token_layer  <= data_token_layer;
    weight_token_pass   <= data_token_pass;
    weight_token_first  <= data_token_first;
    product_token_layer <= weight_token_layer;
    product_token_pass  <= weight_token_pass;
    product_token_first <= weight_token_first;
    tree_token_first    <= product_token_first;
  end

  // WEIGHT AND OPERAND REGISTERS

  logic [LANES*8-1:0] weight_word;
  logic [7:0]         operand;             // broadcast input of the row in the weight register
  logic [3:0]         hidden_index;
  logic [15:0][7:0]   hidden;              // activations of the last finished layer

  // With 8 lanes only the macro of the pass is read
  if (LANES == 16) begin : g_word16
    always_ff @(posedge clk) begin
      if (data_token_mac || data_token_access) begin
        weight_word <= ram_data;
      end
    end
    assign weight_rdata = weight_token_pass ? weight_word[127:64] : weight_word[63:0];
  end else begin : g_word8
    always_ff @(posedge clk) begin
      if (data_token_mac || data_token_access) begin
        weight_word <= data_token_pass ? ram_data[1] : ram_data[0];
      end
    end
    assign weight_rdata = weight_word;
  end

  assign hidden_index = data_token_index[3:0];

  always_ff @(posedge clk) begin
    operand <= data_token_layer == 2'd1 ? input_byte[data_token_index] : hidden[hidden_index];
  end

  assign weight_done = weight_token_access;

  // MAC LANES

  // The activation controls are registered one step ahead, to keep the step decode out of the shifters
  logic [PASSES-1:0]      own_select;
  logic                   activation_load;
  logic [3:0]             activation_shift;
  logic [LANES-1:0][16:0] product;

  for (genvar q = 0; q < PASSES; q++) begin : g_own
    assign own_select[q] = data_token_mac && data_token_layer == 2'd3 && data_token_pass == 1'(q);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      activation_load <= 1'b0;
    end else begin
      activation_load <= busy && (step == 8'(H1_STEP - 1) || step == 8'(H2_STEP - 1));
    end
  end

  always_ff @(posedge clk) begin
    activation_shift <= step == 8'(H1_STEP - 1) ? shift[3:0] : shift[7:4];
  end

  // The bias is loaded while the first product of a layer is formed, so the
  // accumulate stage is a plain add. A preload never meets an add of the same
  // accumulator, because the layers are at least three steps apart.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [PASSES-1:0]      preload;
    logic [PASSES-1:0]      accumulate;
    logic [15:0]            bias;
    logic [PASSES-1:0][7:0] activation;

    for (genvar q = 0; q < PASSES; q++) begin : g_pass
      assign preload[q]            = weight_token_mac && weight_token_first && weight_token_layer != 2'd3
                                     && weight_token_pass == 1'(q);
      assign accumulate[q]         = product_token_mac && product_token_layer != 2'd3 && product_token_pass == 1'(q);
      assign hidden[l + LANES * q] = activation[q];
    end

    if (PASSES == 1) begin : g_bias
      assign bias = weight_token_layer == 2'd1 ? bias1[l] : bias2[l];
    end else begin : g_bias
      assign bias = weight_token_layer == 2'd1 ? bias1[l + 8 * weight_token_pass]
                                               : bias2[l + 8 * weight_token_pass];
    end

`ifdef SYNTHESIS
    always @(posedge clk) begin
      if (reset_n) begin
        assert ((preload & accumulate) == '0);
      end
    end
`else
    logic checks_armed;

    djt_check_arm u_check_arm (
      .clk   (clk),
      .rst_n (reset_n),
      .armed (checks_armed)
    );

    always @(posedge clk) begin
      if (reset_n && checks_armed) begin
        assert ((preload & accumulate) == '0);
      end
    end
`endif

    djt_mac_lane #(
      .PASSES (PASSES)
    ) u_lane (
      .clk              (clk),
      .weight           (weight_word[8 * l +: 8]),
      .operand          (operand),
      .own_select       (own_select),
      .preload          (preload),
      .accumulate       (accumulate),
      .bias             (bias),
      .activation_load  (activation_load),
      .activation_shift (activation_shift),
      .product          (product[l]),
      .activation       (activation)
    );
  end

  // OUTPUT LAYER

  // Sums of several terms are reduced to a sum and a carry vector first, so
  // each stage has a single carry chain. The 21-bit vectors hold every sum of
  // this layer exactly, as 16 * 128 * 255 plus a bias is below 2^20.
  function automatic logic [41:0] compress(input logic [20:0] x, input logic [20:0] y, input logic [20:0] z);
    compress = {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  logic [GROUPS-1:0][20:0] partial;
  logic [GROUPS:0][41:0]   total_vectors;
  logic [20:0]             output_sum;
  logic [20:0]             output_shifted;
  logic [15:0]             score;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [41:0] first_pair;
    logic [41:0] second_pair;

    assign first_pair  = compress(21'($signed(product[4 * g])), 21'($signed(product[4 * g + 1])), 21'($signed(product[4 * g + 2])));
    assign second_pair = compress(first_pair[41:21], first_pair[20:0], 21'($signed(product[4 * g + 3])));

    always_ff @(posedge clk) begin
      partial[g] <= second_pair[41:21] + second_pair[20:0];
    end
  end

  assign total_vectors[0] = {tree_token_first ? 21'($signed(bias3)) : output_sum, 21'd0};

  for (genvar g = 0; g < GROUPS; g++) begin : g_total
    assign total_vectors[g + 1] = compress(total_vectors[g][41:21], total_vectors[g][20:0], partial[g]);
  end

  always_ff @(posedge clk) begin
    if (tree_token_valid) begin
      output_sum <= total_vectors[GROUPS][41:21] + total_vectors[GROUPS][20:0];
    end
  end

  assign output_shifted = $signed(output_sum) >>> shift[11:8];

  always_ff @(posedge clk) begin
    if (busy && step == 8'(SCORE_STEP)) begin
      if (output_shifted[20:15] == {6{output_shifted[15]}}) begin
        score <= output_shifted[15:0];
      end else if (output_shifted[20]) begin
        score <= 16'h8000;
      end else begin
        score <= 16'h7FFF;
      end
    end
  end

  // RESULT

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= busy && step == 8'(STEPS - 2);
    end
  end

  assign result_data  = {jet_info[46:16], score, jet_info[15:0]};

  // Synthesis reads the checks without their arming, because the netlist of the laid-out
  // engine must stay as it is. Simulation arms them after the first full reset.
`ifdef SYNTHESIS
  // CHECKS

  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(merge_done && input_full));
      assert (!(start && access_active));
      assert (!(read_mac && access_issue));
    end
  end
`else
  // CHECKS
  logic checks_armed;

  djt_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (reset_n),
    .armed (checks_armed)
  );

  always @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!(merge_done && input_full));
      assert (!(start && access_active));
      assert (!(read_mac && access_issue));
    end
  end
`endif

endmodule
