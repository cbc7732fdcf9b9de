--- a/tb/ftl_bench_pkg.sv
+++ b/tb/ftl_bench_pkg.sv
@@ -28,7 +28,7 @@
   localparam bit [15:0] REG_ZONE_DESC_HI = 16'h0208;
   localparam bit [15:0] REG_ZONE_CMD     = 16'h020C;
 
-  localparam bit [31:0] ID_VALUE = 32'h4654_4C02;
+  localparam bit [31:0] ID_VALUE = 32'h4654_4C03;
 
   // NAMESPACES AND ZONES OF THE BENCH
   localparam bit [3:0] NS_CONV   = 4'd0;      // zones 0 and 1, with a preloaded page map
--- a/tb/ftl_flush_enable_tb.sv
+++ b/tb/ftl_flush_enable_tb.sv
@@ -196,6 +196,7 @@
     init_model();
     init_bench();
     miss_depth = 24;
+    void'($value$plusargs("period_ns=%f", clk_period));
     clk = 0;
     reg_clk = 0;
     scan_en = 0;
@@ -398,7 +399,8 @@
     check(line_reads == reads_before + 1, "the read of the line was not a miss");
 
     // VERDICT
-    // The verdict is printed after $error, so that it stays the last line of the log.
+    // The verdict is printed after $error, so that it stays the last line of the log. Sign-off reads
+    // BENCH PASS as the last line of a passing run.
     for (int index = 0; index < write_id.size(); index++)
       $display("WRITE line %h AWID %0d AW cycle %0d B cycle %0d", LINE, write_id[index], write_aw_cycle[index],
                write_b_cycle[index]);
@@ -419,6 +421,7 @@
       $display("FLUSH ENABLE FAIL: %s", detail);
     end else begin
       $display("FLUSH ENABLE PASS");
+      $display("BENCH PASS");
     end
     $finish;
   end
