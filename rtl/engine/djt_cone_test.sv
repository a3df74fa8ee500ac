// Three-stage cone test of one gathered track.
module djt_cone_test (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        track_valid,
  input  logic [63:0] track,
  input  logic [11:0] jet_phi,
  input  logic [11:0] jet_eta,
  input  logic [20:0] cone_r2,
  output logic        in_cone,
  output logic [39:0] key
);

  // WRAP AND SUBTRACT

  logic [11:0] phi_forward;
  logic [11:0] phi_backward;
  logic [12:0] eta_forward;
  logic [12:0] eta_backward;
  logic [11:0] phi_distance;
  logic [12:0] eta_distance;

  // Both differences are formed and the positive one is kept, to avoid a negation after the subtraction
  assign phi_forward  = track[63:52] - jet_phi;
  assign phi_backward = jet_phi - track[63:52];
  assign eta_forward  = {track[51], track[51:40]} - {jet_eta[11], jet_eta};
  assign eta_backward = {jet_eta[11], jet_eta} - {track[51], track[51:40]};
  assign phi_distance = phi_forward[11] ? phi_backward : phi_forward;
  assign eta_distance = eta_forward[12] ? eta_backward : eta_forward;

  logic        box_valid;
  logic [9:0]  box_phi;
  logic [9:0]  box_eta;
  logic [39:0] box_key;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      box_valid <= 1'b0;
    end else begin
      box_valid <= track_valid && phi_distance[11:10] == 2'b00 && eta_distance[12:10] == 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    box_phi <= phi_distance[9:0];
    box_eta <= eta_distance[9:0];
    box_key <= track[39:0];
  end

  // SQUARE

  // Each square is kept as a sum and a carry vector, so that the carry
  // propagation happens once, in the compare. The vectors are 22 bits wide and
  // every sum below is taken modulo 2^22, which holds the compare exactly.
  function automatic logic [43:0] compress(input logic [21:0] x, input logic [21:0] y, input logic [21:0] z);
    compress = {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  logic             square_valid;
  logic [1:0][21:0] square_sum;            // phi, eta
  logic [1:0][21:0] square_carry;
  logic [39:0]      square_key;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= box_valid;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_square
    logic [9:0]       a;
    logic [9:0][21:0] row;
    logic [43:0]      level1a;
    logic [43:0]      level1b;
    logic [43:0]      level1c;
    logic [43:0]      level2a;
    logic [43:0]      level2b;
    logic [43:0]      level3;
    logic [43:0]      level4;
    logic [43:0]      level5;

    assign a = c == 0 ? box_phi : box_eta;

    // Folded partial products: row i holds a[i] at bit 2i and a[i] & a[j] at bit i + j + 1 for j > i
    for (genvar i = 0; i < 10; i++) begin : g_row
      for (genvar k = 0; k < 22; k++) begin : g_bit
        if (k == 2 * i) begin : g_diagonal
          assign row[i][k] = a[i];
        end else if (k >= 2 * i + 2 && k <= i + 10) begin : g_pair
          assign row[i][k] = a[i] & a[k - i - 1];
        end else begin : g_zero
          assign row[i][k] = 1'b0;
        end
      end
    end

    assign level1a = compress(row[0], row[1], row[2]);
    assign level1b = compress(row[3], row[4], row[5]);
    assign level1c = compress(row[6], row[7], row[8]);
    assign level2a = compress(level1a[43:22], level1a[21:0], level1b[43:22]);
    assign level2b = compress(level1b[21:0], level1c[43:22], level1c[21:0]);
    assign level3  = compress(level2a[43:22], level2a[21:0], level2b[43:22]);
    assign level4  = compress(level3[43:22], level3[21:0], level2b[21:0]);
    assign level5  = compress(level4[43:22], level4[21:0], row[9]);

    always_ff @(posedge clk) begin
      square_sum[c]   <= level5[43:22];
      square_carry[c] <= level5[21:0];
    end
  end

  always_ff @(posedge clk) begin
    square_key <= box_key;
  end

  // ADD AND COMPARE

  // A track is in the cone when phi^2 + eta^2 - CONE_R2 - 1 is negative
  logic [21:0] limit;
  logic [43:0] merge1;
  logic [43:0] merge2;
  logic [43:0] merge3;
  logic signed [21:0] margin;

  assign limit  = ~{1'b0, cone_r2};
  assign merge1 = compress(square_sum[0], square_carry[0], square_sum[1]);
  assign merge2 = compress(merge1[43:22], merge1[21:0], square_carry[1]);
  assign merge3 = compress(merge2[43:22], merge2[21:0], limit);
  assign margin = merge3[43:22] + merge3[21:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_cone <= 1'b0;
    end else begin
      in_cone <= square_valid && margin < 0;
    end
  end

  always_ff @(posedge clk) begin
    key <= square_key;
  end

endmodule
