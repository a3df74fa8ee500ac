// One register stage of both broadcast buses.
module djt_spine_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bc0_valid_in,
  input  logic [71:0] bc0_data_in,
  input  logic        bc1_valid_in,
  input  logic [71:0] bc1_data_in,
  output logic        bc0_valid,
  output logic [71:0] bc0_data,
  output logic        bc1_valid,
  output logic [71:0] bc1_data
);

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
  end

endmodule
