// Runs a revision's AXI manager beside the flush fix's on the same random traffic and compares them.
module axi_lockstep_tb;
  import ftl_pkg::*;

  localparam int ENTRIES = 24;

  // FREE, waiting for its AR, read outstanding, filled
  typedef enum int {FREE, FETCH, READ, DONE} entry_state_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // INPUTS OF BOTH MANAGERS
  logic [39:4]  map_base = 36'h0_0000_0123;
  logic [31:0]  read_sent;
  logic         pick_valid;
  logic [4:0]   pick_entry;
  logic [27:0]  pick_key;
  logic         fill_odd;
  logic         fill_take;
  logic         fill_consumed;
  logic         ev_push;
  logic [27:0]  ev_push_key;
  logic [127:0] ev_push_line;
  logic         reloc_write_valid;
  logic [27:0]  reloc_write_key;
  logic [127:0] reloc_write_line;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [4:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [4:0]   axi_bid;
  logic [1:0]   axi_bresp;

  // OUTPUTS OF EACH MANAGER
  typedef struct packed {
    logic             pick_take;
    logic             fill_valid;
    logic [4:0]       fill_entry;
    logic [127:0]     fill_line;
    logic             fill_error_valid;
    logic [4:0]       fill_error_entry;
    logic [1:0]       ev_valid;
    logic [1:0][27:0] ev_key;
    logic [1:0]       ev_release;
    logic [1:0]       ev_free;
    logic             reloc_write_done;
    logic             axi_arvalid;
    logic [4:0]       axi_arid;
    logic [39:0]      axi_araddr;
    logic             axi_rready;
    logic             axi_awvalid;
    logic [4:0]       axi_awid;
    logic [39:0]      axi_awaddr;
    logic             axi_wvalid;
    logic [255:0]     axi_wdata;
    logic [31:0]      axi_wstrb;
    logic             axi_bready;
    logic             miss_event;
    logic             error_event;
    logic             idle;
  } outputs_t;

  outputs_t revision;
  outputs_t released;
  logic     revision_stray;
  logic     released_stray;
  logic     released_stray_last;

  `define AXI_MANAGER(MODULE, NAME, OUT, STRAY) \
    MODULE NAME ( \
      .clk (clk), .rst (rst), .scan_en (1'b0), .map_base (map_base), .read_sent (read_sent), \
      .pick_valid (pick_valid), .pick_entry (pick_entry), .pick_key (pick_key), .pick_take (OUT.pick_take), \
      .fill_valid (OUT.fill_valid), .fill_entry (OUT.fill_entry), .fill_odd (fill_odd), .fill_take (fill_take), \
      .fill_line (OUT.fill_line), .fill_consumed (fill_consumed), .fill_error_valid (OUT.fill_error_valid), \
      .fill_error_entry (OUT.fill_error_entry), .ev_push (ev_push), .ev_push_key (ev_push_key), \
      .ev_push_line (ev_push_line), .ev_valid (OUT.ev_valid), .ev_key (OUT.ev_key), .ev_release (OUT.ev_release), \
      .ev_free (OUT.ev_free), .reloc_write_valid (reloc_write_valid), .reloc_write_key (reloc_write_key), \
      .reloc_write_line (reloc_write_line), .reloc_write_done (OUT.reloc_write_done), \
      .axi_arvalid (OUT.axi_arvalid), .axi_arready (axi_arready), .axi_arid (OUT.axi_arid), \
      .axi_araddr (OUT.axi_araddr), .axi_arlen (), .axi_arsize (), .axi_arburst (), \
      .axi_rvalid (axi_rvalid), .axi_rready (OUT.axi_rready), .axi_rid (axi_rid), .axi_rdata (axi_rdata), \
      .axi_rresp (axi_rresp), .axi_rlast (1'b1), .axi_awvalid (OUT.axi_awvalid), .axi_awready (axi_awready), \
      .axi_awid (OUT.axi_awid), .axi_awaddr (OUT.axi_awaddr), .axi_awlen (), .axi_awsize (), .axi_awburst (), \
      .axi_wvalid (OUT.axi_wvalid), .axi_wready (axi_wready), .axi_wdata (OUT.axi_wdata), .axi_wstrb (OUT.axi_wstrb), \
      .axi_wlast (), .axi_bvalid (axi_bvalid), .axi_bready (OUT.axi_bready), .axi_bid (axi_bid), \
      .axi_bresp (axi_bresp), .miss_event (OUT.miss_event), .error_event (OUT.error_event), \
      .stray_event (STRAY), .idle (OUT.idle));

  `AXI_MANAGER(ftl_axi, u_revision, revision, revision_stray)
  `AXI_MANAGER(ftl_axi_released, u_released, released, released_stray)

  // SETTINGS
  int unsigned seed;
  int unsigned stray_percent;
  int unsigned reset_count;
  int unsigned stray_delay;  // cycles by which the revision flags a stray beat later

  // MISS TABLE AND CACHE
  // The released manager's outputs drive the stand-ins, so that both managers always see one stream.
  entry_state_t entry_state [ENTRIES];
  entry_state_t next_state [ENTRIES];
  logic         taking;
  logic         take_allowed;
  logic [4:0]   taken_entry;
  int unsigned  write_back_wait;
  logic [255:0] line;

  always_comb begin
    read_sent = '0;
    for (int entry = 0; entry < ENTRIES; entry++)
      read_sent[entry] = entry_state[entry] == READ;
  end

  assign pick_key      = {23'd0, pick_entry};
  assign fill_odd      = 1'b0;
  assign fill_take     = released.fill_valid & take_allowed & ~taking;
  assign fill_consumed = taking && write_back_wait == 0;

  // MAP DRAM
  logic [4:0] read_queue [$];
  logic [4:0] write_queue [$];

  function automatic logic [255:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // COUNTS
  longint unsigned cycles;
  int unsigned     mismatches;
  int unsigned     good_reads;
  int unsigned     stray_reads;
  int unsigned     good_writes;
  int unsigned     stray_writes;
  int unsigned     strays_flagged;

  // COMPARISON
  // Every output must be equal in every cycle out of reset, and the revision's stray flag must follow
  // the released one by stray_delay cycles.
  always @(posedge clk) begin
    if (!rst) begin
      cycles++;
      if (revision !== released) begin
        mismatches++;
        if (mismatches <= 5)
          $error("cycle %0d: outputs differ, released %h, revision %h", cycles, released, revision);
      end
      if (revision_stray !== (stray_delay == 0 ? released_stray : released_stray_last)) begin
        mismatches++;
        if (mismatches <= 5)
          $error("cycle %0d: stray flag %b, released %b a cycle before and %b now", cycles, revision_stray,
                 released_stray_last, released_stray);
      end
      if (released_stray)
        strays_flagged++;
    end
    released_stray_last <= rst ? 1'b0 : released_stray;
  end

  // TRAFFIC
  always @(posedge clk) begin
    if (rst) begin
      foreach (entry_state[entry])
        entry_state[entry] <= FREE;
      pick_valid        <= 1'b0;
      pick_entry        <= '0;
      taking            <= 1'b0;
      write_back_wait   <= 0;
      take_allowed      <= 1'b0;
      axi_arready       <= 1'b0;
      axi_awready       <= 1'b0;
      axi_wready        <= 1'b0;
      axi_rvalid        <= 1'b0;
      axi_bvalid        <= 1'b0;
      ev_push           <= 1'b0;
      reloc_write_valid <= 1'b0;
      read_queue.delete();
      write_queue.delete();
    end else begin
      // handshakes of this cycle
      if (released.axi_arvalid && axi_arready)
        read_queue.push_back(released.axi_arid);
      if (released.axi_wvalid && axi_wready)
        write_queue.push_back(released.axi_awid);

      // miss table
      // The states change at the edge, as registers do, because the managers read them through
      // read_sent on clocks of their own.
      next_state = entry_state;
      if (released.fill_error_valid)
        next_state[released.fill_error_entry] = DONE;
      if (fill_consumed) begin
        next_state[taken_entry] = DONE;
        taking <= 1'b0;
      end else if (taking) begin
        write_back_wait <= write_back_wait - 1;
      end
      if (fill_take) begin
        taking          <= 1'b1;
        taken_entry     <= released.fill_entry;
        write_back_wait <= $urandom % 4;
      end
      foreach (next_state[entry]) begin
        if (next_state[entry] == DONE && $urandom % 8 == 0)
          next_state[entry] = FREE;
        else if (next_state[entry] == FREE && $urandom % 16 == 0)
          next_state[entry] = FETCH;
      end
      if (pick_valid && released.pick_take)
        pick_valid <= 1'b0;
      if (!pick_valid || released.pick_take) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          if (next_state[entry] == FETCH) begin
            next_state[entry] = READ;
            pick_valid <= 1'b1;
            pick_entry <= 5'(entry);
            break;
          end
        end
      end
      entry_state  <= next_state;
      take_allowed <= $urandom % 3 != 0;

      // ready inputs
      axi_arready <= $urandom % 2;
      axi_awready <= $urandom % 2;
      axi_wready  <= $urandom % 2;

      // R beats, some on an ID without a read, some on the ID whose AR is being sent
      if (!axi_rvalid || released.axi_rready) begin
        axi_rvalid <= 1'b0;
        if ($urandom % 100 < stray_percent) begin
          axi_rvalid <= 1'b1;
          axi_rid    <= (released.axi_arvalid && $urandom % 2) ? released.axi_arid : 5'($urandom);
          axi_rresp  <= 2'($urandom);
          axi_rdata  <= random_beat();
          stray_reads++;
        end else if (read_queue.size() != 0 && $urandom % 2) begin
          int pick;
          pick = $urandom % read_queue.size();
          axi_rvalid <= 1'b1;
          axi_rid    <= read_queue[pick];
          axi_rresp  <= ($urandom % 8 == 0) ? 2'b10 : 2'b00;
          axi_rdata  <= random_beat();
          read_queue.delete(pick);
          good_reads++;
        end
      end

      // B beats, some on the writers' IDs with no write outstanding
      if (!axi_bvalid || released.axi_bready) begin
        axi_bvalid <= 1'b0;
        if ($urandom % 100 < stray_percent) begin
          axi_bvalid <= 1'b1;
          axi_bid    <= ($urandom % 2) ? 5'(16 + $urandom % 3) : 5'($urandom);
          axi_bresp  <= 2'($urandom);
          stray_writes++;
        end else if (write_queue.size() != 0 && $urandom % 2) begin
          int pick;
          pick = $urandom % write_queue.size();
          axi_bvalid <= 1'b1;
          axi_bid    <= write_queue[pick];
          axi_bresp  <= ($urandom % 8 == 0) ? 2'b10 : 2'b00;
          write_queue.delete(pick);
          good_writes++;
        end
      end

      // evictions and conversion writes
      line = random_beat();
      ev_push      <= released.ev_free != 0 && !ev_push && $urandom % 3 == 0;
      ev_push_key  <= 28'($urandom);
      ev_push_line <= line[127:0];
      if (!reloc_write_valid && $urandom % 20 == 0) begin
        reloc_write_valid <= 1'b1;
        reloc_write_key   <= 28'($urandom);
        reloc_write_line  <= line[255:128];
      end
      if (released.reloc_write_done)
        reloc_write_valid <= 1'b0;
    end
  end

  // RUN
  // Resets come every 2,000 to 4,000 cycles and last one to three cycles.
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("stray_percent=%d", stray_percent))
      stray_percent = 5;
    if (!$value$plusargs("resets=%d", reset_count))
      reset_count = 50;
    if (!$value$plusargs("stray_delay=%d", stray_delay))
      stray_delay = 1;
    void'($urandom(seed));

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (reset_count) begin
      repeat (2000 + $urandom % 2000) @(posedge clk);
      rst <= 1'b1;
      repeat (1 + $urandom % 3) @(posedge clk);
      rst <= 1'b0;
    end
    repeat (100) @(posedge clk);

    $display("LOCKSTEP %0d cycles, R beats %0d good and %0d stray, B beats %0d good and %0d stray, %0d strays flagged",
             cycles, good_reads, stray_reads, good_writes, stray_writes, strays_flagged);
    if (mismatches != 0 || stray_reads == 0 || stray_writes == 0 || strays_flagged == 0 || good_reads == 0)
      $display("LOCKSTEP FAIL: %0d mismatches", mismatches);
    else
      $display("LOCKSTEP PASS");
    $finish;
  end

endmodule
