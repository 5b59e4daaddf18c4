diff --git a/rtl/config_ring.sv b/rtl/config_ring.sv
index 4656c11..43f1599 100644
--- a/rtl/config_ring.sv
+++ b/rtl/config_ring.sv
@@ -21,6 +21,7 @@ module config_ring (
   input  logic        bist_busy,
   input  logic [5:0]  bist_done,
   input  logic [5:0]  bist_fail,
+  output logic        status_read,
   output logic        gate_enable,
   output logic [3:0]  window_half_width,
   output logic [31:0] region_offset,
@@ -156,6 +157,9 @@ module config_ring (
     end
   end
 
+  // the clock of the snapshot, which clears the link error flag
+  assign status_read = transfer_now_q;
+
   assign bist_start = config_q[40];
   assign traffic_hold = config_q[39];
   assign read_phase_override = config_q[38:37];
diff --git a/rtl/link_receiver.sv b/rtl/link_receiver.sv
index 957912b..13cc4b3 100644
--- a/rtl/link_receiver.sv
+++ b/rtl/link_receiver.sv
@@ -8,6 +8,7 @@ module link_receiver (
   input  logic        clk_read,
   input  logic        rst_n,
   input  logic        core_running,
+  input  logic        status_read,
   input  logic [1:0]  phase,
   input  logic        read_phase_override_enable,
   input  logic [1:0]  read_phase_override,
@@ -410,6 +411,8 @@ module link_receiver (
   end
 
   // link status
+  // A link error sets the flag, and the clock in which the register ring takes its status snapshot clears it.
+  // The snapshot holds the flag as it stood before the clear. An error in that same clock sets it again.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       link_error_q <= 1'b0;
@@ -419,6 +422,8 @@ module link_receiver (
       if (restart_count_q != 4'hf) begin
         restart_count_q <= restart_count_q + 4'd1;
       end
+    end else if (status_read) begin
+      link_error_q <= 1'b0;
     end
   end
 
@@ -504,4 +509,11 @@ module link_receiver (
   fifo_level_in_range : assert property (@(posedge clk) disable iff (!rst_n)
     reading_q |-> (level <= 4'd8));
 
+  // an error in the clock of a status read must survive the clear
+  error_not_lost : assert property (@(posedge clk) disable iff (!rst_n)
+    read_fail |=> link_error_q);
+
+  status_read_clears : assert property (@(posedge clk) disable iff (!rst_n)
+    (status_read && !read_fail) |=> !link_error_q);
+
 endmodule
diff --git a/rtl/watton_core.sv b/rtl/watton_core.sv
index bca779b..876334b 100644
--- a/rtl/watton_core.sv
+++ b/rtl/watton_core.sv
@@ -91,6 +91,7 @@ module watton_core (
 
   // status
   logic        link_error;
+  logic        status_read;
   logic        link_running;
   logic [1:0]  measured_read_phase;
   logic [3:0]  restart_count;
@@ -164,6 +165,7 @@ module watton_core (
     .clk_read                   (clk_link_read),
     .rst_n                      (core_rst_n),
     .core_running               (core_running),
+    .status_read                (status_read),
     .phase                      (phase),
     .read_phase_override_enable (read_phase_override_enable),
     .read_phase_override        (read_phase_override),
@@ -322,6 +324,7 @@ module watton_core (
     .bist_busy                  (bist_busy),
     .bist_done                  (bist_done),
     .bist_fail                  (bist_fail),
+    .status_read                (status_read),
     .gate_enable                (config_enable),
     .window_half_width          (window_half_width),
     .region_offset              (region_offset),
