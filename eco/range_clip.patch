B stepping: clip each missing range at the request's last segment
--- a/rtl/rre_slice.sv
+++ b/rtl/rre_slice.sv
@@ -120,6 +120,7 @@
   logic [TIME_BITS-1:0]       time_base;
   logic [SEGMENTS-1:0]        kept_row;
   logic [SLICE_ID_BITS-1:0]   kept_id;
+  logic [SEGMENT_BITS-1:0]    kept_last;
   logic [COMPLETION_BITS-1:0] abort_record;
   logic                       range_busy;
   logic                       range_sent;
@@ -383,6 +384,7 @@
     .sweep_port_free   (sweep_port_free),
     .kept_row          (kept_row),
     .kept_id           (kept_id),
+    .kept_last         (kept_last),
     .range_busy        (range_busy),
     .abort_record      (abort_record),
     .free_valid        (free_valid),
@@ -394,6 +396,7 @@
     .rst_n       (reset_n),
     .start       (sweep_expire),
     .row         (kept_row),
+    .last        (kept_last),
     .id          (kept_id),
     .busy        (range_busy),
     .range_valid (range_valid),
--- a/rtl/rre_slice_range.sv
+++ b/rtl/rre_slice_range.sv
@@ -2,8 +2,11 @@
 // Each range takes two passes through one shared lowest-set-bit encoder: the
 // first finds the next zero at or after the search position, the second the
 // end of its run (the next one, looked up in the row shifted down by one so
-// that the run's last zero is found directly). A range waits in the output
-// register until the top takes it. Ranges run to segment 127.
+// that the run's last zero is found directly). A third cycle puts the range
+// out, and it waits in the output register until the top takes it. Segments
+// beyond the request's last one never arrive, so only the run that reaches
+// segment 127 can pass the last segment. The third cycle sets that run's end
+// to the last segment, or drops the run if it starts beyond it.
 module rre_slice_range
   import rre_pkg::*;
 (
@@ -12,6 +15,7 @@
 
   input  logic                      start,
   input  logic [SEGMENTS-1:0]       row,
+  input  logic [SEGMENT_BITS-1:0]   last,
   input  logic [SLICE_ID_BITS-1:0]  id,
   output logic                      busy,
 
@@ -24,6 +28,7 @@
   localparam logic [1:0] STEP_IDLE = 2'd0;
   localparam logic [1:0] STEP_FIRST = 2'd1;
   localparam logic [1:0] STEP_END = 2'd2;
+  localparam logic [1:0] STEP_OUT = 2'd3;
 
   logic [1:0]              step;
   logic [SEGMENT_BITS-1:0] position;
@@ -36,6 +41,12 @@
   logic [SEGMENT_BITS-1:0] found_index;
   logic                    out_free;
   logic                    load;
+  logic                    final_run;
+  logic                    beyond_last;
+
+  // Kept as a net, so that the metal-only ECO builds the clip from the
+  // registers rather than from the ready input's logic.
+  (* keep *) logic         clip_end;
 
   // Lowest set bit as a binary tree, seven mux levels deep
   function automatic logic [SEGMENT_BITS:0] lowest_set(input logic [SEGMENTS-1:0] bits);
@@ -67,6 +78,13 @@
   assign out_free = !out_valid || range_ready;
   assign load = (step == STEP_END) && out_free;
 
+  // The clip reads the range register and the last segment only. The
+  // search ends late in the cycle, the step, position and first registers
+  // start its paths, and the range register drives the ports.
+  assign final_run = &out_data[RANGE_BITS-1 -: SEGMENT_BITS];
+  assign beyond_last = out_data[RANGE_BITS-SEGMENT_BITS-1 -: SEGMENT_BITS] > last;
+  assign clip_end = (step == STEP_OUT) && final_run;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       step <= STEP_IDLE;
@@ -76,9 +94,10 @@
         STEP_FIRST: step <= found ? STEP_END : STEP_IDLE;
         STEP_END: begin
           if (load) begin
-            step <= (found_index == SEGMENT_BITS'(SEGMENTS - 1)) ? STEP_IDLE : STEP_FIRST;
+            step <= STEP_OUT;
           end
         end
+        STEP_OUT: step <= final_run ? STEP_IDLE : STEP_FIRST;
         default: begin
           if (start) begin
             step <= STEP_FIRST;
@@ -86,7 +105,7 @@
         end
       endcase
 
-      if (load) begin
+      if (step == STEP_OUT && !(final_run && beyond_last)) begin
         out_valid <= 1'b1;
       end else if (range_ready) begin
         out_valid <= 1'b0;
@@ -105,6 +124,8 @@
     end
     if (load) begin
       out_data <= {found_index, first, id};
+    end else if (clip_end) begin
+      out_data[RANGE_BITS-1 -: SEGMENT_BITS] <= last;
     end
   end
 
--- a/rtl/rre_slice_sweep.sv
+++ b/rtl/rre_slice_sweep.sv
@@ -64,6 +64,7 @@
   // range extractor
   output logic [SEGMENTS-1:0]         kept_row,
   output logic [SLICE_ID_BITS-1:0]    kept_id,
+  output logic [SEGMENT_BITS-1:0]     kept_last,
   input  logic                        range_busy,
 
   // aborted record and freed row
@@ -177,6 +178,7 @@
   end
 
   assign kept_id = {pointer, read_gen};
+  assign kept_last = kept_context[CONTEXT_LAST_LSB +: SEGMENT_BITS];
 
   // An active row that the sweep holds can leave its life only by completing
   // in S5, so a flag set by that stands for a second look at state and
