// Trim register that cuts a track word to the 72-bit broadcast word.
module djt_trim (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        take,
  input  logic [95:0] word,
  output logic        bc_valid,
  output logic [71:0] bc_data
);

  logic        eoe;
  logic [7:0]  event_tag;
  logic [11:0] phi;
  logic [11:0] eta;
  logic [15:0] pt;
  logic [13:0] d0;
  logic [13:0] z0;
  logic [7:0]  sig;
  logic [7:0]  qual;
  logic [2:0]  hits;
  logic [7:0]  pt8;
  logic [7:0]  d08;
  logic [7:0]  z08;
  logic [7:0]  qual8;
  logic        up;
  logic        down;
  logic [71:0] track_beat;
  logic [71:0] eoe_beat;

  // min(value >> shift, 255)
  function automatic logic [7:0] saturate_byte(input logic [15:0] value, input int shift);
    logic [15:0] scaled;
    scaled = value >> shift;
    return (scaled[15:8] != 8'd0) ? 8'hFF : scaled[7:0];
  endfunction

  // The magnitude of -8192 is 8192, which still fits 14 unsigned bits.
  function automatic logic [15:0] magnitude(input logic [13:0] value);
    return {2'b00, value[13] ? 14'(-value) : value};
  endfunction

  assign eoe       = word[95];
  assign event_tag = word[94:87];
  assign phi       = word[86:75];
  assign eta       = word[74:63];
  assign pt        = word[62:47];
  assign d0        = word[46:33];
  assign z0        = word[32:19];
  assign sig       = word[18:11];
  assign qual      = word[10:3];
  assign hits      = word[2:0];

  // FEATURE BYTES
  assign pt8   = saturate_byte(pt, 4);
  assign d08   = saturate_byte(magnitude(d0), 2);
  assign z08   = saturate_byte(magnitude(z0), 4);
  assign qual8 = (hits == 3'd0) ? 8'd0 : qual;

  // SECTOR AND BORDERS
  assign up   = phi[8:7] == 2'b11;               // offset 384 or more
  assign down = phi[8:7] == 2'b00;               // offset below 128

  assign track_beat = {1'b0, event_tag[1:0], phi[11:9], up, down, phi, eta, sig, pt8, d08, z08, qual8};
  assign eoe_beat   = {1'b1, event_tag[1:0], 5'd0, 56'd0, event_tag};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= take;
    end
  end

  // The data register loads every cycle. The head changes only when words move, so it
  // toggles no more often than an enabled register would.
  always_ff @(posedge clk) begin
    bc_data <= eoe ? eoe_beat : track_beat;
  end

endmodule
