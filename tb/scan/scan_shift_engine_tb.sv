`timescale 1ns/1ps

module scan_shift_engine_tb;

  logic       clk;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  scan_shift_driver #(
    .CHAINS (4)
  ) driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Functional inputs are held at fixed values, and outputs other than scan_out are open.
  djt_engine dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .sector_id    (3'd5),
    .bc0_valid    (1'b0),
    .bc0_data     (72'h0),
    .bc1_valid    (1'b0),
    .bc1_data     (72'h0),
    .page_release (),
    .jet_valid    (1'b0),
    .jet_data     (64'h0),
    .jet_credit   (),
    .score_valid  (),
    .score_data   (),
    .score_credit (1'b0),
    .cfg_valid    (1'b0),
    .cfg_we       (1'b0),
    .cfg_addr     (10'h0),
    .cfg_wdata    (32'h0),
    .cfg_ack      (),
    .cfg_rdata    (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
