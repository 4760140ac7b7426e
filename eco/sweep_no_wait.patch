C stepping: stop the pipeline in the sweep's bubble cycle when SWEEP_WAIT is 0, so the slot comes a cycle sooner
--- a/rtl/rre_slice.sv
+++ b/rtl/rre_slice.sv
@@ -64,6 +64,7 @@
   // stages
   logic                       stall;
   logic                       bubble;
+  logic                       freeze;
   logic                       s3_valid;
   logic [DESCRIPTOR_BITS-1:0] s3_descriptor;
   logic                       s3_same_row;
@@ -337,6 +338,7 @@
     .place_taken     (place_taken),
     .pending_next    (pending_next),
     .completion_full (completion_full),
+    .freeze          (freeze),
     .stall           (stall)
   );
 
@@ -353,6 +355,7 @@
     .read_slot         (read_slot),
     .sweep_read        (sweep_read),
     .bubble            (bubble),
+    .freeze            (freeze),
     .bitmap_lo_data    (bitmap_lo_data),
     .bitmap_hi_data    (bitmap_hi_data),
     .context_data      (context_data),
--- a/rtl/rre_slice_sweep.sv
+++ b/rtl/rre_slice_sweep.sv
@@ -25,6 +25,7 @@
   input  logic                        read_slot,
   output logic                        sweep_read,
   output logic                        bubble,
+  output logic                        freeze,
   input  logic [63:0]                 bitmap_lo_data,
   input  logic [63:0]                 bitmap_hi_data,
   input  logic [CONTEXT_BITS-1:0]     context_data,
@@ -154,6 +155,11 @@
   assign bubble_set = waiting && (wait_next >= {1'b0, cfg_sweep_wait});
   assign bubble = bubble_q;
 
+  // With no wait the pipeline also stops for the bubble cycle, so that S3
+  // leaves the slot in that cycle and the row takes SWEEP_WAIT + 4 cycles at
+  // 0 too. The stall register takes this a cycle ahead, with the bubble.
+  assign freeze = bubble_set && (cfg_sweep_wait == 8'd0);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       wait_count <= '0;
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
 
