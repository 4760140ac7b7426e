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
@@ -3,7 +3,10 @@
 // first finds the next zero at or after the search position, the second the
 // end of its run (the next one, looked up in the row shifted down by one so
 // that the run's last zero is found directly). A range waits in the output
-// register until the top takes it. Ranges run to segment 127.
+// register until the top takes it. Each range is clipped at the request's last
+// segment as it leaves the register, and a range that starts beyond it is
+// dropped instead of loaded, so a row that misses nothing up to the last
+// segment gives no range.
 module rre_slice_range
   import rre_pkg::*;
 (
@@ -12,6 +15,7 @@
 
   input  logic                      start,
   input  logic [SEGMENTS-1:0]       row,
+  input  logic [SEGMENT_BITS-1:0]   last,
   input  logic [SLICE_ID_BITS-1:0]  id,
   output logic                      busy,
 
@@ -36,6 +40,8 @@
   logic [SEGMENT_BITS-1:0] found_index;
   logic                    out_free;
   logic                    load;
+  logic                    beyond_last;
+  logic [SEGMENT_BITS-1:0] out_end;
 
   // Lowest set bit as a binary tree, seven mux levels deep
   function automatic logic [SEGMENT_BITS:0] lowest_set(input logic [SEGMENTS-1:0] bits);
@@ -67,6 +73,12 @@
   assign out_free = !out_valid || range_ready;
   assign load = (step == STEP_END) && out_free;
 
+  // Both compares start from registers rather than from the search, which
+  // ends late in the cycle. The last segment holds still while the
+  // extractor is busy, since the sweep keeps its row until then.
+  assign beyond_last = first > last;
+  assign out_end = (out_data[RANGE_BITS-1 -: SEGMENT_BITS] > last) ? last : out_data[RANGE_BITS-1 -: SEGMENT_BITS];
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       step <= STEP_IDLE;
@@ -76,7 +88,7 @@
         STEP_FIRST: step <= found ? STEP_END : STEP_IDLE;
         STEP_END: begin
           if (load) begin
-            step <= (found_index == SEGMENT_BITS'(SEGMENTS - 1)) ? STEP_IDLE : STEP_FIRST;
+            step <= (beyond_last || found_index == SEGMENT_BITS'(SEGMENTS - 1)) ? STEP_IDLE : STEP_FIRST;
           end
         end
         default: begin
@@ -86,7 +98,7 @@
         end
       endcase
 
-      if (load) begin
+      if (load && !beyond_last) begin
         out_valid <= 1'b1;
       end else if (range_ready) begin
         out_valid <= 1'b0;
@@ -110,7 +122,7 @@
 
   assign busy = (step != STEP_IDLE) || out_valid;
   assign range_valid = out_valid;
-  assign range_data = out_data;
+  assign range_data = {out_end, out_data[RANGE_BITS-SEGMENT_BITS-1:0]};
   assign range_sent = out_valid && range_ready;
 
 endmodule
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
