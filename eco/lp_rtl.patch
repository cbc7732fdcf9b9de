--- a/rtl/euonymus_ftl.sv
+++ b/rtl/euonymus_ftl.sv
@@ -531,6 +531,7 @@
   ftl_map_cache u_map_cache (
     .clk              (clk),
     .rst              (rst),
+    .scan_en          (scan_en),
     .s3_valid         (s3_valid),
     .s3_op            (s3_op),
     .s3_path          (s3_path),
--- a/rtl/ftl_csr.sv
+++ b/rtl/ftl_csr.sv
@@ -157,19 +157,12 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      enable          <= 1'b0;
-      flush_start     <= 1'b0;
-      map_base        <= '0;
-      free_sb_push    <= 1'b0;
-      free_sb_data    <= '0;
-      reloc_start     <= 1'b0;
-      reloc_zone      <= '0;
-      reloc_dir       <= 1'b0;
-      reloc_dest      <= '0;
-      reloc_lines     <= '0;
-      zone_cmd_read   <= 1'b0;
-      zone_cmd_write  <= 1'b0;
-      zone_index      <= '0;
+      enable         <= 1'b0;
+      flush_start    <= 1'b0;
+      free_sb_push   <= 1'b0;
+      reloc_start    <= 1'b0;
+      zone_cmd_read  <= 1'b0;
+      zone_cmd_write <= 1'b0;
     end else begin
       flush_start    <= write_ctrl & acc_wdata[1] & flush_allowed;
       free_sb_push   <= free_sb_accept;
@@ -180,7 +173,33 @@
       if (write_ctrl) begin
         enable <= acc_wdata[0];
       end
+    end
+  end
+
+  // CONFIGURATION REGISTERS
+  // These gates take their write decode from the held address of the
+  // crossing, as the namespace table does. The address has settled two
+  // cycles before acc_valid rises.
+  logic         map_base_clock;
+  logic         free_sb_clock;
+  logic         reloc_zone_clock;
+  logic         reloc_dest_clock;
+  logic         reloc_lines_clock;
+  logic         zone_index_clock;
+
+  // The two halves share one gate, so that the register keeps its name
+  // and each half keeps its own write enable behind it.
+  ftl_clock_gate u_map_base_gate (
+    .clk_in  (clk),
+    .enable  (rst | write_map_base_lo | write_map_base_hi),
+    .test_en (scan_en),
+    .clk_out (map_base_clock)
+  );
 
+  always_ff @(posedge map_base_clock) begin
+    if (rst) begin
+      map_base <= '0;
+    end else begin
       if (write_map_base_lo) begin
         map_base[31:4] <= acc_wdata[31:4];
       end
@@ -188,46 +207,114 @@
       if (write_map_base_hi) begin
         map_base[39:32] <= acc_wdata[7:0];
       end
+    end
+  end
 
-      if (free_sb_accept) begin
-        free_sb_data <= acc_wdata[13:0];
-      end
+  ftl_clock_gate u_free_sb_gate (
+    .clk_in  (clk),
+    .enable  (rst | free_sb_accept),
+    .test_en (scan_en),
+    .clk_out (free_sb_clock)
+  );
 
-      if (write_reloc_zone) begin
-        reloc_zone <= acc_wdata[11:0];
-        reloc_dir  <= acc_wdata[16];
-      end
+  always_ff @(posedge free_sb_clock) begin
+    if (rst) begin
+      free_sb_data <= '0;
+    end else begin
+      free_sb_data <= acc_wdata[13:0];
+    end
+  end
 
-      if (write_reloc_dest) begin
-        reloc_dest <= acc_wdata[13:0];
-      end
+  ftl_clock_gate u_reloc_zone_gate (
+    .clk_in  (clk),
+    .enable  (rst | write_reloc_zone),
+    .test_en (scan_en),
+    .clk_out (reloc_zone_clock)
+  );
 
-      if (write_reloc_lines) begin
-        reloc_lines <= acc_wdata[16:0];
-      end
+  always_ff @(posedge reloc_zone_clock) begin
+    if (rst) begin
+      reloc_zone <= '0;
+      reloc_dir  <= 1'b0;
+    end else begin
+      reloc_zone <= acc_wdata[11:0];
+      reloc_dir  <= acc_wdata[16];
+    end
+  end
 
-      if (write_zone_index) begin
-        zone_index <= acc_wdata[11:0];
-      end
+  ftl_clock_gate u_reloc_dest_gate (
+    .clk_in  (clk),
+    .enable  (rst | write_reloc_dest),
+    .test_en (scan_en),
+    .clk_out (reloc_dest_clock)
+  );
+
+  always_ff @(posedge reloc_dest_clock) begin
+    if (rst) begin
+      reloc_dest <= '0;
+    end else begin
+      reloc_dest <= acc_wdata[13:0];
+    end
+  end
+
+  ftl_clock_gate u_reloc_lines_gate (
+    .clk_in  (clk),
+    .enable  (rst | write_reloc_lines),
+    .test_en (scan_en),
+    .clk_out (reloc_lines_clock)
+  );
+
+  always_ff @(posedge reloc_lines_clock) begin
+    if (rst) begin
+      reloc_lines <= '0;
+    end else begin
+      reloc_lines <= acc_wdata[16:0];
+    end
+  end
+
+  ftl_clock_gate u_zone_index_gate (
+    .clk_in  (clk),
+    .enable  (rst | write_zone_index),
+    .test_en (scan_en),
+    .clk_out (zone_index_clock)
+  );
+
+  always_ff @(posedge zone_index_clock) begin
+    if (rst) begin
+      zone_index <= '0;
+    end else begin
+      zone_index <= acc_wdata[11:0];
     end
   end
 
   // ZONE DESCRIPTOR STAGING
 
+  logic zone_desc_lo_clock;
+
   // A register write to LO or HI wins over a descriptor read returning in
   // the same cycle, because it is the newer of the two.
+  ftl_clock_gate u_zone_desc_lo_gate (
+    .clk_in  (clk),
+    .enable  (rst | write_zone_desc_lo | zone_desc_rvalid),
+    .test_en (scan_en),
+    .clk_out (zone_desc_lo_clock)
+  );
+
+  always_ff @(posedge zone_desc_lo_clock) begin
+    if (rst) begin
+      zone_desc_lo <= '0;
+    end else if (write_zone_desc_lo) begin
+      zone_desc_lo <= acc_wdata;
+    end else begin
+      zone_desc_lo <= zone_desc_rdata[31:0];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
-      zone_desc_lo     <= '0;
       zone_desc_hi     <= '0;
       zone_desc_parity <= '0;
     end else begin
-      if (write_zone_desc_lo) begin
-        zone_desc_lo <= acc_wdata;
-      end else if (zone_desc_rvalid) begin
-        zone_desc_lo <= zone_desc_rdata[31:0];
-      end
-
       if (write_zone_desc_hi) begin
         zone_desc_hi <= acc_wdata[4:0];
       end else if (zone_desc_rvalid) begin
--- a/rtl/ftl_map_cache.sv
+++ b/rtl/ftl_map_cache.sv
@@ -4,6 +4,7 @@
 (
   input  logic          clk,
   input  logic          rst,
+  input  logic          scan_en,
 
   // FROM ZD
   input  logic          s3_valid,
@@ -84,10 +85,20 @@
   assign init_active = ~init_count[8];
   assign init_done   = init_count[8];
 
-  always_ff @(posedge clk) begin
+  // The count stops at 256 and holds until the next core reset.
+  logic init_clock;
+
+  ftl_clock_gate u_init_gate (
+    .clk_in  (clk),
+    .enable  (rst | init_active),
+    .test_en (scan_en),
+    .clk_out (init_clock)
+  );
+
+  always_ff @(posedge init_clock) begin
     if (rst)
       init_count <= '0;
-    else if (init_active)
+    else
       init_count <= init_count + 9'd1;
   end
 
--- a/rtl/ftl_sram_2048x39.sv
+++ b/rtl/ftl_sram_2048x39.sv
@@ -8,8 +8,21 @@
   output logic [38:0]  rdata
 );
 
+  // CLOCK GATE
+  // The macro gets an edge only in a cycle with ce high, the only edges on which it acts. The test
+  // enable stays low, so the gate follows ce in shift mode too and the macro sees the accesses that the
+  // shifting registers happen to make, as it would on a free clock.
+  logic macro_clock;
+
+  ftl_clock_gate u_clock_gate (
+    .clk_in  (clk),
+    .enable  (ce),
+    .test_en (1'b0),
+    .clk_out (macro_clock)
+  );
+
   fakeram7_2048x39 u_macro (
-    .clk     (clk),
+    .clk     (macro_clock),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/ftl_sram_256x128.sv
+++ b/rtl/ftl_sram_256x128.sv
@@ -8,8 +8,21 @@
   output logic [127:0] rdata
 );
 
+  // CLOCK GATE
+  // The macro gets an edge only in a cycle with ce high, the only edges on which it acts. The test
+  // enable stays low, so the gate follows ce in shift mode too and the macro sees the accesses that the
+  // shifting registers happen to make, as it would on a free clock.
+  logic macro_clock;
+
+  ftl_clock_gate u_clock_gate (
+    .clk_in  (clk),
+    .enable  (ce),
+    .test_en (1'b0),
+    .clk_out (macro_clock)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clock),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/ftl_sram_256x32.sv
+++ b/rtl/ftl_sram_256x32.sv
@@ -8,8 +8,21 @@
   output logic [31:0]  rdata
 );
 
+  // CLOCK GATE
+  // The macro gets an edge only in a cycle with ce high, the only edges on which it acts. The test
+  // enable stays low, so the gate follows ce in shift mode too and the macro sees the accesses that the
+  // shifting registers happen to make, as it would on a free clock.
+  logic macro_clock;
+
+  ftl_clock_gate u_clock_gate (
+    .clk_in  (clk),
+    .enable  (ce),
+    .test_en (1'b0),
+    .clk_out (macro_clock)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clock),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
