// Merge of the four sorter lanes into the twelve ranks, two cycles a rank.
module djt_sorter_merge (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            run,
  input  logic [3:0][39:0] head,
  output logic [3:0]      pop,
  output logic            shift_valid,
  output logic [39:0]     shift_key,
  output logic            done
);

  logic       pick;                        // second cycle of a rank
  logic [3:0] rank;
  logic [3:0] winner;
  logic [3:0] best;                        // one-hot lane of the highest head

  // COMPARE

  // Ties go to the lower lane. Equal keys carry equal inputs, so the choice does not matter.
  logic ge01;
  logic ge02;
  logic ge03;
  logic ge12;
  logic ge13;
  logic ge23;

  assign ge01 = head[0] >= head[1];
  assign ge02 = head[0] >= head[2];
  assign ge03 = head[0] >= head[3];
  assign ge12 = head[1] >= head[2];
  assign ge13 = head[1] >= head[3];
  assign ge23 = head[2] >= head[3];

  assign best[0] = ge01 && ge02 && ge03;
  assign best[1] = !ge01 && ge12 && ge13;
  assign best[2] = !ge02 && !ge12 && ge23;
  assign best[3] = !ge03 && !ge13 && !ge23;

  always_ff @(posedge clk) begin
    winner <= best;
  end

  // PICK

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick <= 1'b0;
      rank <= 4'd0;
    end else if (pick) begin
      pick <= 1'b0;
      rank <= done ? 4'd0 : rank + 4'd1;
    end else if (run) begin
      pick <= 1'b1;
    end
  end

  assign pop         = pick ? winner : 4'b0000;
  assign shift_valid = pick;
  assign done        = pick && rank == 4'd11;

  always_comb begin
    shift_key = '0;
    for (int i = 0; i < 4; i++) begin
      if (winner[i]) begin
        shift_key = shift_key | head[i];
      end
    end
  end

endmodule
