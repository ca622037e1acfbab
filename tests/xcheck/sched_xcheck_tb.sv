// ====================================================================
// sched_xcheck_tb.sv : four-state check of control outputs at reset
// ====================================================================

`timescale 1ns/1ps

module sched_xcheck_tb;

  localparam real CORE_PERIOD = 7.142;
  localparam real APB_PERIOD  = 20.0;

  logic        clk_core;
  logic        clk_apb;
  logic        rst_core_n;
  logic        rst_apb_n;
  logic        trk_valid;
  logic        trk_ready;
  logic [63:0] trk_data;
  logic        path_valid;
  logic        path_ready;
  logic [31:0] path_data;
  logic        path_sync;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        apb_irq;
  logic        scan_en;
  logic        scan_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;
  logic        judging;
  int          unknowns;

  sched dut (.*);

  // Clocks, the APB clock drifting against the core clock
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_apb = 1'b0;
    #3.3;
    forever #(APB_PERIOD / 2.0) clk_apb = ~clk_apb;
  end

  // Control outputs
  // Data outputs may stay unknown while their valid or ready is low.
  // scan_out is undefined in functional mode. The RTL ties it low, but a
  // netlist drives it from the last flop of each chain, which may be a
  // data flop without reset, so it is judged on the RTL only.
`ifdef XCHECK_NETLIST
  wire scan_out_unknown = 1'b0;
`else
  wire scan_out_unknown = $isunknown(scan_out);
`endif

  always @(posedge clk_core) begin
    if (judging && ($isunknown(trk_ready) || $isunknown(path_valid) || scan_out_unknown)) begin
      unknowns++;
      $error("unknown core control output at %0t: trk_ready=%b path_valid=%b scan_out=%b",
             $time, trk_ready, path_valid, scan_out);
    end
  end

  always @(posedge clk_apb) begin
    if (judging && ($isunknown(apb_ready) || $isunknown(apb_slverr) || $isunknown(apb_irq))) begin
      unknowns++;
      $error("unknown APB control output at %0t: apb_ready=%b apb_slverr=%b apb_irq=%b",
             $time, apb_ready, apb_slverr, apb_irq);
    end
  end

  // Both resets at their minimum lengths from the unknown power-up state
  initial begin
    judging    = 1'b0;
    unknowns   = 0;
    trk_valid  = 1'b0;
    trk_data   = '0;
    path_ready = 1'b0;
    path_sync  = 1'b0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = '0;
    apb_wdata  = '0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;
    rst_core_n = 1'bx;
    rst_apb_n  = 1'bx;
    #5;
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
    #60;
    judging    = 1'b1;
    #40;
    rst_apb_n  = 1'b1;
    rst_core_n = 1'b1;
    repeat (400) @(posedge clk_core);
    path_ready = 1'b1;
    repeat (400) @(posedge clk_core);
`ifdef XCHECK_NETLIST
    $display("XCHECK NOTE scan_out %b, not judged", scan_out);
`endif
    if (unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs", unknowns);
    end
    $finish;
  end

endmodule
