// ====================================================================
// sched_reset_events_tb.sv : interrupt events across core resets
// ====================================================================
// A directed four-state bench of the interface specification's reset
// rules for the interrupt events, judged at the ports:
//   - section 8: all registers reset on rst_core_n, INT_STATUS and
//     SUBFRAMES to 0;
//   - section 10: a core reset alone clears every register, both resets
//     leave the block as after power-up, and a path_sync pulse before
//     the core has left reset is ignored;
//   - section 6: once the core has left reset, a path_sync pulse with
//     the build frame not complete counts in SUBFRAMES and sets
//     INT_STATUS.SYNC_MISSED.
// The bench starts from unknown flops and memories, so a register of
// INT_STATUS that no reset reaches reads unknown after power-up. A
// core reset asserted just after the clk_core edge that takes a
// path_sync pulse checks that the event raised by that pulse is
// cleared by the reset, and does not reach INT_STATUS once the core
// leaves it. Every read is compared in four states, and apb_irq is
// watched with every interrupt enabled.

`timescale 1ns/1ps

module sched_reset_events_tb;

  localparam real APB_PERIOD = 20.0;

  // Register offsets (interface specification, section 8)
  localparam logic [11:0] REG_INT_STATUS = 12'h00C;
  localparam logic [11:0] REG_INT_ENABLE = 12'h010;
  localparam logic [11:0] REG_SUBFRAMES  = 12'h02C;

  // SYNC_MISSED and every enable, the A1 bit included; reserved bits
  // ignore writes
  localparam logic [31:0] SYNC_MISSED = 32'h0000_0002;
  localparam logic [31:0] ALL_EVENTS  = 32'h0000_000F;

  // Reset lengths: twice the specification's minimum of 100 ns
  localparam real RESET_NS = 200.0;

  real         core_period;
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

  int          failures;
  int          cases;

  sched dut (.*);

  // Clocks, the APB clock drifting against the core clock
  initial begin
    core_period = 7.142;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_apb = 1'b0;
    #3.3;
    forever #(APB_PERIOD / 2.0) clk_apb = ~clk_apb;
  end

  // Watchdog
  initial begin
    #2ms;
    $error("RESET EVENTS: watchdog at %0t", $time);
    $display("RESET EVENTS FAIL: the bench did not finish");
    $finish;
  end

  task automatic fail(string text);
    failures++;
    $error("RESET EVENTS MISS %s", text);
  endtask

  // ------------------------------------------------------------------
  // APB
  // ------------------------------------------------------------------
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic slverr);
    int cycles;
    @(posedge clk_apb);
    apb_sel    <= #1 1'b1;
    apb_enable <= #1 1'b0;
    apb_write  <= #1 write;
    apb_addr   <= #1 address;
    apb_wdata  <= #1 wdata;
    @(posedge clk_apb);
    apb_enable <= #1 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_apb);
      cycles++;
    end while (apb_ready !== 1'b1 && cycles < 400);
    rdata  = apb_rdata;
    slverr = apb_slverr;
    if (apb_ready !== 1'b1)
      fail($sformatf("APB %s of 0x%03h: no apb_ready after 400 cycles", write ? "write" : "read", address));
    apb_sel    <= #1 1'b0;
    apb_enable <= #1 1'b0;
  endtask

  task automatic reg_write(string where, logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    logic        slverr;
    apb(1'b1, address, data, rdata, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("%s: write of 0x%08h to 0x%03h ended with apb_slverr %b", where, data, address, slverr));
  endtask

  task automatic reg_expect(string where, string name, logic [11:0] address, logic [31:0] expected);
    logic [31:0] rdata;
    logic        slverr;
    apb(1'b0, address, '0, rdata, slverr);
    if (slverr !== 1'b0 || rdata !== expected)
      fail($sformatf("%s: %s 0x%08h apb_slverr %b, expected 0x%08h apb_slverr 0",
                     where, name, rdata, slverr, expected));
  endtask

  // apb_irq with every event enabled: it follows the interrupt state
  // within 6 clk_apb cycles (section 10), so it is judged over 12
  task automatic irq_expect(string where, logic expected);
    int   wrong;
    logic first;
    reg_write(where, REG_INT_ENABLE, ALL_EVENTS);
    repeat (12) @(posedge clk_apb);
    wrong = 0;
    repeat (12) begin
      @(posedge clk_apb);
      if (apb_irq !== expected) begin
        if (wrong == 0)
          first = apb_irq;
        wrong++;
      end
    end
    if (wrong > 0)
      fail($sformatf("%s: apb_irq %b in %0d of 12 clk_apb cycles with every event enabled, expected %b",
                     where, first, wrong, expected));
  endtask

  // ------------------------------------------------------------------
  // Core
  // ------------------------------------------------------------------
  // trk_ready first rises 258 cycles after the cycle in which
  // rst_core_n rises (section 6)
  task automatic wait_clear(string where);
    int guard;
    guard = 0;
    while (trk_ready !== 1'b1 && guard < 1000) begin
      @(posedge clk_core);
      guard++;
    end
    if (trk_ready !== 1'b1)
      fail($sformatf("%s: trk_ready %b 1000 cycles after the reset", where, trk_ready));
    repeat (4) @(posedge clk_core);
  endtask

  // After any reset: every register at its reset value, no interrupt
  task automatic expect_reset_state(string where);
    wait_clear(where);
    reg_expect(where, "INT_STATUS", REG_INT_STATUS, '0);
    reg_expect(where, "SUBFRAMES", REG_SUBFRAMES, '0);
    irq_expect(where, 1'b0);
    cases++;
  endtask

  // A path_sync pulse of one cycle, taken by the clk_core edge at which
  // this task returns
  task automatic sync_pulse();
    @(posedge clk_core);
    path_sync <= #1 1'b1;
    @(posedge clk_core);
    path_sync <= #1 1'b0;
  endtask

  // A core reset, or both resets, asserted delay_ns after the edge that
  // takes a path_sync pulse
  task automatic reset_after_sync(real delay_ns, bit both);
    string where;
    where = $sformatf("%s asserted %0.2f ns after the clk_core edge that takes a path_sync pulse",
                      both ? "both resets" : "core reset", delay_ns);
    sync_pulse();
    #(delay_ns);
    rst_core_n = 1'b0;
    if (both)
      rst_apb_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    if (both)
      rst_apb_n = 1'b1;
    expect_reset_state(where);
    $display("RESET EVENTS CASE %s", where);
  endtask

  // ------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------
  real delays[$];

  initial begin
    failures   = 0;
    cases      = 0;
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

    // Power-up: every flop unknown, both resets low before the first
    // clock edge
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
    #(RESET_NS);
    rst_apb_n  = 1'b1;
    rst_core_n = 1'b1;
    expect_reset_state("power-up");
    $display("RESET EVENTS CASE power-up");

    // The pulse alone sets SYNC_MISSED and counts: the stimulus reaches
    // the core, and the interrupt shows at the port
    sync_pulse();
    repeat (8) @(posedge clk_core);
    reg_expect("path_sync pulse without a reset", "INT_STATUS", REG_INT_STATUS, SYNC_MISSED);
    reg_expect("path_sync pulse without a reset", "SUBFRAMES", REG_SUBFRAMES, 32'd1);
    irq_expect("path_sync pulse without a reset", 1'b1);
    reg_write("path_sync pulse without a reset", REG_INT_STATUS, ALL_EVENTS);
    reg_expect("path_sync pulse without a reset, after a write of 1", "INT_STATUS", REG_INT_STATUS, '0);
    irq_expect("path_sync pulse without a reset, after a write of 1", 1'b0);
    cases++;
    $display("RESET EVENTS CASE path_sync pulse without a reset");

    // A core reset at phases across the cycle after the pulse's edge and
    // one and two cycles later
    delays = '{0.5, 1.5, 3.0, 5.0, core_period - 0.6, core_period + 1.0, 2.0 * core_period + 1.0};
    foreach (delays[index])
      reset_after_sync(delays[index], 1'b0);

    // Both resets just after the pulse's edge
    reset_after_sync(1.0, 1'b1);

    // A pulse that starts before a core reset and ends inside it
    begin
      string where;
      where = "path_sync high from the cycle before a core reset until 20 ns before its release";
      @(posedge clk_core);
      path_sync <= #1 1'b1;
      @(posedge clk_core);
      #1.5;
      rst_core_n = 1'b0;
      #(RESET_NS - 20.0);
      path_sync  = 1'b0;
      #20.0;
      rst_core_n = 1'b1;
      expect_reset_state(where);
      $display("RESET EVENTS CASE %s", where);
    end

    if (failures == 0)
      $display("RESET EVENTS PASS: %0d cases", cases);
    else
      $display("RESET EVENTS FAIL: %0d misses in %0d cases", failures, cases);
    $finish;
  end

endmodule
