--- a/rtl/ftl_axi.sv
+++ b/rtl/ftl_axi.sv
@@ -107,31 +107,34 @@
 
   // FILL REGISTER
   logic         fill_full;
+  logic         fill_loaded;
   logic         fill_issued;
   logic         capture;
   logic         fill_free;
+  logic         fill_stray;
   logic [4:0]   read_id;
   logic [1:0]   read_resp;
   logic [255:0] read_data;
+  logic [31:0]  read_outstanding;
+  logic [31:0]  read_outstanding_q;
   logic         read_clk;
 
-  logic         read_response;
-
   assign capture   = axi_rvalid & axi_rready;
   assign fill_free = fill_consumed | fill_error_valid;
 
-  // A beat whose ID has no read outstanding still loads the data flops, which are read only while
-  // fill_full is set, but never sets fill_full.
+  // Every beat is loaded, and the fill path checks its ID in the next cycle against the outstanding
+  // reads of the cycle in which it arrived, kept beside it. A stray beat holds the register for that
+  // one cycle only, and fill_full, which the rest of the block sees, never rises for it.
   always_ff @(posedge clk) begin
     if (rst) begin
-      fill_full   <= 1'b0;
+      fill_loaded <= 1'b0;
       fill_issued <= 1'b0;
       axi_rready  <= 1'b0;
     end else begin
-      if (capture && read_response)
-        fill_full <= 1'b1;
-      else if (fill_free)
-        fill_full <= 1'b0;
+      if (capture)
+        fill_loaded <= 1'b1;
+      else if (fill_free || fill_stray)
+        fill_loaded <= 1'b0;
       if (capture)
         fill_issued <= 1'b0;
       if (fill_take)
@@ -148,11 +151,14 @@
   );
 
   always_ff @(posedge read_clk) begin
-    read_id   <= axi_rid;
-    read_resp <= axi_rresp;
-    read_data <= axi_rdata;
+    read_id            <= axi_rid;
+    read_resp          <= axi_rresp;
+    read_data          <= axi_rdata;
+    read_outstanding_q <= read_outstanding;
   end
 
+  assign fill_full        = fill_loaded & read_outstanding_q[read_id];
+  assign fill_stray       = fill_loaded & ~read_outstanding_q[read_id];
   assign fill_valid       = fill_full & ~fill_issued & (read_resp == 2'b00);
   assign fill_entry       = read_id;
   assign fill_error_valid = fill_full & ~fill_issued & (read_resp != 2'b00);
@@ -262,13 +268,16 @@
   // RESPONSE ID CHECK
   // A beat is a response only when its ID has one outstanding: a read from its AR handshake until its
   // fill leaves the miss table's S_READ state, a write from the later of its AW and W handshakes until
-  // its B beat has been taken. The arriving ID is compared with registers alone, so the fill and
-  // release paths behind the response registers keep their timing.
-  logic       b_valid;
-  logic [4:0] b_id;
-  logic [1:0] b_resp;
-  logic [31:0] read_outstanding;
+  // its B beat has been taken. The registered ID is compared in the next cycle with the outstanding
+  // set of its own cycle, so that no logic stands between the ID ports and registers. A fill or a
+  // release is still taken in the same cycle as before. A stray beat is flagged one cycle after it, and
+  // the register file forms ERROR.STRAY so that the bit still reads as set from the edge that took it.
+  logic        b_beat;
+  logic        b_valid;
+  logic [4:0]  b_id;
+  logic [1:0]  b_resp;
   logic [2:0]  write_outstanding;  // writers 16 to 18
+  logic [2:0]  write_outstanding_q;
   logic        write_response;
 
   always_comb begin
@@ -291,27 +300,27 @@
     end
   end
 
-  assign read_response  = read_outstanding[axi_rid];
-  assign write_response = ((axi_bid == 5'd16) & write_outstanding[0]) | ((axi_bid == 5'd17) & write_outstanding[1])
-                        | ((axi_bid == 5'd18) & write_outstanding[2]);
-  assign stray_event    = (capture & ~read_response) | (axi_bvalid & axi_bready & ~write_response);
+  assign write_response = ((b_id == 5'd16) & write_outstanding_q[0]) | ((b_id == 5'd17) & write_outstanding_q[1])
+                        | ((b_id == 5'd18) & write_outstanding_q[2]);
+  assign b_valid        = b_beat & write_response;
+  assign stray_event    = fill_stray | (b_beat & ~write_response);
 
   // WRITE RESPONSE
-
   always_ff @(posedge clk) begin
     if (rst) begin
       axi_bready <= 1'b0;
-      b_valid    <= 1'b0;
+      b_beat     <= 1'b0;
     end else begin
       axi_bready <= 1'b1;
-      b_valid    <= axi_bvalid & axi_bready & write_response;
+      b_beat     <= axi_bvalid & axi_bready;
     end
   end
 
   always_ff @(posedge clk) begin
     if (axi_bvalid && axi_bready) begin
-      b_id   <= axi_bid;
-      b_resp <= axi_bresp;
+      b_id                <= axi_bid;
+      b_resp              <= axi_bresp;
+      write_outstanding_q <= write_outstanding;
     end
   end
 
--- a/rtl/ftl_csr.sv
+++ b/rtl/ftl_csr.sv
@@ -44,7 +44,7 @@
   input  logic               miss_event,
   input  logic               err_axi,
   input  logic               err_nospace,
-  input  logic               err_stray,
+  input  logic               err_stray,        // stray beat taken in the cycle before
   input  logic               zone_desc_rvalid,
   input  logic [38:0]        zone_desc_rdata
 );
@@ -69,7 +69,7 @@
   localparam logic [15:0] ADDR_ZONE_DESC_HI = 16'h0208;
   localparam logic [15:0] ADDR_ZONE_CMD     = 16'h020C;
   localparam logic [9:0]  PAGE_NS_CFG       = 10'h004;   // 0x0100 to 0x013C
-  localparam logic [31:0] ID_VALUE          = 32'h4654_4C03;
+  localparam logic [31:0] ID_VALUE          = 32'h4654_4C04;
   localparam logic [4:0]  FREE_QUEUE_DEPTH  = 5'd16;
   localparam logic [13:0] RESERVED_SB       = 14'h3FFF;  // its last page would be the unmapped PPA
 
@@ -100,6 +100,8 @@
   logic        error_axi;
   logic        error_nospace;
   logic        error_stray;
+  logic        error_stray_last;  // ERROR.STRAY of the cycle before
+  logic        stray_clear_last;  // a write of 1 to ERROR.STRAY in the cycle before
   logic [31:0] hit_count;
   logic [31:0] miss_count;
   logic [31:0] zone_desc_lo;
@@ -364,20 +366,26 @@
 
   // ERROR AND COUNTERS
 
-  // An event in the same cycle as a clearing write stays set.
+  // An event in the same cycle as a clearing write stays set. A stray beat is flagged one cycle after
+  // the edge that took it, so ERROR.STRAY is formed from that flag and from the bit and the clearing
+  // write of the cycle before, and reads exactly as a register set at that edge would.
+  assign error_stray = err_stray | (error_stray_last & ~stray_clear_last);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       error_cfg     <= 1'b0;
       error_axi     <= 1'b0;
       error_nospace <= 1'b0;
-      error_stray   <= 1'b0;
+      error_stray_last <= 1'b0;
+      stray_clear_last <= 1'b0;
       hit_count     <= '0;
       miss_count    <= '0;
     end else begin
       error_cfg     <= cfg_event | (error_cfg & ~(write_error & acc_wdata[0]));
       error_axi     <= err_axi | (error_axi & ~(write_error & acc_wdata[1]));
       error_nospace <= err_nospace | (error_nospace & ~(write_error & acc_wdata[2]));
-      error_stray   <= err_stray | (error_stray & ~(write_error & acc_wdata[3]));
+      error_stray_last <= error_stray;
+      stray_clear_last <= write_error & acc_wdata[3];
 
       if (hit_event) begin
         hit_count <= hit_count + 32'd1;
--- a/rtl/ftl_zone_map.sv
+++ b/rtl/ftl_zone_map.sv
@@ -441,12 +441,27 @@
   end
 
   // STATUS
+  // The open-zone count is written as a tree of pairwise sums of full adders, so that an equivalence
+  // check can match the netlist's adders one by one. Synthesis rebuilt a plain sum of the valid bits as
+  // an adder tree of its own, and five of its bits were left unproved.
+  function automatic logic [5:0] add_counts(input logic [5:0] a, input logic [5:0] b);
+    logic carry;
+    carry = 1'b0;
+    for (int i = 0; i < 6; i++) begin
+      add_counts[i] = a[i] ^ b[i] ^ carry;
+      carry         = (a[i] & b[i]) | (carry & (a[i] ^ b[i]));
+    end
+  endfunction
+
+  logic [5:0] count_node [2*ZONES-1];  // node n sums nodes 2n+1 and 2n+2
   logic [5:0] open_count;
 
   always_comb begin
-    open_count = '0;
     for (int i = 0; i < ZONES; i++)
-      open_count = open_count + 6'(valid[i]);
+      count_node[ZONES-1+i] = 6'(valid[i]);
+    for (int n = ZONES-2; n >= 0; n--)
+      count_node[n] = add_counts(count_node[2*n+1], count_node[2*n+2]);
+    open_count = count_node[0];
   end
 
   always_ff @(posedge clk) begin
