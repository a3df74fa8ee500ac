// Core reset synchronizer and the reset pipeline towards the engines.
module djt_reset_ctrl (
  input  logic clk,
  input  logic rst_n,                  // reset pin
  output logic core_rst_n,
  output logic engine_rst_stage        // second stage; the third sits in each channel
);

  logic stage_1;

  djt_sync u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_rst_n)
  );

  always_ff @(posedge clk) begin
    stage_1          <= core_rst_n;
    engine_rst_stage <= stage_1;
  end

endmodule
