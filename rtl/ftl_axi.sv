// AXI4 manager to the map DRAM: line reads, fills, evictions and map writes.
module ftl_axi
  import ftl_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [39:4]       map_base,

  // LINE READS FROM THE MISS TABLE
  input  logic              pick_valid,
  input  logic [4:0]        pick_entry,
  input  logic [27:0]       pick_key,
  output logic              pick_take,

  // FILL REGISTER
  output logic              fill_valid,
  output logic [4:0]        fill_entry,
  input  logic              fill_odd,       // line sits in the upper half of the beat
  input  logic              fill_take,
  output logic [127:0]      fill_line,
  input  logic              fill_consumed,
  output logic              fill_error_valid,
  output logic [4:0]        fill_error_entry,

  // EVICTION BUFFER
  input  logic              ev_push,
  input  logic [27:0]       ev_push_key,
  input  logic [127:0]      ev_push_line,
  output logic [1:0]        ev_valid,
  output logic [1:0][27:0]  ev_key,
  output logic [1:0]        ev_release,
  output logic [1:0]        ev_free,

  // RELOCATION MAP WRITES
  input  logic              reloc_write_valid,
  input  logic [27:0]       reloc_write_key,
  input  logic [127:0]      reloc_write_line,
  output logic              reloc_write_done,

  // AXI4 MANAGER
  output logic              axi_arvalid,
  input  logic              axi_arready,
  output logic [4:0]        axi_arid,
  output logic [39:0]       axi_araddr,
  output logic [7:0]        axi_arlen,
  output logic [2:0]        axi_arsize,
  output logic [1:0]        axi_arburst,
  input  logic              axi_rvalid,
  output logic              axi_rready,
  input  logic [4:0]        axi_rid,
  input  logic [255:0]      axi_rdata,
  input  logic [1:0]        axi_rresp,
  input  logic              axi_rlast,
  output logic              axi_awvalid,
  input  logic              axi_awready,
  output logic [4:0]        axi_awid,
  output logic [39:0]       axi_awaddr,
  output logic [7:0]        axi_awlen,
  output logic [2:0]        axi_awsize,
  output logic [1:0]        axi_awburst,
  output logic              axi_wvalid,
  input  logic              axi_wready,
  output logic [255:0]      axi_wdata,
  output logic [31:0]       axi_wstrb,
  output logic              axi_wlast,
  input  logic              axi_bvalid,
  output logic              axi_bready,
  input  logic [4:0]        axi_bid,
  input  logic [1:0]        axi_bresp,

  output logic              miss_event,
  output logic              error_event,
  output logic              idle
);

  // Single 16-byte INCR transfers only
  assign axi_arlen   = 8'd0;
  assign axi_arsize  = 3'd4;
  assign axi_arburst = 2'b01;
  assign axi_awlen   = 8'd0;
  assign axi_awsize  = 3'd4;
  assign axi_awburst = 2'b01;
  assign axi_wlast   = 1'b1;

  // READ ADDRESS
  assign pick_take  = pick_valid & (~axi_arvalid | axi_arready);
  assign miss_event = axi_arvalid & axi_arready;

  always_ff @(posedge clk) begin
    if (rst)
      axi_arvalid <= 1'b0;
    else if (pick_take)
      axi_arvalid <= 1'b1;
    else if (axi_arready)
      axi_arvalid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pick_take) begin
      axi_arid   <= pick_entry;
      axi_araddr <= {map_base + {8'd0, pick_key}, 4'd0};
    end
  end

  // FILL REGISTER
  logic         fill_full;
  logic         fill_issued;
  logic         capture;
  logic         fill_free;
  logic [4:0]   read_id;
  logic [1:0]   read_resp;
  logic [255:0] read_data;
  logic         read_clk;

  assign capture   = axi_rvalid & axi_rready;
  assign fill_free = fill_consumed | fill_error_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_full   <= 1'b0;
      fill_issued <= 1'b0;
      axi_rready  <= 1'b0;
    end else begin
      if (capture) begin
        fill_full   <= 1'b1;
        fill_issued <= 1'b0;
      end else if (fill_free) begin
        fill_full <= 1'b0;
      end
      if (fill_take)
        fill_issued <= 1'b1;
      axi_rready <= ~capture & (~fill_full | fill_free);
    end
  end

  ftl_clock_gate u_read_gate (
    .clk_in  (clk),
    .enable  (capture),
    .test_en (scan_en),
    .clk_out (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_id   <= axi_rid;
    read_resp <= axi_rresp;
    read_data <= axi_rdata;
  end

  assign fill_valid       = fill_full & ~fill_issued & (read_resp == 2'b00);
  assign fill_entry       = read_id;
  assign fill_error_valid = fill_full & ~fill_issued & (read_resp != 2'b00);
  assign fill_error_entry = read_id;
  assign fill_line        = (map_base[4] ^ fill_odd) ? read_data[255:128] : read_data[127:0];

  // EVICTION BUFFER
  logic [1:0]         ev_sent;  // address and data handed to the write channels
  logic [1:0][127:0]  ev_line;
  logic [1:0]         ev_load;

  assign ev_load[0] = ev_push & ~ev_valid[0];
  assign ev_load[1] = ev_push & ev_valid[0];
  assign ev_free    = 2'(~ev_valid[0]) + 2'(~ev_valid[1]);

  for (genvar e = 0; e < 2; e++) begin : g_ev
    logic line_clk;

    ftl_clock_gate u_gate (
      .clk_in  (clk),
      .enable  (ev_load[e]),
      .test_en (scan_en),
      .clk_out (line_clk)
    );

    logic [127:0] line_q;
    logic [27:0]  key_q;

    always_ff @(posedge line_clk) begin
      line_q <= ev_push_line;
      key_q  <= ev_push_key;
    end

    assign ev_line[e] = line_q;
    assign ev_key[e]  = key_q;
  end

  // WRITE CHANNELS
  // AW and W are raised together and each drops on its own handshake,
  // because a subordinate may wait for both valids before either ready.
  logic         writer_busy;
  logic         pick_ev0;
  logic         pick_ev1;
  logic         pick_reloc;
  logic         start_ev0;
  logic         start_ev1;
  logic         start_reloc;
  logic         reloc_sent;
  logic [27:0]  write_key;
  logic [127:0] write_line;
  logic [39:0]  write_addr;
  logic         write_clk;

  // The writer is picked from the buffer state alone, so the address adder
  // does not wait for the channel to be free.
  assign pick_ev0    = ev_valid[0] & ~ev_sent[0];
  assign pick_ev1    = ~pick_ev0 & ev_valid[1] & ~ev_sent[1];
  assign pick_reloc  = ~pick_ev0 & ~pick_ev1 & reloc_write_valid & ~reloc_sent;
  assign writer_busy = axi_awvalid | axi_wvalid;
  assign start_ev0   = ~writer_busy & pick_ev0;
  assign start_ev1   = ~writer_busy & pick_ev1;
  assign start_reloc = ~writer_busy & pick_reloc;

  always_comb begin
    write_key  = reloc_write_key;
    write_line = reloc_write_line;
    if (pick_ev0) begin
      write_key  = ev_key[0];
      write_line = ev_line[0];
    end else if (pick_ev1) begin
      write_key  = ev_key[1];
      write_line = ev_line[1];
    end
  end

  assign write_addr = {map_base + {8'd0, write_key}, 4'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_awvalid <= 1'b0;
      axi_wvalid  <= 1'b0;
    end else if (start_ev0 || start_ev1 || start_reloc) begin
      axi_awvalid <= 1'b1;
      axi_wvalid  <= 1'b1;
    end else begin
      if (axi_awready)
        axi_awvalid <= 1'b0;
      if (axi_wready)
        axi_wvalid <= 1'b0;
    end
  end

  ftl_clock_gate u_write_gate (
    .clk_in  (clk),
    .enable  (start_ev0 | start_ev1 | start_reloc),
    .test_en (scan_en),
    .clk_out (write_clk)
  );

  always_ff @(posedge write_clk) begin
    axi_awid   <= {3'b100, pick_reloc, pick_ev1};
    axi_awaddr <= write_addr;
    axi_wdata  <= {write_line, write_line};
    axi_wstrb  <= write_addr[4] ? 32'hFFFF_0000 : 32'h0000_FFFF;
  end

  // WRITE RESPONSE
  logic       b_valid;
  logic [4:0] b_id;
  logic [1:0] b_resp;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bready <= 1'b0;
      b_valid    <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      b_valid    <= axi_bvalid & axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_bvalid && axi_bready) begin
      b_id   <= axi_bid;
      b_resp <= axi_bresp;
    end
  end

  assign ev_release[0]    = b_valid & (b_id == 5'd16);
  assign ev_release[1]    = b_valid & (b_id == 5'd17);
  assign reloc_write_done = b_valid & (b_id == 5'd18);

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_valid   <= '0;
      ev_sent    <= '0;
      reloc_sent <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (ev_load[e]) begin
          ev_valid[e] <= 1'b1;
          ev_sent[e]  <= 1'b0;
        end else if (ev_release[e]) begin
          ev_valid[e] <= 1'b0;
        end
      end
      if (start_ev0)
        ev_sent[0] <= 1'b1;
      if (start_ev1)
        ev_sent[1] <= 1'b1;
      if (start_reloc)
        reloc_sent <= 1'b1;
      else if (reloc_write_done)
        reloc_sent <= 1'b0;
    end
  end

  assign error_event = (b_valid & (b_resp != 2'b00)) | fill_error_valid;
  assign idle        = ~axi_arvalid & ~fill_full & (ev_valid == 2'b00) & ~writer_busy & ~reloc_write_valid;

  logic unused_rlast;
  assign unused_rlast = axi_rlast;

endmodule
