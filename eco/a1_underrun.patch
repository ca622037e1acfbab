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
