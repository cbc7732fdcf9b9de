--- a/rtl/ftl_csr.sv
+++ b/rtl/ftl_csr.sv
@@ -69,7 +69,7 @@
   localparam logic [15:0] ADDR_ZONE_DESC_HI = 16'h0208;
   localparam logic [15:0] ADDR_ZONE_CMD     = 16'h020C;
   localparam logic [9:0]  PAGE_NS_CFG       = 10'h004;   // 0x0100 to 0x013C
-  localparam logic [31:0] ID_VALUE          = 32'h4654_4C02;
+  localparam logic [31:0] ID_VALUE          = 32'h4654_4C03;
   localparam logic [4:0]  FREE_QUEUE_DEPTH  = 5'd16;
   localparam logic [13:0] RESERVED_SB       = 14'h3FFF;  // its last page would be the unmapped PPA
 
--- a/rtl/ftl_map_cache.sv
+++ b/rtl/ftl_map_cache.sv
@@ -418,13 +418,15 @@
           next_wb_line     = fill_line;
         end
 
+        // A written-back line leaves the cache, as after a fill's eviction, so that a later miss
+        // on it waits for the write response and no second write of the line can overtake it.
         OPK_FLUSH: begin
           ev_push          = flush_tag[20] & flush_tag[21];
           ev_push_key      = {flush_tag[19:0], set};
           ev_push_line     = way_line[flush_way];
           next_wb_valid    = ev_push;
           next_wb_way      = flush_way;
-          next_wb_tag_word = {1'b0, flush_tag[20:0]};
+          next_wb_tag_word = {2'b00, flush_tag[19:0]};
         end
 
         default: begin
