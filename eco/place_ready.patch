B stepping: drop placement ready at two FIFO records instead of three
--- a/rtl/rre_slice_place.sv
+++ b/rtl/rre_slice_place.sv
@@ -36,8 +36,9 @@
 );
 
   // Placement ready drops at this many records. The flag is registered, so
-  // one more record can land after it rises.
-  localparam int STALL_LEVEL = 3;
+  // one more record can land after it rises, and the fourth entry is left
+  // for the extra cycle of ready latency of the DMA engine's B stepping.
+  localparam int STALL_LEVEL = 2;
 
   localparam int DEPTH = 4;
 
