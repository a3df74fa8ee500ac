// Registers beside the pins of two engines that face each other across a channel.
module djt_pair_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        engine_rst_stage,
  input  logic        bc0_valid_in,
  input  logic [71:0] bc0_data_in,
  input  logic        bc1_valid_in,
  input  logic [71:0] bc1_data_in,
  input  logic [63:0] jet_data_in,
  output logic        engine_rst_n,
  output logic        bc0_valid,
  output logic [71:0] bc0_data,
  output logic        bc1_valid,
  output logic [71:0] bc1_data,
  output logic [63:0] jet_data
);

  always_ff @(posedge clk) begin
    engine_rst_n <= engine_rst_stage;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc0_valid <= 1'b0;
      bc1_valid <= 1'b0;
    end else begin
      bc0_valid <= bc0_valid_in;
      bc1_valid <= bc1_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    bc0_data <= bc0_data_in;
    bc1_data <= bc1_data_in;
    jet_data <= jet_data_in;
  end

endmodule
