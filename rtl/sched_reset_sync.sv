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

  // Scan drives the reset port straight to the flops
  assign rst_n_out = scan_mode ? rst_n_in : stage[1];

endmodule
