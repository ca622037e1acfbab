# ====================================================================
# a1_clamp.patch : A1 halved elevation step, RTL and bench
# ====================================================================
--- a/rtl/sched_planner.sv
+++ b/rtl/sched_planner.sv
@@ -270,6 +270,26 @@
     end
   end
 
+  // Elevation reversal and the clamp that follows it
+  logic       el_last_down;
+  logic       el_reversal;
+  logic [2:0] el_limit;
+
+  // Holds the direction of the last nonzero elevation step before the
+  // current one, so that a step of 0 between two steps keeps it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      el_last_down <= 1'b0;
+    end else if (load_now) begin
+      el_last_down <= 1'b0;
+    end else if (phase[7] && step_el != 4'd0) begin
+      el_last_down <= step_el[3];
+    end
+  end
+
+  assign el_reversal = (step_el != 4'd0) && (step_el[3] != el_last_down);
+  assign el_limit    = el_reversal ? {1'b0, max_el_step_used[2:1]} : max_el_step_used;
+
   // Point formation
   logic [7:0] point_dwell;
   logic [7:0] point_power;
@@ -480,7 +500,7 @@
     end
 
     for (int row = 0; row < 4; row++) begin
-      slew_ok   = ~row_over[row] & (row_size[row] <= {1'b0, max_el_step_used});
+      slew_ok   = ~row_over[row] & (row_size[row] <= {1'b0, el_limit});
       change    = 9'(row_step[row]) - 9'(signed'(step_el));
       accel_ok  = (change <= 9'sd1) & (change >= -9'sd1);
       distance  = stop_distance(row_size[row], 3'd1);
--- a/tb/sched_tb.sv
+++ b/tb/sched_tb.sv
@@ -130,6 +130,8 @@
   int             previous_el;
   int             previous_step_az;
   int             previous_step_el;
+  bit             previous_el_down;
+  bit             previous_reversal;
   int             peak_left;
   int             peak_right;
   int             peak_up;
@@ -236,7 +238,16 @@
           || magnitude(s_el - previous_step_el) > 1)
         fail($sformatf("point az %0d el %0d: step %0d,%0d after %0d,%0d breaks the acceleration limits",
                        az, el, s_az, s_el, previous_step_az, previous_step_el));
+      if (previous_reversal && magnitude(s_el) > int'(regs.limits[10:8]) / 2)
+        fail($sformatf("point az %0d el %0d: elevation step %0d after a reversal, more than half of MAX_EL_STEP %0d",
+                       az, el, s_el, regs.limits[10:8]));
+    end
+    if (s_el != 0) begin
+      previous_reversal = ((s_el < 0) != previous_el_down);
+      previous_el_down  = (s_el < 0);
     end
+    else
+      previous_reversal = 0;
     if (s_az < 0) begin
       peak_left  = (magnitude(s_az) > peak_left) ? magnitude(s_az) : peak_left;
       peak_right = 0;
@@ -667,6 +678,8 @@
     previous_el      = el;
     previous_step_az = 0;
     previous_step_el = 0;
+    previous_el_down  = 0;
+    previous_reversal = 0;
     peak_left  = 0;
     peak_right = 0;
     peak_up    = 0;
@@ -1077,8 +1090,8 @@
           fail($sformatf("edges: edge %0d never reached at full speed with ACC_AZ %0d", side, acc));
     $display("edges: %0d points after an elevation reversal took more than half of MAX_EL_STEP",
              stream.reversals_unhalved);
-    if (stream.reversals_unhalved == 0)
-      fail("edges: no point tested the absence of the elevation halving");
+    if (stream.reversals_unhalved != 0)
+      fail("edges: a point after an elevation reversal took more than half of MAX_EL_STEP");
 
     // Bottom row with an east gradient, where row 63 and its second word decide.
     // Window row 3 wins there, and rows 44 to 47 are raised so that a window
@@ -1144,6 +1157,133 @@
   endtask
 
   // ==================================================================
+  // Test: elevation step after a reversal
+  // ==================================================================
+
+  // Ridge of priority that rises eastward and follows a triangle wave in
+  // elevation. The tall wave has row 0 at az 31 and row 63 at az 94. The
+  // short one rises a row every two columns between rows 24 and 32, so that
+  // the path reverses without slowing in azimuth.
+  task automatic send_ridge(bit short_wave);
+    int levels[5];
+    levels = '{0, 1, 2, 4, 7};
+    for (int az = 0; az < GRID_AZ; az++) begin
+      int phase;
+      int ridge_el;
+      phase    = short_wave ? az % 32 : (az + 95) % 126;
+      if (short_wave)
+        ridge_el = 24 + ((phase < 16) ? phase / 2 : (32 - phase) / 2);
+      else
+        ridge_el = (phase < 63) ? phase : 126 - phase;
+      for (int level = 0; level < 5; level++) begin
+        int low;
+        int high;
+        low  = clamp(ridge_el - levels[level], 0, GRID_EL - 1);
+        high = clamp(ridge_el + levels[level], 0, GRID_EL - 1);
+        send(sched_records::box(az, low, 0, high - low, 0, 0, 40 + az - 8 * level));
+      end
+    end
+    send(sched_records::frame_end());
+  endtask
+
+  task automatic test_clamp();
+    int           sweeps[6][3];
+    int           ahead_points;
+    sched_planner ahead;
+
+    @(negedge clk_core);
+    power_up();
+    wait_init();
+    reg_write(REG_WEIGHTS, 0);
+    ready_mode = READY_HIGH;
+
+    // Many zero steps at row 0 on the empty copy, where the ridge meets row 0,
+    // then the ridge pulls the path east and down
+    reg_write(REG_LIMITS, 32'h0002_0200);
+    planner_start(31, 12);
+    gap_check = 1;
+    run_points_until(stream.observed + 40);
+    send_ridge(0);
+    wait_records_done();
+    pulse_sync();
+    core_cycles(2);
+    wait_swap_idle();
+    reg_write(REG_LIMITS, 32'h0002_0204);
+    run_points_until(stream.observed + 80);
+    planner_stop();
+
+    // Sweeps along the ridge, each with fixed limits
+    sweeps = '{'{1, 1, 1}, '{1, 2, 1}, '{2, 2, 1}, '{2, 3, 2}, '{3, 4, 2}, '{4, 7, 3}};
+    foreach (sweeps[index]) begin
+      reg_write(REG_LIMITS, {13'h0, 3'(sweeps[index][2]), 5'h0, 3'(sweeps[index][1]), 4'h0,
+                             4'(sweeps[index][0])});
+      planner_start(0, 31);
+      limit_check = 1;
+      gap_check   = 1;
+      run_points_until(stream.observed + 140 / sweeps[index][0]);
+      planner_stop();
+      limit_check = 0;
+    end
+
+    send_ridge(1);
+    wait_records_done();
+    pulse_sync();
+    core_cycles(2);
+    wait_swap_idle();
+
+    // MAX_AZ_STEP drops to 0 at a reversal at speed, which a copy of the model
+    // finds ahead. The write lands within a decision or two, so it is tried at
+    // several distances until one leaves no candidate right after the reversal.
+    for (int distance = 1; distance <= 6 && stream.fallbacks_after_reversal == 0; distance++) begin
+      reg_write(REG_LIMITS, 32'h0001_0203);
+      planner_start(0, 24);
+      gap_check = 1;
+      run_points_until(stream.observed + 2);
+      ahead = stream.state().clone();
+      ahead_points = -1;
+      for (int index = 0; index < 200 && ahead_points < 0; index++) begin
+        if (ahead.reversal && magnitude(ahead.step_az) >= 2 && index > distance)
+          ahead_points = index;
+        else
+          void'(ahead.decide());
+      end
+      if (ahead_points < 0) begin
+        fail("clamp: no reversal at speed within 200 decisions");
+        ahead_points = distance;
+      end
+      run_points_until(stream.observed + ahead_points - distance);
+      reg_write(REG_LIMITS, 32'h0001_0200);
+      run_points_until(stream.observed + 12);
+      reg_write(REG_LIMITS, 32'h0001_0203);
+      run_points_until(stream.observed + 20);
+      planner_stop();
+    end
+
+    check_quiet("clamp");
+    $display("clamp: reversals %0d up, %0d down, %0d from row 0, %0d from row 63, %0d first after enable, %0d after zero steps",
+             stream.reversals_up, stream.reversals_down, stream.reversals_top, stream.reversals_bottom,
+             stream.reversals_from_start, stream.reversals_after_zeros);
+    $display("clamp: %0d fallbacks after a reversal, %0d full steps without a reversal",
+             stream.fallbacks_after_reversal, stream.full_steps);
+    $display("clamp: points changed by the halving at MAX_EL_STEP 1 to 7: %0d %0d %0d %0d %0d %0d %0d",
+             stream.halving_changed[1], stream.halving_changed[2], stream.halving_changed[3],
+             stream.halving_changed[4], stream.halving_changed[5], stream.halving_changed[6],
+             stream.halving_changed[7]);
+    if (stream.reversals_up == 0 || stream.reversals_down == 0)
+      fail("clamp: reversals not seen in both directions");
+    if (stream.reversals_top == 0 || stream.reversals_bottom == 0)
+      fail("clamp: no reversal from row 0 or from row 63");
+    if (stream.reversals_from_start == 0 || stream.reversals_after_zeros == 0)
+      fail("clamp: no reversal from the reset direction or after several zero steps");
+    if (stream.fallbacks_after_reversal == 0)
+      fail("clamp: no fallback in the decision after a reversal");
+    if (stream.full_steps == 0)
+      fail("clamp: no step beyond half of MAX_EL_STEP without a reversal");
+    if (stream.halving_changed[1] == 0 || stream.halving_changed[2] == 0 || stream.halving_changed[3] == 0)
+      fail("clamp: the halving never changed a point at MAX_EL_STEP 1, 2 or 3");
+  endtask
+
+  // ==================================================================
   // Test: frame sync and swap
   // ==================================================================
 
@@ -2025,8 +2165,8 @@
 
     trace = $test$plusargs("trace");
 
-    // Planner model
-    stream = new($test$plusargs("revision_a1"));
+    // Planner model, A1
+    stream = new(1'b1);
     frames = new();
     model_self_test(seed);
 
@@ -2048,6 +2188,7 @@
     case (name)
       "workload":    test_workload();
       "mixed":       test_mixed();
+      "clamp":       test_clamp();
       "window":      test_window();
       "edges":       test_edges();
       "sync":        test_sync();
--- a/tb/sched_check.sv
+++ b/tb/sched_check.sv
@@ -64,6 +64,19 @@
     int            bottom_row_three;
     sched_decision last;
 
+    // Reversal cases of the A1 step clamp
+    int            reversals_up;
+    int            reversals_down;
+    int            reversals_top;
+    int            reversals_bottom;
+    int            reversals_from_start;
+    int            reversals_after_zeros;
+    int            fallbacks_after_reversal;
+    int            full_steps;
+    int            halving_changed[8];
+    int            zero_steps;
+    bit            el_moved;
+
     function new(bit a1 = 0);
       revision_a1        = a1;
       limit_live         = 4000;
@@ -71,6 +84,15 @@
       reversals_unhalved = 0;
       bottom_row_three   = 0;
       last               = null;
+      reversals_up             = 0;
+      reversals_down           = 0;
+      reversals_top            = 0;
+      reversals_bottom         = 0;
+      reversals_from_start     = 0;
+      reversals_after_zeros    = 0;
+      fallbacks_after_reversal = 0;
+      full_steps               = 0;
+      halving_changed          = '{default: 0};
       foreach (origin_seen[az, el])
         origin_seen[az][el] = 0;
       reset();
@@ -121,6 +143,8 @@
       settle();
       foreach (live[index])
         live[index].start(az, el);
+      zero_steps = 0;
+      el_moved   = 0;
     endfunction
 
     function void merge();
@@ -176,7 +200,18 @@
       sched_planner  next[$];
       sched_decision taken;
       sched_planner  snapshot[$];
+      bit            compared;
+      logic [31:0]   unclamped;
       taken = null;
+
+      // Point that the decision after a reversal would take without the halving
+      compared = revision_a1 && live[0].reversal && settled();
+      if (compared) begin
+        sched_planner plain;
+        plain = live[0].clone();
+        plain.revision_a1 = 0;
+        unclamped = plain.decide().point;
+      end
       if (live.size() <= 4)
         foreach (live[index])
           snapshot.push_back(live[index].clone());
@@ -232,6 +267,8 @@
         live.push_back(first);
       end
       note(taken);
+      if (compared && unclamped != got)
+        halving_changed[live[0].max_el_step]++;
       observed++;
       last_cycle = cycle;
       return 1;
@@ -246,6 +283,31 @@
         bottom_row_three++;
       if (result.after_reversal && magnitude(result.step_el) > (live[0].max_el_step >> 1))
         reversals_unhalved++;
+
+      // The state after this decision tells whether it reversed
+      if (live[0].reversal) begin
+        int from_el;
+        from_el = int'(result.point[13:8]) - result.step_el;
+        if (result.step_el > 0)
+          reversals_up++;
+        else
+          reversals_down++;
+        if (from_el == 0)
+          reversals_top++;
+        if (from_el == GRID_EL - 1)
+          reversals_bottom++;
+        if (!el_moved)
+          reversals_from_start++;
+        if (zero_steps >= 2)
+          reversals_after_zeros++;
+      end
+      if (result.after_reversal && result.fallback)
+        fallbacks_after_reversal++;
+      if (!result.after_reversal && magnitude(result.step_el) > (live[0].max_el_step >> 1))
+        full_steps++;
+      zero_steps = (result.step_el == 0) ? zero_steps + 1 : 0;
+      if (result.step_el != 0)
+        el_moved = 1;
     endfunction
 
     function int origins_covered();
