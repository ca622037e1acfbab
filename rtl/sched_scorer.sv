// ====================================================================
// sched_scorer.sv : score and mask of one candidate
// ====================================================================

module sched_scorer (
  input  logic        window_clk,
  input  logic [7:0]  prio,
  input  logic [8:0]  cost,
  input  logic [7:0]  threshold,
  input  logic [7:0]  age_term,
  output logic [12:0] partial,
  output logic        high
);

  // Priority less step cost at the window edge
  logic [11:0] base;

  always_ff @(posedge window_clk) begin
    base <= {2'b00, prio, 2'b00} - {3'd0, cost};
    high <= prio >= threshold;
  end

  // The weighted age arrives with the last tile, so only the low byte is
  // added in that cycle. The carry into the top four bits is added after
  // the score register, where the best of the row has time to spare.
  logic [8:0] low_sum;

  assign low_sum = {1'b0, base[7:0]} + {1'b0, age_term};
  assign partial = {base[11:8], low_sum};

endmodule
