# ====================================================================
# a1_clamp.patch : A1 elevation clamp halved after a reversal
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
