--- a/rtl/ftl_csr.sv
+++ b/rtl/ftl_csr.sv
@@ -69,7 +69,7 @@
   localparam logic [15:0] ADDR_ZONE_DESC_HI = 16'h0208;
   localparam logic [15:0] ADDR_ZONE_CMD     = 16'h020C;
   localparam logic [9:0]  PAGE_NS_CFG       = 10'h004;   // 0x0100 to 0x013C
-  localparam logic [31:0] ID_VALUE          = 32'h4654_4C01;
+  localparam logic [31:0] ID_VALUE          = 32'h4654_4C02;
   localparam logic [4:0]  FREE_QUEUE_DEPTH  = 5'd16;
   localparam logic [13:0] RESERVED_SB       = 14'h3FFF;  // its last page would be the unmapped PPA
 
