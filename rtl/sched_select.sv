// ====================================================================
// sched_select.sv : best candidate of one window row
// ====================================================================

module sched_select #(
  parameter int COLUMNS = 8
) (
  input  logic [12*COLUMNS-1:0]          scores,
  input  logic [COLUMNS-1:0]             legal,
  input  logic [COLUMNS-1:0]             high,
  output logic [11:0]                    best_score,
  output logic                           best_legal,
  output logic                           best_high,
  output logic [$clog2(COLUMNS)-1:0]     best_column
);

  localparam int LEVELS = $clog2(COLUMNS);
  localparam int LEAVES = 1 << LEVELS;

  // Each entry is ranked by one unsigned key, legal bit on top and the
  // score in offset binary below, so an illegal entry never beats a legal one.
  logic [12:0]         node_key    [LEAVES];
  logic                node_high   [LEAVES];
  logic [LEVELS-1:0]   node_column [LEAVES];

  // Pairwise tree, lower column on the left
  // The right entry wins only when strictly better, so ties go to the
  // lower column.
  always_comb begin
    logic right_wins;
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (leaf < COLUMNS) begin
        node_key[leaf]  = {legal[leaf], ~scores[12*leaf + 11], scores[12*leaf +: 11]};
        node_high[leaf] = high[leaf];
      end else begin
        node_key[leaf]  = 13'd0;
        node_high[leaf] = 1'b0;
      end
      node_column[leaf] = LEVELS'(leaf);
    end

    for (int level = 0; level < LEVELS; level++) begin
      for (int pair = 0; pair < (LEAVES >> (level + 1)); pair++) begin
        right_wins = node_key[2*pair+1] > node_key[2*pair];
        if (right_wins) begin
          node_key[pair]    = node_key[2*pair+1];
          node_high[pair]   = node_high[2*pair+1];
          node_column[pair] = node_column[2*pair+1];
        end else begin
          node_key[pair]    = node_key[2*pair];
          node_high[pair]   = node_high[2*pair];
          node_column[pair] = node_column[2*pair];
        end
      end
    end
  end

  assign best_score  = {~node_key[0][11], node_key[0][10:0]};
  assign best_legal  = node_key[0][12];
  assign best_high   = node_high[0];
  assign best_column = node_column[0];

endmodule
