// ====================================================================
// sched_reset_sync.sv : reset synchronizer with scan bypass
// ====================================================================

module sched_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan drives the reset port straight to the flops. The choice is the
  // kit's multiplexer cell, because a choice built of gates may glitch
  // when the select and an input change together.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage[1]),
    .A1 (rst_n_in),
    .S  (scan_mode),
    .X  (rst_n_out)
  );

endmodule
