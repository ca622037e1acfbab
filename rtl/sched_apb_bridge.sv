// ====================================================================
// sched_apb_bridge.sv : APB slave and handshake to the core
// ====================================================================

module sched_apb_bridge (
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,
  output logic        req,
  output logic [11:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err,
  input  logic        core_rst_n,
  input  logic        irq
);

  // ==================================================================
  // Synchronizers from the core
  // ==================================================================

  logic ack_seen;
  logic core_live;
  logic irq_seen;

  // The acknowledge and the core's reset state are synchronized without
  // the APB reset, so they stay true through it: a transfer taken just
  // after an APB reset then sees the core as it is, and one whose setup
  // phase fell inside both resets ends with an error.
  sched_sync u_ack_sync (
    .clk   (clk_apb),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_seen)
  );

  sched_sync u_core_reset_sync (
    .clk   (clk_apb),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_live)
  );

  sched_sync u_irq_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (irq),
    .q     (irq_seen)
  );

  // ==================================================================
  // Transfer capture
  // ==================================================================

  logic pending;
  logic setup;

  // A transfer is taken at its setup phase, or at its access phase when
  // the setup phase fell inside the synchronized APB reset. The ready
  // term keeps the access phase of a finished transfer from starting it
  // again.
  assign setup = apb_sel & ~pending & ~apb_ready;

  always_ff @(posedge clk_apb) begin
    if (setup) begin
      req_addr  <= apb_addr;
      req_write <= apb_write;
      req_wdata <= apb_wdata;
    end
  end

  // ==================================================================
  // Request and response
  // ==================================================================

  logic core_down;
  logic may_raise;
  logic answer;
  logic refuse;

  assign core_down = ~core_live;
  assign may_raise = core_live & ~ack_seen;

  // An acknowledge that arrives together with the core reset state
  // still answers, with the read data the core held before its reset.
  // Ready is given only in an access phase.
  assign answer = pending & apb_enable & req & ack_seen;
  assign refuse = pending & apb_enable & core_down & ~answer;

  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      pending    <= 1'b0;
      req        <= 1'b0;
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= 32'd0;
    end
    else begin
      apb_ready  <= answer | refuse;
      apb_slverr <= refuse | (answer & ack_err);
      if (answer) begin
        apb_rdata <= ack_rdata;
      end
      else if (refuse) begin
        apb_rdata <= 32'd0;
      end

      if (setup) begin
        pending <= 1'b1;
        req     <= may_raise;
      end
      else if (answer || refuse) begin
        pending <= 1'b0;
        req     <= 1'b0;
      end
      else if (pending && may_raise) begin
        req <= 1'b1;
      end
    end
  end

  // ==================================================================
  // Interrupt
  // ==================================================================

  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      apb_irq <= 1'b0;
    end
    else begin
      apb_irq <= irq_seen;
    end
  end

endmodule
