// ====================================================================
// sched_scorer.sv : score and mask of one candidate
// ====================================================================

module sched_scorer (
  input  logic        window_clk,
  input  logic [7:0]  prio,
  input  logic [7:0]  column_cost,
  input  logic [7:0]  row_cost,
  input  logic [7:0]  threshold,
  input  logic [3:0]  age,
  input  logic [3:0]  age_weight,
  input  logic        column_legal,
  input  logic        row_legal,
  output logic [11:0] score,
  output logic        legal,
  output logic        high
);

  // Priority and step cost at the window edge
  // The age term arrives a cycle later, so the rest of the sum is
  // registered here to keep that cycle short.
  logic [11:0] base;
  logic [7:0]  age_term;

  always_ff @(posedge window_clk) begin
    base <= {2'b00, prio, 2'b00} - {4'd0, column_cost} - {4'd0, row_cost};
    high <= prio >= threshold;
  end

  // Two's complement in 12 bits covers -510 to 1245
  assign age_term = {4'd0, age_weight} * {4'd0, age};
  assign score    = base + {4'd0, age_term};
  assign legal    = column_legal & row_legal;

endmodule
