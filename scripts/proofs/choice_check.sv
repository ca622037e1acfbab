// ====================================================================
// choice_check.sv : choice of four blind to an illegal key's score
// ====================================================================

module choice_check (
  input logic [51:0] keys,
  input logic [11:0] score,
  input logic [1:0]  changed
);

  logic [51:0] keys_changed;
  logic [3:0]  wins;
  logic [3:0]  wins_changed;
  logic        any_legal;
  logic [4:0]  row_hot;
  logic [4:0]  row_hot_changed;

  // One key's score replaced, its legal bit kept
  always_comb begin
    keys_changed                      = keys;
    keys_changed[13*changed +: 12]    = score;
  end

  sched_select #(
    .ENTRIES (4)
  ) u_choice (
    .keys   (keys),
    .winner (wins)
  );

  sched_select #(
    .ENTRIES (4)
  ) u_choice_changed (
    .keys   (keys_changed),
    .winner (wins_changed)
  );

  // Row mask as the planner, the slices and the age unit form it
  assign any_legal       = keys[12] | keys[25] | keys[38] | keys[51];
  assign row_hot         = {~any_legal, wins & {4{any_legal}}};
  assign row_hot_changed = {~any_legal, wins_changed & {4{any_legal}}};

  always_comb begin
    if (!keys[13*changed + 12]) begin
      assert (row_hot == row_hot_changed);
    end
  end

endmodule
