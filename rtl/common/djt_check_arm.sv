// Enable for simulation checks, raised by a reset held for 8 cycles.
module djt_check_arm (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  // Registers hold their power-up values until the first full reset, and a low pulse out of
  // a reset pipeline's power-up state lasts at most six cycles. The shortest reset that any
  // block takes is 8 cycles, so that length arms the checks and a power-up pulse does not.
  logic [2:0] low_cycles = '0;

  initial armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (low_cycles == 3'd7) begin
        armed <= 1'b1;
      end else begin
        low_cycles <= low_cycles + 3'd1;
      end
    end else begin
      low_cycles <= '0;
    end
  end

endmodule
