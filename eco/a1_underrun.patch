# ====================================================================
# a1_underrun.patch : sticky underrun flag and its interrupt enable
# ====================================================================

--- a/rtl/sched_regs.sv
+++ b/rtl/sched_regs.sv
@@ -121,12 +121,12 @@
   // Control registers
   // ==================================================================
 
-  logic [2:0] int_enable;
+  logic [3:0] int_enable;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       enable      <= 1'b0;
-      int_enable  <= 3'd0;
+      int_enable  <= 4'd0;
       start_az    <= 7'h40;
       start_el    <= 6'h20;
       max_az_step <= 4'd8;
@@ -147,7 +147,7 @@
           enable <= req_wdata[0];
         end
         INT_ENABLE: begin
-          int_enable <= req_wdata[2:0];
+          int_enable <= req_wdata[3:0];
         end
         START: begin
           start_az <= req_wdata[6:0];
@@ -185,16 +185,16 @@
   // ==================================================================
 
   // An event in the same cycle as a write of 1 leaves its bit set.
-  logic [2:0] int_status;
-  logic [2:0] int_clear;
-  logic [2:0] int_event;
+  logic [3:0] int_status;
+  logic [3:0] int_clear;
+  logic [3:0] int_event;
 
-  assign int_clear = (write_strobe && (index == INT_STATUS)) ? req_wdata[2:0] : 3'd0;
-  assign int_event = {evt_no_candidate, evt_sync_missed, evt_swap_done};
+  assign int_clear = (write_strobe && (index == INT_STATUS)) ? req_wdata[3:0] : 4'd0;
+  assign int_event = {evt_underrun, evt_no_candidate, evt_sync_missed, evt_swap_done};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      int_status <= 3'd0;
+      int_status <= 4'd0;
       irq        <= 1'b0;
     end
     else begin
@@ -285,8 +285,8 @@
       CTRL:       read_data = {31'd0, enable};
       STATUS:     read_data = {25'd0, st_queue_empty, st_queue_full, st_init_busy, st_swap_busy,
                                st_frame_complete, st_plan_copy, st_running};
-      INT_STATUS: read_data = {29'd0, int_status};
-      INT_ENABLE: read_data = {29'd0, int_enable};
+      INT_STATUS: read_data = {28'd0, int_status};
+      INT_ENABLE: read_data = {28'd0, int_enable};
       START:      read_data = {18'd0, start_el, 1'b0, start_az};
       LIMITS:     read_data = {13'd0, acc_az, 5'd0, max_el_step, 4'd0, max_az_step};
       WEIGHTS:    read_data = {20'd0, step_weight, 4'd0, age_weight};
--- a/tb/sched_tb.sv
+++ b/tb/sched_tb.sv
@@ -140,6 +140,12 @@
   bit             underrun_exact;
   longint         underrun_count;
 
+  // The UNDERRUN flag may differ from the model's after an underrun cycle
+  // during a write of CTRL or INT_STATUS, until a clear or a sure event
+  bit             underrun_window;
+  bit             underrun_in_window;
+  bit             underrun_unsure;
+
   logic [63:0]    record_queue[$];
   int             record_gap;
   int             record_idle;
@@ -187,6 +193,7 @@
     underrun_counting = 0;
     underrun_exact    = 1;
     underrun_count    = 0;
+    underrun_unsure   = 0;
     hold_valid        = 0;
     init_late_reported = 0;
     core_resets++;
@@ -356,9 +363,19 @@
         point_seen(path_data);
       if (path_valid === 1'b1 && path_ready !== 1'b1)
         quiet = 0;
-      if (underrun_counting && path_ready === 1'b1 && path_valid === 1'b0) begin
+      if (underrun_counting && path_ready === 1'b1 && path_valid === 1'b0)
         underrun_count++;
-        regs.set_event(INT_UNDERRUN);
+
+      // UNDERRUN flag
+      if (path_ready === 1'b1 && path_valid === 1'b0 && (regs.ctrl[0] || underrun_window)) begin
+        if (underrun_window) begin
+          underrun_in_window = 1;
+          underrun_unsure    = 1;
+        end
+        else begin
+          regs.set_event(INT_UNDERRUN);
+          underrun_unsure = 0;
+        end
       end
 
       // Change windows that close now
@@ -609,9 +626,14 @@
       else if (planner_mode == PLANNER_STOPPED)
         change.must_by = stream.observed;
     end
+    underrun_window    = (address == REG_CTRL || address == REG_INT_STATUS);
+    underrun_in_window = 0;
     apb_transfer(1, address, data, rdata, slverr, aborted, 10);
+    underrun_window = 0;
     if (aborted || resets != core_resets)
       return;
+    if (address == REG_INT_STATUS && data[INT_UNDERRUN] && !underrun_in_window)
+      underrun_unsure = 0;
     wanted = regs.write(address, data);
     if (slverr !== wanted)
       fail($sformatf("write of 0x%08h to 0x%03h: slverr %b, expected %b", data, address, slverr, wanted));
@@ -624,6 +646,8 @@
     bit          slverr;
     bit          aborted;
     apb_transfer(0, address, 0, data, slverr, aborted, 10);
+    if (address == REG_INT_STATUS && underrun_unsure)
+      mask[INT_UNDERRUN] = 1'b0;
     if (slverr !== 1'b0 || (data & mask) !== (expected & mask))
       fail($sformatf("read %s0x%03h: 0x%08h slverr %b, expected 0x%08h (mask 0x%08h)",
                      name, address, data, slverr, expected, mask));
@@ -745,7 +769,7 @@
     if (underrun_exact)
       reg_check(REG_UNDERRUNS, (underrun_count > 65535) ? 32'hFFFF : 32'(underrun_count), '1, "UNDERRUNS ");
     apb_cycles(4);
-    if (apb_irq !== regs.irq())
+    if (apb_irq !== regs.irq() && !(underrun_unsure && regs.int_enable[INT_UNDERRUN]))
       fail($sformatf("%s: apb_irq %b, expected %b", where, apb_irq, regs.irq()));
     $display("%s: %0d points, %0d records, %0d syncs, %0d swaps, at most %0d model states",
              where, stream.observed, frames.records, frames.subframes, frames.swaps, stream.most_live);
@@ -1327,6 +1351,151 @@
   endtask
 
   // ==================================================================
+  // Test: underrun flag
+  // ==================================================================
+
+  // Core reset, with the planner enabled during the clear that follows
+  task automatic enable_in_clear(int az, int el);
+    core_cycles(2);
+    #1.9;
+    rst_core_n = 1'b0;
+    #100;
+    rst_core_n = 1'b1;
+    apb_cycles(6);
+    planner_enable(az, el);
+    if (frames.state != FRAME_INIT)
+      fail("underrun: CTRL.ENABLE was set after the clear ended");
+  endtask
+
+  task automatic test_underrun();
+    logic [31:0] data;
+    bit          slverr;
+    bit          aborted;
+
+    @(negedge clk_core);
+    power_up();
+    wait_init();
+
+    // No underrun cycle: path_ready low while the planner runs, high once it stops
+    ready_mode = READY_LOW;
+    planner_start(40, 20);
+    core_cycles(400);
+    planner_stop();
+    core_cycles(100);
+    reg_check(REG_INT_STATUS, 32'h0, '1, "INT_STATUS with no underrun cycle ");
+
+    // One underrun cycle, in the clear after a core reset
+    ready_mode = READY_MANUAL;
+    path_ready <= #1 1'b0;
+    enable_in_clear(60, 30);
+    @(posedge clk_core);
+    path_ready <= #1 1'b1;
+    @(posedge clk_core);
+    path_ready <= #1 1'b0;
+    @(posedge clk_core);
+    if (frames.state != FRAME_INIT || underrun_count != 1)
+      fail($sformatf("underrun: %0d underrun cycles counted in the clear, expected 1", underrun_count));
+    reg_check(REG_UNDERRUNS, 32'h1, '1, "UNDERRUNS after one underrun cycle ");
+    reg_check(REG_INT_STATUS, 32'h8, '1, "INT_STATUS after one underrun cycle ");
+
+    // Sticky while the queue fills with path_ready low, and after the planner stops
+    core_cycles(600);
+    reg_check(REG_INT_STATUS, 32'h8, '1, "INT_STATUS.UNDERRUN with the queue full ");
+    planner_stop();
+    reg_check(REG_INT_STATUS, 32'h8, '1, "INT_STATUS.UNDERRUN after the planner stopped ");
+
+    // The interrupt follows its own enable only
+    reg_write(REG_INT_ENABLE, 32'h7);
+    apb_cycles(6);
+    if (apb_irq !== 1'b0)
+      fail("underrun: apb_irq high with UNDERRUN set and only the other bits enabled");
+    reg_write(REG_INT_ENABLE, 32'h8);
+    apb_cycles(6);
+    if (apb_irq !== 1'b1)
+      fail("underrun: apb_irq low with UNDERRUN set and enabled");
+
+    // An APB reset keeps the flag and its interrupt
+    @(posedge clk_apb);
+    #3.1;
+    rst_apb_n = 1'b0;
+    #60;
+    rst_apb_n = 1'b1;
+    apb_cycles(6);
+    if (apb_irq !== 1'b1)
+      fail("underrun: apb_irq not back 6 clk_apb cycles after an APB reset with UNDERRUN set");
+    reg_check(REG_INT_STATUS, 32'h8, '1, "INT_STATUS after an APB reset ");
+    reg_check(REG_INT_ENABLE, 32'h8, '1, "INT_ENABLE after an APB reset ");
+
+    // Write 1 to clear, other bits and 0 leave it
+    reg_write(REG_INT_STATUS, 32'h7);
+    reg_check(REG_INT_STATUS, 32'h8, '1, "INT_STATUS after clearing the other bits ");
+    reg_write(REG_INT_STATUS, 32'h0);
+    reg_check(REG_INT_STATUS, 32'h8, '1, "INT_STATUS after writing 0 ");
+    reg_write(REG_INT_STATUS, 32'h8);
+    reg_check(REG_INT_STATUS, 32'h0, '1, "INT_STATUS after clearing UNDERRUN ");
+    apb_cycles(6);
+    if (apb_irq !== 1'b0)
+      fail("underrun: apb_irq high after UNDERRUN was cleared");
+
+    // A clear in cycles that all underrun leaves the flag set and apb_irq high
+    ready_mode = READY_HIGH;
+    enable_in_clear(60, 30);
+    reg_write(REG_INT_ENABLE, 32'h8);
+    apb_cycles(6);
+    if (apb_irq !== 1'b1)
+      fail("underrun: apb_irq low with underrun cycles in the clear");
+    irq_seen_low = 0;
+    irq_armed    = 1;
+    reg_write(REG_INT_STATUS, 32'h8);
+    apb_cycles(2);
+    irq_armed = 0;
+    if (frames.state != FRAME_INIT)
+      fail("underrun: the clear ended before the write of INT_STATUS");
+    if (irq_seen_low)
+      fail("underrun: apb_irq fell when UNDERRUN was cleared in an underrun cycle");
+    reg_check(REG_INT_STATUS, 32'h8, '1, "INT_STATUS after a clear in an underrun cycle ");
+    run_points_until(stream.observed + 40);
+
+    // An underrun cycle just after a write that clears the flag sets it again. apb_ready
+    // rises only once the core has taken the write, so the cycle after it follows the clear.
+    ready_mode = READY_MANUAL;
+    path_ready <= #1 1'b0;
+    for (int clear = 0; clear < 3; clear++) begin
+      enable_in_clear(20 + 40 * clear, 30);
+      for (int trial = 0; trial < 3; trial++) begin
+        fork
+          begin
+            @(posedge apb_ready);
+            void'(regs.write(REG_INT_STATUS, 32'h8));
+            #0.1;
+            path_ready = 1'b1;
+            @(posedge clk_core);
+            path_ready <= #1 1'b0;
+          end
+          apb_access(1, REG_INT_STATUS, 32'h8, data, slverr, aborted);
+        join
+        if (frames.state != FRAME_INIT)
+          fail("underrun: the clear ended before an underrun cycle after a write of INT_STATUS");
+        reg_check(REG_INT_STATUS, 32'h8, '1,
+                  $sformatf("INT_STATUS after an underrun cycle just after its clear, trial %0d ", 3 * clear + trial));
+      end
+    end
+    ready_mode = READY_HIGH;
+    run_points_until(stream.observed + 40);
+
+    // A core reset clears the flag
+    core_cycles(2);
+    #2.7;
+    rst_core_n = 1'b0;
+    #100;
+    rst_core_n = 1'b1;
+    apb_cycles(6);
+    wait_init();
+    check_reset_values("underrun core reset");
+    check_quiet("underrun");
+  endtask
+
+  // ==================================================================
   // Test: test mode
   // ==================================================================
 
@@ -1534,6 +1703,7 @@
     reg_check(REG_CTRL, 32'h1, '1, "CTRL ");
     planner_stop();
     reg_check(REG_CTRL, 32'h0, '1, "CTRL ");
+    clear_interrupts();
 
     // Sync missed: W1C, write of 0, irq latency
     reg_write(REG_INT_ENABLE, 32'h2);
@@ -2030,8 +2200,8 @@
     frames = new();
     model_self_test(seed);
 
-    // Register model
-    regs = new($test$plusargs("revision_a1"));
+    // Register model, A1
+    regs = new(1'b1);
 
     power_up();
     wait_init();
@@ -2056,6 +2226,7 @@
       "reset_core":  test_reset_core();
       "reset_apb":   test_reset_apb();
       "reset_both":  test_reset_both();
+      "underrun":    test_underrun();
       "reset_sweep": test_reset_sweep();
       "test_mode":   test_test_mode();
       default:       fail($sformatf("unknown test %s", name));
