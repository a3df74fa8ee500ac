// Multiply-accumulate lane holding the hidden neurons of one weight byte.
module djt_mac_lane #(
  parameter int PASSES = 1
) (
  input  logic                    clk,
  input  logic [7:0]              weight,
  input  logic [7:0]              operand,
  input  logic [PASSES-1:0]       own_select,  // next cycle, layer 3: multiply by the lane's own activation
  input  logic [PASSES-1:0]       preload,     // load the bias, a cycle before the first product
  input  logic [PASSES-1:0]       accumulate,
  input  logic [15:0]             bias,
  input  logic                    activation_load,
  input  logic [3:0]              activation_shift,
  output logic signed [16:0]      product,
  output logic [PASSES-1:0][7:0]  activation
);

  // MULTIPLY

  // The select is registered in every lane, so that only a local mux stands in front of the multiplier
  logic [PASSES-1:0] own;
  logic [7:0]        own_value;
  logic [7:0]        factor;

  always_ff @(posedge clk) begin
    own <= own_select;
  end

  always_comb begin
    own_value = 8'd0;
    for (int q = 0; q < PASSES; q++) begin
      if (own[q]) begin
        own_value = own_value | activation[q];
      end
    end
  end

  assign factor = own != '0 ? own_value : operand;

  always_ff @(posedge clk) begin
    product <= $signed(weight) * $signed({1'b0, factor});
  end

  // ACCUMULATE

  // 22 bits hold the largest layer-1 sum, 60 * 128 * 255 plus a bias
  logic [PASSES-1:0][21:0] sum;

  always_ff @(posedge clk) begin
    for (int q = 0; q < PASSES; q++) begin
      if (preload[q]) begin
        sum[q] <= {{6{bias[15]}}, bias};
      end else if (accumulate[q]) begin
        sum[q] <= sum[q] + {{5{product[16]}}, product};
      end
    end
  end

  // SHIFT AND CLIP

  for (genvar q = 0; q < PASSES; q++) begin : g_pass
    logic [21:0] shifted;

    assign shifted = $signed(sum[q]) >>> activation_shift;

    always_ff @(posedge clk) begin
      if (activation_load) begin
        if (shifted[21]) begin
          activation[q] <= 8'd0;
        end else if (shifted[20:8] != 13'd0) begin
          activation[q] <= 8'd255;
        end else begin
          activation[q] <= shifted[7:0];
        end
      end
    end
  end

endmodule
