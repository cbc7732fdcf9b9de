// Register file of the block in the core clock domain.
module ftl_csr (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // ACCESS FROM THE CROSSING
  input  logic               acc_valid,
  input  logic               acc_write,
  input  logic [15:0]        acc_addr,
  input  logic [31:0]        acc_wdata,
  output logic               acc_done,
  output logic [31:0]        acc_rdata,

  // CONTROL
  output logic               enable,
  output logic               flush_start,
  output logic [39:4]        map_base,
  output logic [15:0]        ns_valid,
  output logic [16*12-1:0]   ns_first_zone,
  output logic [16*13-1:0]   ns_zone_count,
  output logic               free_sb_push,
  output logic [13:0]        free_sb_data,
  output logic               reloc_start,
  output logic [11:0]        reloc_zone,
  output logic               reloc_dir,
  output logic [13:0]        reloc_dest,
  output logic [16:0]        reloc_lines,
  output logic               zone_cmd_read,
  output logic               zone_cmd_write,
  output logic [11:0]        zone_index,
  output logic [36:0]        zone_desc_wdata,

  // STATUS
  input  logic               init_done,
  input  logic               idle,
  input  logic               flush_busy,
  input  logic               reloc_busy,
  input  logic [5:0]         open_zones,
  input  logic [4:0]         free_count,
  input  logic [31:0]        alloc_pos,
  input  logic [16:0]        reloc_cursor,
  input  logic               hit_event,
  input  logic               miss_event,
  input  logic               err_axi,
  input  logic               err_nospace,
  input  logic               zone_desc_rvalid,
  input  logic [38:0]        zone_desc_rdata
);

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CTRL         = 16'h0004;
  localparam logic [15:0] ADDR_STATUS       = 16'h0008;
  localparam logic [15:0] ADDR_ERROR        = 16'h000C;
  localparam logic [15:0] ADDR_MAP_BASE_LO  = 16'h0010;
  localparam logic [15:0] ADDR_MAP_BASE_HI  = 16'h0014;
  localparam logic [15:0] ADDR_FREE_SB      = 16'h0020;
  localparam logic [15:0] ADDR_ALLOC_POS    = 16'h0024;
  localparam logic [15:0] ADDR_RELOC_ZONE   = 16'h0030;
  localparam logic [15:0] ADDR_RELOC_DEST   = 16'h0034;
  localparam logic [15:0] ADDR_RELOC_LINES  = 16'h0038;
  localparam logic [15:0] ADDR_RELOC_CTRL   = 16'h003C;
  localparam logic [15:0] ADDR_RELOC_CURSOR = 16'h0040;
  localparam logic [15:0] ADDR_HIT_COUNT    = 16'h0050;
  localparam logic [15:0] ADDR_MISS_COUNT   = 16'h0054;
  localparam logic [15:0] ADDR_ZONE_INDEX   = 16'h0200;
  localparam logic [15:0] ADDR_ZONE_DESC_LO = 16'h0204;
  localparam logic [15:0] ADDR_ZONE_DESC_HI = 16'h0208;
  localparam logic [15:0] ADDR_ZONE_CMD     = 16'h020C;
  localparam logic [9:0]  PAGE_NS_CFG       = 10'h004;   // 0x0100 to 0x013C
  localparam logic [31:0] ID_VALUE          = 32'h4654_4C01;
  localparam logic [4:0]  FREE_QUEUE_DEPTH  = 5'd16;
  localparam logic [13:0] RESERVED_SB       = 14'h3FFF;  // its last page would be the unmapped PPA

  logic        write_access;
  logic        write_ctrl;
  logic        write_error;
  logic        write_map_base_lo;
  logic        write_map_base_hi;
  logic        write_free_sb;
  logic        write_reloc_zone;
  logic        write_reloc_dest;
  logic        write_reloc_lines;
  logic        write_reloc_ctrl;
  logic        write_zone_index;
  logic        write_zone_desc_lo;
  logic        write_zone_desc_hi;
  logic        write_zone_cmd;
  logic        write_ns_page;
  logic        free_sb_accept;
  logic        free_sb_reserved;
  logic        desc_reserved;
  logic        dest_reserved;
  logic [15:0] write_ns;
  logic        flush_allowed;
  logic        lines_ok;
  logic        cfg_event;
  logic        error_cfg;
  logic        error_axi;
  logic        error_nospace;
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] zone_desc_lo;
  logic [4:0]  zone_desc_hi;
  logic [1:0]  zone_desc_parity;   // stored parity of the last descriptor read
  logic [31:0] ns_cfg_word [16];
  logic [31:0] read_word;

  // WRITE DECODE

  assign write_access       = acc_valid & acc_write;
  assign write_ctrl         = write_access & (acc_addr == ADDR_CTRL);
  assign write_error        = write_access & (acc_addr == ADDR_ERROR);
  assign write_map_base_lo  = write_access & (acc_addr == ADDR_MAP_BASE_LO);
  assign write_map_base_hi  = write_access & (acc_addr == ADDR_MAP_BASE_HI);
  assign write_free_sb      = write_access & (acc_addr == ADDR_FREE_SB);
  assign write_reloc_zone   = write_access & (acc_addr == ADDR_RELOC_ZONE);
  assign write_reloc_dest   = write_access & (acc_addr == ADDR_RELOC_DEST);
  assign write_reloc_lines  = write_access & (acc_addr == ADDR_RELOC_LINES);
  assign write_reloc_ctrl   = write_access & (acc_addr == ADDR_RELOC_CTRL);
  assign write_zone_index   = write_access & (acc_addr == ADDR_ZONE_INDEX);
  assign write_zone_desc_lo = write_access & (acc_addr == ADDR_ZONE_DESC_LO);
  assign write_zone_desc_hi = write_access & (acc_addr == ADDR_ZONE_DESC_HI);
  assign write_zone_cmd     = write_access & (acc_addr == ADDR_ZONE_CMD);
  assign write_ns_page      = write_access & (acc_addr[15:6] == PAGE_NS_CFG) & (acc_addr[1:0] == 2'b00);
  assign free_sb_accept     = write_free_sb & ~free_sb_reserved & (free_count < FREE_QUEUE_DEPTH);

  always_comb begin
    for (int n = 0; n < 16; n++)
      write_ns[n] = write_ns_page & ~enable & (acc_addr[5:2] == 4'(n));
  end

  // FLUSH also needs ENABLE to stay low, because requests accepted during a
  // flush could dirty lines that it has already written back.
  assign flush_allowed = ~enable & ~acc_wdata[0] & idle & ~flush_busy;

  // RESERVED SUPERBLOCK
  // Page 2^18 - 1 of superblock 0x3FFF is the all-ones PPA, which reads as unmapped, so the superblock
  // is refused wherever it can enter: a FREE_SB push, the base of a sequential descriptor written by
  // ZONE_CMD, and RELOC_DEST at the START of a conversion to sequential.
  assign free_sb_reserved = acc_wdata[13:0] == RESERVED_SB;
  assign desc_reserved    = zone_desc_lo[0] & (zone_desc_lo[17:4] == RESERVED_SB);
  assign dest_reserved    = reloc_dir & (reloc_dest == RESERVED_SB);

  // A conversion covers 1 to 65,536 map lines
  assign lines_ok = (reloc_lines != 17'd0) & (~reloc_lines[16] | (reloc_lines[15:0] == 16'd0));

  assign cfg_event = (write_ns_page & enable)
                   | (write_zone_cmd & acc_wdata[1] & (enable | desc_reserved))
                   | (write_ctrl & acc_wdata[1] & ~flush_allowed)
                   | (write_reloc_ctrl & acc_wdata[0] & (~lines_ok | dest_reserved))
                   | (write_free_sb & free_sb_reserved);

  // CONTROL REGISTERS

  always_ff @(posedge clk) begin
    if (rst) begin
      enable          <= 1'b0;
      flush_start     <= 1'b0;
      map_base        <= '0;
      free_sb_push    <= 1'b0;
      free_sb_data    <= '0;
      reloc_start     <= 1'b0;
      reloc_zone      <= '0;
      reloc_dir       <= 1'b0;
      reloc_dest      <= '0;
      reloc_lines     <= '0;
      zone_cmd_read   <= 1'b0;
      zone_cmd_write  <= 1'b0;
      zone_index      <= '0;
    end else begin
      flush_start    <= write_ctrl & acc_wdata[1] & flush_allowed;
      free_sb_push   <= free_sb_accept;
      reloc_start    <= write_reloc_ctrl & acc_wdata[0] & enable & ~reloc_busy & lines_ok & ~dest_reserved;
      zone_cmd_write <= write_zone_cmd & acc_wdata[1] & ~enable & ~desc_reserved;
      zone_cmd_read  <= write_zone_cmd & acc_wdata[0] & ~acc_wdata[1];

      if (write_ctrl) begin
        enable <= acc_wdata[0];
      end

      if (write_map_base_lo) begin
        map_base[31:4] <= acc_wdata[31:4];
      end

      if (write_map_base_hi) begin
        map_base[39:32] <= acc_wdata[7:0];
      end

      if (free_sb_accept) begin
        free_sb_data <= acc_wdata[13:0];
      end

      if (write_reloc_zone) begin
        reloc_zone <= acc_wdata[11:0];
        reloc_dir  <= acc_wdata[16];
      end

      if (write_reloc_dest) begin
        reloc_dest <= acc_wdata[13:0];
      end

      if (write_reloc_lines) begin
        reloc_lines <= acc_wdata[16:0];
      end

      if (write_zone_index) begin
        zone_index <= acc_wdata[11:0];
      end
    end
  end

  // ZONE DESCRIPTOR STAGING

  // A register write to LO or HI wins over a descriptor read returning in
  // the same cycle, because it is the newer of the two.
  always_ff @(posedge clk) begin
    if (rst) begin
      zone_desc_lo     <= '0;
      zone_desc_hi     <= '0;
      zone_desc_parity <= '0;
    end else begin
      if (write_zone_desc_lo) begin
        zone_desc_lo <= acc_wdata;
      end else if (zone_desc_rvalid) begin
        zone_desc_lo <= zone_desc_rdata[31:0];
      end

      if (write_zone_desc_hi) begin
        zone_desc_hi <= acc_wdata[4:0];
      end else if (zone_desc_rvalid) begin
        zone_desc_hi <= zone_desc_rdata[36:32];
      end

      if (zone_desc_rvalid) begin
        zone_desc_parity <= zone_desc_rdata[38:37];
      end
    end
  end

  assign zone_desc_wdata = {zone_desc_hi, zone_desc_lo};

  // NAMESPACE TABLE

  for (genvar n = 0; n < 16; n++) begin : g_namespace
    logic        entry_clock;
    logic        entry_valid;
    logic [11:0] entry_first_zone;
    logic [12:0] entry_zone_count;

    ftl_clock_gate u_gate (
      .clk_in  (clk),
      .enable  (rst | write_ns[n]),
      .test_en (scan_en),
      .clk_out (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (rst) begin
        entry_valid      <= 1'b0;
        entry_first_zone <= '0;
        entry_zone_count <= '0;
      end else begin
        entry_valid      <= acc_wdata[31];
        entry_first_zone <= acc_wdata[11:0];
        entry_zone_count <= acc_wdata[24:12];
      end
    end

    assign ns_valid[n]                 = entry_valid;
    assign ns_first_zone[n*12 +: 12]   = entry_first_zone;
    assign ns_zone_count[n*13 +: 13]   = entry_zone_count;
    assign ns_cfg_word[n]              = {entry_valid, 6'd0, entry_zone_count, entry_first_zone};
  end

  // ERROR AND COUNTERS

  // An event in the same cycle as a clearing write stays set.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_cfg     <= 1'b0;
      error_axi     <= 1'b0;
      error_nospace <= 1'b0;
      hit_count     <= '0;
      miss_count    <= '0;
    end else begin
      error_cfg     <= cfg_event | (error_cfg & ~(write_error & acc_wdata[0]));
      error_axi     <= err_axi | (error_axi & ~(write_error & acc_wdata[1]));
      error_nospace <= err_nospace | (error_nospace & ~(write_error & acc_wdata[2]));

      if (hit_event) begin
        hit_count <= hit_count + 32'd1;
      end

      if (miss_event) begin
        miss_count <= miss_count + 32'd1;
      end
    end
  end

  // READ MUX

  always_comb begin
    read_word = '0;
    case (acc_addr)
      ADDR_ID:           read_word = ID_VALUE;
      ADDR_CTRL:         read_word = {30'd0, flush_busy, enable};
      ADDR_STATUS:       read_word = {11'd0, free_count, 2'd0, open_zones, 4'd0, reloc_busy, flush_busy, idle, init_done};
      ADDR_ERROR:        read_word = {29'd0, error_nospace, error_axi, error_cfg};
      ADDR_MAP_BASE_LO:  read_word = {map_base[31:4], 4'd0};
      ADDR_MAP_BASE_HI:  read_word = {24'd0, map_base[39:32]};
      ADDR_ALLOC_POS:    read_word = alloc_pos;
      ADDR_RELOC_ZONE:   read_word = {15'd0, reloc_dir, 4'd0, reloc_zone};
      ADDR_RELOC_DEST:   read_word = {18'd0, reloc_dest};
      ADDR_RELOC_LINES:  read_word = {15'd0, reloc_lines};
      ADDR_RELOC_CTRL:   read_word = {31'd0, reloc_busy};
      ADDR_RELOC_CURSOR: read_word = {15'd0, reloc_cursor};
      ADDR_HIT_COUNT:    read_word = hit_count;
      ADDR_MISS_COUNT:   read_word = miss_count;
      ADDR_ZONE_INDEX:   read_word = {20'd0, zone_index};
      ADDR_ZONE_DESC_LO: read_word = zone_desc_lo;
      ADDR_ZONE_DESC_HI: read_word = {25'd0, zone_desc_parity, zone_desc_hi};
      default: begin
        if ((acc_addr[15:6] == PAGE_NS_CFG) && (acc_addr[1:0] == 2'b00)) begin
          read_word = ns_cfg_word[acc_addr[5:2]];
        end
      end
    endcase
  end

  // ACCESS RESPONSE

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      acc_rdata <= read_word;
    end
  end

endmodule
