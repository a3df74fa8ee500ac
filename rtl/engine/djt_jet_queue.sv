// Eight-entry jet queue with its credit return.
module djt_jet_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        jet_valid,
  input  logic [63:0] jet_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        jet_credit
);

  logic [7:0][63:0] entry;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       fill;
  logic [3:0]       credits_owed;
  logic             entry_clk;

  assign head_valid = fill != 4'd0;
  assign head_data  = entry[read_pointer];

  // STORAGE

  djt_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (jet_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  // The gated clock only runs in a cycle with a write
  always_ff @(posedge entry_clk) begin
    entry[write_pointer] <= jet_data;
  end

  // POINTERS

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      fill          <= 4'd0;
    end else begin
      if (jet_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fill <= fill + {3'd0, jet_valid} - {3'd0, pop};
    end
  end

  // CREDIT RETURN

  // Reset leaves all eight credits owed, so they go out in the first cycles.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_owed <= 4'd8;
      jet_credit   <= 1'b0;
    end else begin
      jet_credit   <= credits_owed != 4'd0;
      credits_owed <= credits_owed + {3'd0, pop} - {3'd0, credits_owed != 4'd0};
    end
  end

  // Synthesis reads the checks without their arming, because the netlist of the laid-out
  // engine must stay as it is. Simulation arms them after the first full reset.
`ifdef SYNTHESIS
  // CHECKS

  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(jet_valid && fill == 4'd8));
      assert (!(pop && fill == 4'd0));
    end
  end
`else
  // CHECKS
  logic checks_armed;

  djt_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (reset_n),
    .armed (checks_armed)
  );

  always @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!(jet_valid && fill == 4'd8));
      assert (!(pop && fill == 4'd0));
    end
  end
`endif

endmodule
