  // ====================================================================
  // slice_key_probe.sv : legal bit of a slice's key within the row mask
  // ====================================================================

  // Inserted at the end of a copy of sched_slice. The planner's decision
  // phases shift by one each cycle outside reset, and its row mask loads
  // only at the end of phase 1. The planner's proof asserts both.
  logic       probe_started = 1'b0;
  logic [7:1] probe_phase;
  logic       probe_row_legal;

  always_ff @(posedge clk) begin
    probe_started   <= 1'b1;
    probe_phase     <= phase;
    probe_row_legal <= row_legal;
  end

  always_comb begin
    if (!probe_started) begin
      assume (!rst_n);
    end
    if (!rst_n) begin
      assume (phase == 7'd0);
    end
    assume ((phase & (phase - 7'd1)) == 7'd0);
    if (probe_started && rst_n) begin
      assume (phase[7:2] == probe_phase[6:1]);
    end
    if (probe_started && !probe_phase[1]) begin
      assume (row_legal == probe_row_legal);
    end
  end

  // The key that the planner takes in phase 6 is legal only for a legal row
  always_comb begin
    if (phase[6]) begin
      assert (!best_key[12] || row_legal);
    end
  end
