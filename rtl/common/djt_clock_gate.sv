// Clock gate on the kit's integrated clock-gating cell.
module djt_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,    // scan_en: the gate is open during shift
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
