--- a/rtl/euonymus_ftl.sv
+++ b/rtl/euonymus_ftl.sv
@@ -181,6 +181,8 @@
   logic [MISS_DEPTH-1:0]       entry_valid;
   logic [MISS_DEPTH-1:0][27:0] entry_key;
   logic [MISS_DEPTH-1:0]       entry_tail;
+  logic [MISS_DEPTH-1:0]       entry_read;
+  logic                        stray_event;
   logic [4:0]        entry_free;
   logic              miss_table_empty;
   logic              hold_valid;
@@ -343,6 +345,7 @@
     .miss_event       (miss_event),
     .err_axi          (error_event),
     .err_nospace      (nospace_event),
+    .err_stray        (stray_event),
     .zone_desc_rvalid (zone_desc_rvalid),
     .zone_desc_rdata  (zone_desc_rdata)
   );
@@ -460,6 +463,7 @@
     .entry_valid      (entry_valid),
     .entry_key        (entry_key),
     .entry_tail       (entry_tail),
+    .entry_read       (entry_read),
     .free_count       (entry_free),
     .empty            (miss_table_empty)
   );
@@ -678,6 +682,7 @@
     .rst               (rst),
     .scan_en           (scan_en),
     .map_base          (map_base),
+    .read_sent         (32'(entry_read)),
     .pick_valid        (pick_valid),
     .pick_entry        (pick_entry),
     .pick_key          (pick_key),
@@ -732,6 +737,7 @@
     .axi_bresp         (axi_bresp),
     .miss_event        (miss_event),
     .error_event       (error_event),
+    .stray_event       (stray_event),
     .idle              (axi_idle)
   );
 
--- a/rtl/ftl_axi.sv
+++ b/rtl/ftl_axi.sv
@@ -6,6 +6,7 @@
   input  logic              rst,
   input  logic              scan_en,
   input  logic [39:4]       map_base,
+  input  logic [31:0]       read_sent,      // entry has its line read sent
 
   // LINE READS FROM THE MISS TABLE
   input  logic              pick_valid,
@@ -71,6 +72,7 @@
 
   output logic              miss_event,
   output logic              error_event,
+  output logic              stray_event,
   output logic              idle
 );
 
@@ -113,21 +115,25 @@
   logic [255:0] read_data;
   logic         read_clk;
 
+  logic         read_response;
+
   assign capture   = axi_rvalid & axi_rready;
   assign fill_free = fill_consumed | fill_error_valid;
 
+  // A beat whose ID has no read outstanding still loads the data flops, which are read only while
+  // fill_full is set, but never sets fill_full.
   always_ff @(posedge clk) begin
     if (rst) begin
       fill_full   <= 1'b0;
       fill_issued <= 1'b0;
       axi_rready  <= 1'b0;
     end else begin
-      if (capture) begin
-        fill_full   <= 1'b1;
-        fill_issued <= 1'b0;
-      end else if (fill_free) begin
+      if (capture && read_response)
+        fill_full <= 1'b1;
+      else if (fill_free)
         fill_full <= 1'b0;
-      end
+      if (capture)
+        fill_issued <= 1'b0;
       if (fill_take)
         fill_issued <= 1'b1;
       axi_rready <= ~capture & (~fill_full | fill_free);
@@ -253,10 +259,44 @@
     axi_wstrb  <= write_addr[4] ? 32'hFFFF_0000 : 32'h0000_FFFF;
   end
 
-  // WRITE RESPONSE
+  // RESPONSE ID CHECK
+  // A beat is a response only when its ID has one outstanding: a read from its AR handshake until its
+  // fill leaves the miss table's S_READ state, a write from the later of its AW and W handshakes until
+  // its B beat has been taken. The arriving ID is compared with registers alone, so the fill and
+  // release paths behind the response registers keep their timing.
   logic       b_valid;
   logic [4:0] b_id;
   logic [1:0] b_resp;
+  logic [31:0] read_outstanding;
+  logic [2:0]  write_outstanding;  // writers 16 to 18
+  logic        write_response;
+
+  always_comb begin
+    read_outstanding = read_sent;
+    if (pick_valid)
+      read_outstanding[pick_entry] = 1'b0;
+    if (axi_arvalid)
+      read_outstanding[axi_arid] = 1'b0;
+  end
+
+  always_comb begin
+    write_outstanding[0] = ev_valid[0] & ev_sent[0];
+    write_outstanding[1] = ev_valid[1] & ev_sent[1];
+    write_outstanding[2] = reloc_sent;
+    for (int w = 0; w < 3; w++) begin
+      if (writer_busy && axi_awid == 5'(16 + w))
+        write_outstanding[w] = 1'b0;
+      if (b_valid && b_id == 5'(16 + w))
+        write_outstanding[w] = 1'b0;
+    end
+  end
+
+  assign read_response  = read_outstanding[axi_rid];
+  assign write_response = ((axi_bid == 5'd16) & write_outstanding[0]) | ((axi_bid == 5'd17) & write_outstanding[1])
+                        | ((axi_bid == 5'd18) & write_outstanding[2]);
+  assign stray_event    = (capture & ~read_response) | (axi_bvalid & axi_bready & ~write_response);
+
+  // WRITE RESPONSE
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -264,7 +304,7 @@
       b_valid    <= 1'b0;
     end else begin
       axi_bready <= 1'b1;
-      b_valid    <= axi_bvalid & axi_bready;
+      b_valid    <= axi_bvalid & axi_bready & write_response;
     end
   end
 
--- a/rtl/ftl_csr.sv
+++ b/rtl/ftl_csr.sv
@@ -44,6 +44,7 @@
   input  logic               miss_event,
   input  logic               err_axi,
   input  logic               err_nospace,
+  input  logic               err_stray,
   input  logic               zone_desc_rvalid,
   input  logic [38:0]        zone_desc_rdata
 );
@@ -98,6 +99,7 @@
   logic        error_cfg;
   logic        error_axi;
   logic        error_nospace;
+  logic        error_stray;
   logic [31:0] hit_count;
   logic [31:0] miss_count;
   logic [31:0] zone_desc_lo;
@@ -281,12 +283,14 @@
       error_cfg     <= 1'b0;
       error_axi     <= 1'b0;
       error_nospace <= 1'b0;
+      error_stray   <= 1'b0;
       hit_count     <= '0;
       miss_count    <= '0;
     end else begin
       error_cfg     <= cfg_event | (error_cfg & ~(write_error & acc_wdata[0]));
       error_axi     <= err_axi | (error_axi & ~(write_error & acc_wdata[1]));
       error_nospace <= err_nospace | (error_nospace & ~(write_error & acc_wdata[2]));
+      error_stray   <= err_stray | (error_stray & ~(write_error & acc_wdata[3]));
 
       if (hit_event) begin
         hit_count <= hit_count + 32'd1;
@@ -306,7 +310,7 @@
       ADDR_ID:           read_word = ID_VALUE;
       ADDR_CTRL:         read_word = {30'd0, flush_busy, enable};
       ADDR_STATUS:       read_word = {11'd0, free_count, 2'd0, open_zones, 4'd0, reloc_busy, flush_busy, idle, init_done};
-      ADDR_ERROR:        read_word = {29'd0, error_nospace, error_axi, error_cfg};
+      ADDR_ERROR:        read_word = {28'd0, error_stray, error_nospace, error_axi, error_cfg};
       ADDR_MAP_BASE_LO:  read_word = {map_base[31:4], 4'd0};
       ADDR_MAP_BASE_HI:  read_word = {24'd0, map_base[39:32]};
       ADDR_ALLOC_POS:    read_word = alloc_pos;
--- a/rtl/ftl_miss_table.sv
+++ b/rtl/ftl_miss_table.sv
@@ -59,6 +59,7 @@
   output logic [DEPTH-1:0]       entry_valid,
   output logic [DEPTH-1:0][27:0] entry_key,
   output logic [DEPTH-1:0]       entry_tail,
+  output logic [DEPTH-1:0]       entry_read,
   output logic [4:0]             free_count,
   output logic                   empty
 );
@@ -353,6 +354,7 @@
     assign entry_valid[i] = state[i] != S_FREE;
     assign entry_key[i]   = payload[i].gpn[29:2];
     assign entry_tail[i]  = tail[i] & ~finishing[i];
+    assign entry_read[i]  = state[i] == S_READ;
   end
 
   // FREE COUNT
