// ====================================================================
// sched_scan_tb.sv : shift through every scan chain of the netlist
// ====================================================================

`timescale 1ns/1ps

module sched_scan_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  CHAINS       = 12;
  localparam int  MAX_LENGTH   = 599;
  localparam int  CYCLES       = 1300;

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

  logic [CHAINS-1:0] applied  [CYCLES];
  logic [CHAINS-1:0] captured [CYCLES];
  int                expected [CHAINS];
  int                failures;

  sched dut (.*);

  // Shift clocks, both ports in phase
  initial begin
    clk_core = 1'b0;
    forever #(SHIFT_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_apb = 1'b0;
    forever #(SHIFT_PERIOD / 2.0) clk_apb = ~clk_apb;
  end

  // Pseudo-random scan data
  // A 32-bit xorshift keeps the sequence the same in every simulator.
  logic [31:0] pattern_state;

  function automatic logic [31:0] next_pattern(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Smallest delay at which the output repeats the input
  task automatic find_delay(input int chain, output int delay, output int match_count);
    bit equal;
    delay       = 0;
    match_count = 0;
    for (int length = 1; length <= MAX_LENGTH; length++) begin
      equal = 1'b1;
      for (int cycle = length; cycle < CYCLES && equal; cycle++) begin
        equal = (captured[cycle][chain] === applied[cycle - length][chain]);
      end
      if (equal) begin
        match_count++;
        if (delay == 0) begin
          delay = length;
        end
      end
    end
  endtask

  function automatic int unknown_count(int chain, int first);
    int count;
    count = 0;
    for (int cycle = first; cycle < CYCLES; cycle++) begin
      if ($isunknown(captured[cycle][chain])) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int length;
    int match_count;
    int unknowns;

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($value$plusargs($sformatf("chain_length_%0d=%%d", chain), length)) begin
        expected[chain] = length;
      end else begin
        $error("no expected length for chain %0d (+chain_length_%0d)", chain, chain);
        expected[chain] = -1;
        failures++;
      end
    end

    // Shift mode, resets released
    rst_core_n = 1'b1;
    rst_apb_n  = 1'b1;
    scan_en    = 1'b1;
    scan_mode  = 1'b1;
    scan_in    = '0;
    trk_valid  = 1'b0;
    trk_data   = '0;
    path_ready = 1'b0;
    path_sync  = 1'b0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = '0;
    apb_wdata  = '0;
    pattern_state = 32'h2545_f491;

    // Output sampled and input changed at the falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_core);
      captured[cycle] = scan_out;
      pattern_state   = next_pattern(pattern_state);
      scan_in         = pattern_state[CHAINS-1:0];
      applied[cycle]  = scan_in;
    end

    // Delay and length of every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      find_delay(chain, length, match_count);
      if (length == 0) begin
        unknowns = unknown_count(chain, expected[chain] > 0 ? expected[chain] : 1);
        $display("chain %2d  length none  expected %4d  unknown outputs %0d",
                 chain, expected[chain], unknowns);
        $error("chain %0d: scan_out repeats scan_in at no delay from 1 to %0d", chain, MAX_LENGTH);
        failures++;
        continue;
      end

      unknowns = unknown_count(chain, length);
      $display("chain %2d  length %4d  expected %4d  unknown outputs %0d",
               chain, length, expected[chain], unknowns);
      if (match_count > 1) begin
        $error("chain %0d: scan_out repeats scan_in at %0d delays", chain, match_count);
        failures++;
      end
      if (unknowns > 0) begin
        $error("chain %0d: %0d unknown outputs after cycle %0d", chain, unknowns, length);
        failures++;
      end
      if (length != expected[chain]) begin
        $error("chain %0d: %0d flops, the layout lists %0d", chain, length, expected[chain]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d errors", failures);
    end
    $finish;
  end

endmodule
