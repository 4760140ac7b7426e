C stepping: at SWEEP_WAIT 0 stop the pipeline in the sweep's bubble cycle, so the slot comes a cycle sooner, and only when the row is read in that cycle; a row in front is left for the next pass at once
--- a/rtl/rre_slice.sv
+++ b/rtl/rre_slice.sv
@@ -64,6 +64,9 @@
   // stages
   logic                       stall;
   logic                       bubble;
+  logic                       freeze;
+  logic                       entering_valid;
+  logic [ROW_BITS-1:0]        entering_row;
   logic                       s3_valid;
   logic [DESCRIPTOR_BITS-1:0] s3_descriptor;
   logic                       s3_same_row;
@@ -204,6 +207,8 @@
     .s3_descriptor (s3_descriptor),
     .s3_same_row   (s3_same_row),
     .s3_row        (s3_row),
+    .entering_valid (entering_valid),
+    .entering_row  (entering_row),
     .read_slot     (read_slot),
     .sweep_read    (sweep_read),
     .sweep_row     (sweep_row),
@@ -335,6 +340,7 @@
     .place_taken     (place_taken),
     .pending_next    (pending_next),
     .completion_full (completion_full),
+    .freeze          (freeze),
     .stall           (stall)
   );
 
@@ -352,6 +358,9 @@
     .read_slot         (read_slot),
     .sweep_read        (sweep_read),
     .bubble            (bubble),
+    .freeze            (freeze),
+    .entering_valid    (entering_valid),
+    .entering_row      (entering_row),
     .bitmap_lo_data    (bitmap_lo_data),
     .bitmap_hi_data    (bitmap_hi_data),
     .context_data      (context_data),
--- a/rtl/rre_slice_ingress.sv
+++ b/rtl/rre_slice_ingress.sv
@@ -22,6 +22,10 @@
   output logic                       s3_same_row,
   output logic [ROW_BITS-1:0]        s3_row,
 
+  // descriptor that S3 takes when it opens, for the sweep
+  output logic                       entering_valid,
+  output logic [ROW_BITS-1:0]        entering_row,
+
   // read port
   output logic                       read_slot,
   input  logic                       sweep_read,
@@ -79,6 +83,9 @@
   assign s3_row = head_data[SLICE_ID_BITS-1:GEN_BITS];
   assign s3_same_row = s4_valid && (s3_row == s4_row);
 
+  assign entering_valid = spare_valid || accept;
+  assign entering_row = spare_valid ? spare_data[SLICE_ID_BITS-1:GEN_BITS] : in_data[SLICE_ID_BITS-1:GEN_BITS];
+
   // A descriptor reads only in the cycle in which it advances, so every
   // other cycle is a slot for the sweep.
   assign s3_read = head_valid && !stall && !s3_same_row;
--- a/rtl/rre_slice_place.sv
+++ b/rtl/rre_slice_place.sv
@@ -32,6 +32,7 @@
   output logic [PENDING_BITS-1:0]    pending_next,
 
   input  logic                       completion_full,
+  input  logic                       freeze,
   output logic                       stall
 );
 
@@ -144,7 +145,7 @@
     if (!rst_n) begin
       stall_q <= 1'b0;
     end else begin
-      stall_q <= (level >= 3'(STALL_LEVEL)) || completion_full;
+      stall_q <= (level >= 3'(STALL_LEVEL)) || completion_full || freeze;
     end
   end
 
--- a/rtl/rre_slice_sweep.sv
+++ b/rtl/rre_slice_sweep.sv
@@ -25,6 +25,9 @@
   input  logic                        read_slot,
   output logic                        sweep_read,
   output logic                        bubble,
+  output logic                        freeze,
+  input  logic                        entering_valid,
+  input  logic [ROW_BITS-1:0]         entering_row,
   input  logic [63:0]                 bitmap_lo_data,
   input  logic [63:0]                 bitmap_hi_data,
   input  logic [CONTEXT_BITS-1:0]     context_data,
@@ -106,6 +109,9 @@
   logic                      waiting;
   logic [8:0]                wait_next;
   logic                      bubble_set;
+  logic                      zero_wait;
+  logic                      front_next;
+  logic                      slot;
   logic                      last_row;
   logic                      move_on;
   logic                      unchanged;
@@ -146,16 +152,29 @@
   assign last_row = pointer == ROW_BITS'(ROWS - 1);
 
   // read slot, skipping a row that S3 or S4 holds
+  // With no wait such a row counts as having its slot, so the sweep leaves
+  // it at once and asks for no free cycle for it.
+  assign slot = read_slot || (zero_wait && in_front);
   assign wants_slot = (phase == PHASE_SCAN) && row_read;
-  assign sweep_read = wants_slot && read_slot && !in_front;
+  assign sweep_read = wants_slot && slot && !in_front;
 
   // Wait for a slot, then ask S3 to leave one free. The bubble cycle itself
   // is not counted, so a wait of 0 gives a slot every other cycle.
-  assign waiting = wants_slot && !read_slot && !bubble_q;
+  assign waiting = wants_slot && !slot && !bubble_q;
   assign wait_next = {1'b0, wait_count} + 9'd1;
-  assign bubble_set = waiting && (wait_next >= {1'b0, cfg_sweep_wait});
+  assign bubble_set = waiting && (wait_next >= {1'b0, cfg_sweep_wait}) && !(zero_wait && front_next);
   assign bubble = bubble_q;
 
+  // With no wait the pipeline also stops for the bubble cycle, so that S3
+  // leaves the slot in that cycle and the row takes SWEEP_WAIT + 4 cycles at
+  // 0 too. The stall register takes this a cycle ahead, with the bubble.
+  // The request reads the row's state as it stands and leaves out a row in
+  // S3 now or taken by S3 at this edge, so a row that S5 ends in the request
+  // cycle is passed without a read while S3 to S5 hold still.
+  assign zero_wait = cfg_sweep_wait == 8'd0;
+  assign front_next = (s3_valid && (s3_row == pointer)) || (entering_valid && (entering_row == pointer));
+  assign freeze = bubble_set && zero_wait;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       wait_count <= '0;
@@ -219,7 +238,7 @@
   always_comb begin
     move_on = 1'b0;
     case (phase)
-      PHASE_SCAN: move_on = row_passed || (row_read && read_slot && in_front);
+      PHASE_SCAN: move_on = row_passed || (row_read && slot && in_front);
       PHASE_DECIDE: move_on = !sweep_expire;
       PHASE_WRITE: move_on = (rearm_write && sweep_port_free) || !still_live;
       default: move_on = 1'b0;
