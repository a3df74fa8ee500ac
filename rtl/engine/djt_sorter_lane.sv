// Twelve-entry insertion sorter for one bank lane, highest key first.
module djt_sorter_lane (
  input  logic        clk,
  input  logic        clear,
  input  logic        insert,
  input  logic [39:0] key,
  input  logic        pop,
  output logic [39:0] head
);

  logic [11:0][39:0] entry;
  logic [11:0]       above;                // the new key ranks above this entry

  assign head = entry[0];

  // An empty entry holds key 0, which has the network inputs of a missing track.
  // A key of 0 is therefore never inserted, as it would change nothing.
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      above[i] = key > entry[i];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      entry <= '0;
    end else if (insert) begin
      for (int i = 0; i < 12; i++) begin
        if (above[i]) begin
          if (i == 0) begin
            entry[i] <= key;
          end else if (above[i - 1]) begin
            entry[i] <= entry[i - 1];
          end else begin
            entry[i] <= key;
          end
        end
      end
    end else if (pop) begin
      for (int i = 0; i < 11; i++) begin
        entry[i] <= entry[i + 1];
      end
      entry[11] <= '0;
    end
  end

endmodule
