`timescale 1ns/1ps

module scan_shift_tagger_tb;

  logic       clk;
  logic [4:0] scan_in;
  wire  [4:0] scan_out;

  scan_shift_driver #(
    .CHAINS (5)
  ) driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // In shift both clocks run at 100 MHz; here they run in phase. Functional inputs are held
  // at fixed values, and outputs other than scan_out are open.
  djt_tagger dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .reg_clk    (clk),
    .reg_rst_n  (1'b1),
    .trk0_valid (1'b0),
    .trk0_ready (),
    .trk0_data  (96'h0),
    .trk1_valid (1'b0),
    .trk1_ready (),
    .trk1_data  (96'h0),
    .jet_valid  (1'b0),
    .jet_ready  (),
    .jet_data   (64'h0),
    .tag_valid  (),
    .tag_ready  (1'b0),
    .tag_data   (),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'h0),
    .reg_wdata  (32'h0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
