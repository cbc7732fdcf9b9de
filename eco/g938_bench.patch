--- a/tb/ftl_bench_pkg.sv
+++ b/tb/ftl_bench_pkg.sv
@@ -28,7 +28,7 @@
   localparam bit [15:0] REG_ZONE_DESC_HI = 16'h0208;
   localparam bit [15:0] REG_ZONE_CMD     = 16'h020C;
 
-  localparam bit [31:0] ID_VALUE = 32'h4654_4C03;
+  localparam bit [31:0] ID_VALUE = 32'h4654_4C04;
 
   // NAMESPACES AND ZONES OF THE BENCH
   localparam bit [3:0] NS_CONV   = 4'd0;      // zones 0 and 1, with a preloaded page map
