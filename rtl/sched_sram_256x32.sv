// ====================================================================
// sched_sram_256x32.sv : 256 x 32 single-port SRAM with capture flop
// ====================================================================

module sched_sram_256x32 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  input  logic [31:0] bm,
  input  logic        capture,
  output logic [31:0] q
);

  logic [31:0] dout;
  logic        capture_clk;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men & ~scan_mode),
    .A_WEN       (wen),
    .A_REN       (men & ~wen),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Capture flop at the macro pins
  // The read data arrives late in the cycle, so the load enable is a clock
  // gate and nothing sits between A_DOUT and the flop.
  sched_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_mode),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    q <= dout;
  end

endmodule
