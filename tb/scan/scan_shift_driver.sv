`timescale 1ns/1ps

module scan_shift_driver #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS = 10.0;      // shift clock, 100 MHz

  // CHAIN DATA
  // Each chain takes its own LFSR sequence, so that two chains of one length that were
  // exchanged would still fail. The check replays the same sequence.
  int unsigned cycles    [CHAINS];       // shift latency, from the trace
  bit          inverting [CHAINS];
  int unsigned bits;
  int unsigned total;
  int unsigned drive_state [CHAINS];
  int unsigned check_state [CHAINS];
  int unsigned checked    [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned first_bad  [CHAINS];
  string       observed   [CHAINS];
  string       observed_file;
  int          file;

  function automatic bit lfsr_step(ref int unsigned state);
    bit out;
    out = state[0];
    state = state >> 1;
    if (out) begin
      state = state ^ 32'hA300_0000;    // Galois feedback, no repeat within 50 million bits
    end
    return out;
  endfunction

  initial begin
    if (!$value$plusargs("bits=%d", bits)) begin
      $fatal(1, "no +bits given");
    end
    total = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int unsigned value;
      if (!$value$plusargs($sformatf("cycles%0d=%%d", k), cycles[k])) begin
        $fatal(1, "no +cycles%0d given", k);
      end
      if (!$value$plusargs($sformatf("inverting%0d=%%d", k), value)) begin
        $fatal(1, "no +inverting%0d given", k);
      end
      inverting[k] = value[0];
      drive_state[k] = 32'h1357_9BDF + 32'h0101_0101 * k;
      check_state[k] = drive_state[k];
      checked[k] = 0;
      mismatches[k] = 0;
      first_bad[k] = 0;
      observed[k] = "";
      if (cycles[k] + bits > total) begin
        total = cycles[k] + bits;
      end
    end
    if (!$value$plusargs("observed=%s", observed_file)) begin
      $fatal(1, "no +observed given");
    end
  end

  // SHIFT
  // scan_out is read in the low phase before each rising edge, after the lockup latches
  // have opened, and scan_in changes right after that read.
  initial begin
    clk = 1'b0;
    scan_in = '0;
    #(PERIOD_NS / 2);
    for (int unsigned edge_index = 0; edge_index < total; edge_index++) begin
      #(PERIOD_NS / 4);
      for (int k = 0; k < CHAINS; k++) begin
        if (edge_index >= cycles[k] && checked[k] < bits) begin
          bit expected;
          expected = lfsr_step(check_state[k]) ^ inverting[k];
          observed[k] = {observed[k], scan_out[k] ? "1" : "0"};
          if (scan_out[k] !== expected) begin
            if (mismatches[k] == 0) begin
              first_bad[k] = edge_index;
            end
            mismatches[k]++;
          end
          checked[k]++;
        end
        scan_in[k] = lfsr_step(drive_state[k]);
      end
      #(PERIOD_NS / 4);
      clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
    end
    #(PERIOD_NS / 4);

    // RESULTS
    file = $fopen(observed_file, "w");
    for (int k = 0; k < CHAINS; k++) begin
      $display("RESULT chain %0d checked %0d mismatches %0d first %0d", k, checked[k], mismatches[k], first_bad[k]);
      $fdisplay(file, "%s", observed[k]);
    end
    $fclose(file);
    $finish;
  end

endmodule
