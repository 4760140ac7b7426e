C stepping: ask for the sweep's slot in the cycle that finds none when SWEEP_WAIT is 0
--- a/rtl/rre_slice_sweep.sv
+++ b/rtl/rre_slice_sweep.sv
@@ -110,6 +110,8 @@
   logic                      waiting;
   logic [8:0]                wait_next;
   logic                      bubble_set;
+  logic                      no_wait;
+  logic                      bubble_now;
   logic                      last_row;
   logic                      move_on;
   logic                      unchanged;
@@ -148,11 +150,14 @@
   assign sweep_read = wants_slot && read_slot && !in_front;
 
   // Wait for a slot, then ask S3 to leave one free. The bubble cycle itself
-  // is not counted, so a wait of 0 gives a slot every other cycle.
+  // is not counted. With no wait the bubble goes out in the cycle that finds
+  // no slot, so that the row still takes SWEEP_WAIT + 4 cycles.
   assign waiting = wants_slot && !read_slot && !bubble_q;
   assign wait_next = {1'b0, wait_count} + 9'd1;
   assign bubble_set = waiting && (wait_next >= {1'b0, cfg_sweep_wait});
-  assign bubble = bubble_q;
+  assign no_wait = cfg_sweep_wait == 8'd0;
+  assign bubble_now = no_wait && waiting;
+  assign bubble = bubble_q || bubble_now;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -160,7 +165,7 @@
       bubble_q <= 1'b0;
     end else begin
       wait_count <= (waiting && !bubble_set) ? wait_next[7:0] : 8'd0;
-      bubble_q <= bubble_set;
+      bubble_q <= bubble_set && !no_wait;
     end
   end
 
