  // ====================================================================
  // row_group_probe.sv : mutant row group of slice 0 beside the design's
  // ====================================================================

  // Inserted at the end of a copy of sched_planner. The mutant clears bit
  // 2 of window row PROBE_ROW's term in slice 0's next row group.
  localparam int PROBE_ROW = 3;

  logic [3:0] probe_next_group;
  logic [3:0] probe_group;
  logic [3:0] probe_term;

  always_comb begin
    probe_next_group = {4{fallback}} & fall_group[0];
    for (int row = 0; row < 4; row++) begin
      probe_term = {4{row_hot[row]}} & row_group_table[row][0];
      if (row == PROBE_ROW) begin
        probe_term[2] = 1'b0;
      end
      probe_next_group = probe_next_group | probe_term;
    end
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_group <= 4'd0;
    end else if (load_now) begin
      probe_group <= row_group(start_origin_el, 2'd0);
    end else begin
      probe_group <= probe_next_group;
    end
  end

  // The block starts in reset
  logic probe_started = 1'b0;

  always_ff @(posedge clk) begin
    probe_started <= 1'b1;
  end

  always_comb begin
    if (!probe_started) begin
      assume (!rst_n);
    end
  end

  // Slice keys are legal only where the planner's row mask is, which
  // the slices' proof shows
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      if (phase[6]) begin
        assume (!slice_key[13*slice + 12] || row_legal[slice]);
      end
    end
  end

  // Phases and row mask as the slices' proof assumes them
  logic [7:0] probe_phase;
  logic [3:0] probe_row_legal;

  always_ff @(posedge clk) begin
    probe_phase     <= phase;
    probe_row_legal <= row_legal;
  end

  always_comb begin
    if (!rst_n) begin
      assert (phase == 8'd0);
    end
    assert ((phase[7:1] & (phase[7:1] - 7'd1)) == 7'd0);
    if (probe_started && rst_n) begin
      assert (phase[7:2] == probe_phase[6:1]);
    end
    if (probe_started && !probe_phase[1]) begin
      assert (row_legal == probe_row_legal);
    end
  end

  // Slice 0 scores a wrong row group only for an illegal row
  always_comb begin
    if (phase[2] && (probe_group != group[0])) begin
      assert (!row_legal[0]);
    end
  end
