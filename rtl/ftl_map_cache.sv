// Four-way page-map cache: CR bank read, CC hit logic and WB bank write.
module ftl_map_cache
  import ftl_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // FROM ZD
  input  logic          s3_valid,
  input  ftl_op_t       s3_op,
  input  logic [1:0]    s3_path,

  // MISS TABLE
  output logic          entry_valid,
  output ftl_op_t       entry_op,
  output logic          entry_fetch,
  output logic          entry_pred_valid,
  output logic [4:0]    entry_pred,
  output logic [1:0]    entry_ev_wait,
  output logic          entry_tail,
  input  logic [4:0]    entry_index,
  output logic          done_valid,
  output logic [4:0]    done_entry,
  output logic          fill_done_valid,
  output logic [4:0]    fill_done_entry,
  output logic          mark_valid,
  output logic [27:0]   mark_key,
  output logic [4:0]    mark_entry,

  // FILL REGISTER
  input  logic [127:0]  fill_line,
  output logic          fill_consumed,

  // EVICTION BUFFER
  input  logic [1:0]    ev_valid,
  input  logic [1:0][27:0] ev_key,
  input  logic [1:0]    ev_release,
  output logic          ev_push,
  output logic [27:0]   ev_push_key,
  output logic [127:0]  ev_push_line,

  // ALLOCATOR
  input  logic          alloc_ready,
  input  logic [31:0]   alloc_ppa,
  output logic          alloc_take,

  // RESULT
  output logic          result_valid,
  output ftl_result_t   result,
  output logic          credit_return,

  // RELOCATION
  output logic          lookup_valid,
  output logic          lookup_error,
  output logic [127:0]  lookup_line,
  output logic          inval_done,

  // FLUSH
  input  logic          flush_start,
  output logic          flush_valid,
  output ftl_op_t       flush_op,
  input  logic          flush_take,
  output logic          flush_lines_done,
  input  logic          flush_zones_done,
  input  logic          writes_idle,
  output logic          flush_busy,

  // SCHEDULE AND STATUS
  output logic          zd_block,
  output logic          flight_valid,
  output logic [27:0]   flight_key,
  output logic          flight_need,
  output logic          flight_evict,
  output logic          init_done,
  output logic          hit_event,
  output logic          nospace_event,
  output logic          idle
);

  // INIT SWEEP
  logic [8:0] init_count;
  logic       init_active;

  assign init_active = ~init_count[8];
  assign init_done   = init_count[8];

  always_ff @(posedge clk) begin
    if (rst)
      init_count <= '0;
    else if (init_active)
      init_count <= init_count + 9'd1;
  end

  // CC REGISTER
  logic    cc_valid;
  ftl_op_t cc_op;
  logic    cc_set_match;  // the op now in CC writes this set in the next cycle
  logic    cr_read;
  logic    s3_mark_now;

  assign cr_read     = s3_valid & (s3_path == PATH_CACHE);
  assign s3_mark_now = mark_valid & (mark_key == s3_op.gpn[29:2]) & (s3_op.kind == OPK_REQUEST)
                     & ~s3_op.has_entry;

  always_ff @(posedge clk) begin
    if (rst)
      cc_valid <= 1'b0;
    else
      cc_valid <= cr_read;
  end

  always_ff @(posedge clk) begin
    if (cr_read) begin
      cc_op        <= s3_op;
      cc_set_match <= s3_op.gpn[9:2] == cc_op.gpn[9:2];
      if (s3_mark_now) begin
        cc_op.mark       <= 1'b1;
        cc_op.mark_entry <= mark_entry;
      end
    end
  end

  // WB REGISTER
  logic         wb_valid;
  logic         wb_data;
  logic [7:0]   wb_set;
  logic [1:0]   wb_way;
  logic [21:0]  wb_tag_word;
  logic [127:0] wb_line;

  // BANKS
  logic [3:0]         tag_ce;
  logic [3:0]         tag_we;
  logic [7:0]         tag_addr;
  logic [31:0]        tag_wdata;
  logic [3:0][31:0]   tag_rdata;
  logic [3:0]         data_ce;
  logic [3:0]         data_we;
  logic [7:0]         data_addr;
  logic [3:0][127:0]  data_rdata;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_we[w]  = init_active | (wb_valid & (wb_way == 2'(w)));
      tag_ce[w]  = cr_read | tag_we[w];
      data_we[w] = wb_valid & wb_data & (wb_way == 2'(w));
      data_ce[w] = cr_read | data_we[w];
    end
  end

  assign tag_addr  = init_active ? init_count[7:0] : (wb_valid ? wb_set : s3_op.gpn[9:2]);
  assign tag_wdata = init_active ? 32'd0 : {10'd0, wb_tag_word};
  assign data_addr = wb_valid ? wb_set : s3_op.gpn[9:2];

  ftl_sram_256x32 u_tag0 (
    .clk (clk), .ce (tag_ce[0]), .we (tag_we[0]), .addr (tag_addr), .wdata (tag_wdata), .rdata (tag_rdata[0])
  );
  ftl_sram_256x32 u_tag1 (
    .clk (clk), .ce (tag_ce[1]), .we (tag_we[1]), .addr (tag_addr), .wdata (tag_wdata), .rdata (tag_rdata[1])
  );
  ftl_sram_256x32 u_tag2 (
    .clk (clk), .ce (tag_ce[2]), .we (tag_we[2]), .addr (tag_addr), .wdata (tag_wdata), .rdata (tag_rdata[2])
  );
  ftl_sram_256x32 u_tag3 (
    .clk (clk), .ce (tag_ce[3]), .we (tag_we[3]), .addr (tag_addr), .wdata (tag_wdata), .rdata (tag_rdata[3])
  );

  ftl_sram_256x128 u_data0 (
    .clk (clk), .ce (data_ce[0]), .we (data_we[0]), .addr (data_addr), .wdata (wb_line), .rdata (data_rdata[0])
  );
  ftl_sram_256x128 u_data1 (
    .clk (clk), .ce (data_ce[1]), .we (data_we[1]), .addr (data_addr), .wdata (wb_line), .rdata (data_rdata[1])
  );
  ftl_sram_256x128 u_data2 (
    .clk (clk), .ce (data_ce[2]), .we (data_we[2]), .addr (data_addr), .wdata (wb_line), .rdata (data_rdata[2])
  );
  ftl_sram_256x128 u_data3 (
    .clk (clk), .ce (data_ce[3]), .we (data_we[3]), .addr (data_addr), .wdata (wb_line), .rdata (data_rdata[3])
  );

  // WAY FORWARDING FROM WB
  // A read issued one cycle after a write of the same set reaches CC while
  // that write is in WB, so the way it writes is taken from the WB register.
  logic [3:0][21:0]  way_tag;
  logic [3:0][127:0] way_line;
  logic [3:0]        forward;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      forward[w]  = cc_set_match & wb_valid & (wb_way == 2'(w));
      way_tag[w]  = forward[w] ? wb_tag_word : tag_rdata[w][21:0];
      way_line[w] = (forward[w] && wb_data) ? wb_line : data_rdata[w];
    end
  end

  // TAG COMPARE AND WAY SELECT
  logic [27:0]  key;
  logic [7:0]   set;
  logic [3:0]   hit_way;
  logic         hit;
  logic [1:0]   hit_index;
  logic [127:0] hit_line;
  logic [21:0]  hit_tag;
  logic [31:0]  old_ppa;
  logic [1:0]   page;

  assign key  = cc_op.gpn[29:2];
  assign set  = cc_op.gpn[9:2];
  assign page = cc_op.gpn[1:0];

  always_comb begin
    hit_line  = '0;
    hit_tag   = '0;
    hit_index = '0;
    for (int w = 0; w < 4; w++) begin
      hit_way[w] = way_tag[w][20] & (way_tag[w][19:0] == key[27:8]);
      if (hit_way[w]) begin
        hit_line  = hit_line | way_line[w];
        hit_tag   = hit_tag | way_tag[w];
        hit_index = hit_index | 2'(w);
      end
    end
  end

  assign hit = |hit_way;

  // Pages are picked with constant part-selects only, because one tool of the
  // flow read the variable part-select of the write merge wrongly.
  always_comb begin
    old_ppa = '0;
    for (int p = 0; p < 4; p++)
      old_ppa = old_ppa | ({32{page == 2'(p)}} & hit_line[p*32 +: 32]);
  end

  // PLRU
  // The update is written one cycle after CC, away from the hit logic, and
  // bypassed to an op of the same set that reaches CC in that cycle.
  logic [2:0] plru [256];
  logic [2:0] plru_bits;
  logic [1:0] plru_way;
  logic       plru_write;
  logic [7:0] plru_write_set;
  logic [2:0] plru_write_bits;
  logic [2:0] plru_next;

  assign plru_bits = (plru_write && plru_write_set == set) ? plru_write_bits : plru[set];
  assign plru_way  = plru_bits[0] ? {1'b1, plru_bits[2]} : {1'b0, plru_bits[1]};

  // VICTIM
  logic [1:0]  victim;
  logic [21:0] victim_tag;
  logic        victim_dirty;

  always_comb begin
    victim = plru_way;
    for (int w = 3; w >= 0; w--) begin
      if (!way_tag[w][20])
        victim = 2'(w);
    end
  end

  assign victim_tag   = way_tag[victim];
  assign victim_dirty = victim_tag[20] & victim_tag[21];

  // OPERATION
  logic         ev_hit;
  logic [1:0]   ev_match;
  logic [127:0] new_line;
  logic [31:0]  new_ppa;
  logic         plru_update;
  logic [1:0]   plru_touch;
  logic [1:0]   flush_way;
  logic [21:0]  flush_tag;

  logic         next_wb_valid;
  logic         next_wb_data;
  logic [1:0]   next_wb_way;
  logic [21:0]  next_wb_tag_word;
  logic [127:0] next_wb_line;

  assign flush_way  = cc_op.gpn[1:0];
  assign flush_tag  = way_tag[flush_way];

  always_comb begin
    for (int e = 0; e < 2; e++)
      ev_match[e] = ev_valid[e] & (ev_key[e] == key) & ~ev_release[e];
  end

  assign ev_hit = |ev_match;

  always_comb begin
    new_ppa = PPA_NONE;
    if (cc_op.opcode == OP_WRITE)
      new_ppa = alloc_ppa;
    for (int p = 0; p < 4; p++)
      new_line[p*32 +: 32] = (page == 2'(p)) ? new_ppa : hit_line[p*32 +: 32];
  end

  always_comb begin
    entry_valid      = 1'b0;
    entry_op         = cc_op;
    entry_fetch      = 1'b0;
    entry_pred_valid = 1'b0;
    entry_pred       = cc_op.mark_entry;
    entry_ev_wait    = '0;
    entry_tail       = 1'b0;
    done_valid       = 1'b0;
    done_entry       = cc_op.entry;
    fill_done_valid  = 1'b0;
    fill_done_entry  = cc_op.entry;
    fill_consumed    = 1'b0;
    ev_push          = 1'b0;
    ev_push_key      = {victim_tag[19:0], set};
    ev_push_line     = way_line[victim];
    alloc_take       = 1'b0;
    result_valid     = 1'b0;
    result           = plain_result(cc_op.opcode, cc_op.tag, cc_op.handle, ST_OK);
    credit_return    = 1'b0;
    lookup_valid     = 1'b0;
    lookup_error     = 1'b0;
    lookup_line      = hit_line;
    inval_done       = 1'b0;
    hit_event        = 1'b0;
    nospace_event    = 1'b0;
    plru_update      = 1'b0;
    plru_touch       = hit_index;
    next_wb_valid    = 1'b0;
    next_wb_data     = 1'b0;
    next_wb_way      = hit_index;
    next_wb_tag_word = {1'b1, 1'b1, key[27:8]};
    next_wb_line     = new_line;

    if (cc_valid) begin
      case (cc_op.kind)

        OPK_REQUEST: begin
          if (cc_op.mark || !hit) begin
            entry_valid      = 1'b1;
            entry_fetch      = ~cc_op.mark & ~ev_hit;
            entry_pred_valid = cc_op.mark;
            entry_ev_wait    = cc_op.mark ? 2'b00 : ev_match;
            entry_tail       = 1'b1;
            credit_return    = 1'b1;
          end else begin
            result_valid = 1'b1;
            done_valid   = cc_op.has_entry;
            hit_event    = 1'b1;
            plru_update  = 1'b1;
            case (cc_op.opcode)
              OP_READ: begin
                result.ppa = old_ppa;
                if (old_ppa == PPA_NONE)
                  result.status = ST_UNMAPPED;
              end
              OP_WRITE: begin
                if (alloc_ready) begin
                  alloc_take    = 1'b1;
                  next_wb_valid = 1'b1;
                  next_wb_data  = 1'b1;
                  result.ppa    = alloc_ppa;
                  result.aux    = old_ppa;
                end else begin
                  result.status = ST_NO_SPACE;
                  nospace_event = 1'b1;
                end
              end
              default: begin
                next_wb_valid = 1'b1;
                next_wb_data  = 1'b1;
                result.aux    = old_ppa;
              end
            endcase
          end
        end

        OPK_LOOKUP: begin
          if (cc_op.status != ST_OK) begin
            lookup_valid = 1'b1;
            lookup_error = 1'b1;
            done_valid   = cc_op.has_entry;
          end else if (hit) begin
            lookup_valid = 1'b1;
            done_valid   = cc_op.has_entry;
          end else begin
            entry_valid   = 1'b1;
            entry_fetch   = ~ev_hit;
            entry_ev_wait = ev_match;
          end
        end

        OPK_INVAL: begin
          inval_done       = 1'b1;
          next_wb_valid    = hit;
          next_wb_tag_word = '0;
        end

        OPK_FILL: begin
          fill_done_valid  = 1'b1;
          fill_consumed    = 1'b1;
          ev_push          = victim_dirty;
          plru_update      = 1'b1;
          plru_touch       = victim;
          next_wb_valid    = 1'b1;
          next_wb_data     = 1'b1;
          next_wb_way      = victim;
          next_wb_tag_word = {1'b0, 1'b1, key[27:8]};
          next_wb_line     = fill_line;
        end

        OPK_FLUSH: begin
          ev_push          = flush_tag[20] & flush_tag[21];
          ev_push_key      = {flush_tag[19:0], set};
          ev_push_line     = way_line[flush_way];
          next_wb_valid    = ev_push;
          next_wb_way      = flush_way;
          next_wb_tag_word = {1'b0, flush_tag[20:0]};
        end

        default: begin
        end
      endcase
    end
  end

  // The first entry of a line marks younger requests of that line still in
  // the pipeline, so they queue behind it instead of completing first.
  assign mark_valid = entry_valid & entry_tail & ~cc_op.has_entry;
  assign mark_key   = key;
  assign mark_entry = entry_index;

  always_ff @(posedge clk) begin
    if (rst)
      wb_valid <= 1'b0;
    else
      wb_valid <= next_wb_valid;
  end

  always_ff @(posedge clk) begin
    if (next_wb_valid) begin
      wb_data     <= next_wb_data;
      wb_set      <= set;
      wb_way      <= next_wb_way;
      wb_tag_word <= next_wb_tag_word;
      wb_line     <= next_wb_line;
    end
  end

  assign plru_next = plru_touch[1] ? {~plru_touch[0], plru_bits[1], 1'b0} : {plru_bits[2], ~plru_touch[0], 1'b1};

  always_ff @(posedge clk) begin
    if (rst)
      plru_write <= 1'b0;
    else
      plru_write <= plru_update;
  end

  always_ff @(posedge clk) begin
    plru_write_set  <= set;
    plru_write_bits <= plru_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 256; s++)
        plru[s] <= '0;
    end else if (plru_write) begin
      plru[plru_write_set] <= plru_write_bits;
    end
  end

  // FLUSH SEQUENCE
  logic [10:0] flush_count;
  logic        flush_running;
  logic [2:0]  flush_in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_count     <= '0;
      flush_running   <= 1'b0;
      flush_in_flight <= '0;
    end else begin
      if (flush_start) begin
        flush_running <= 1'b1;
        flush_count   <= '0;
      end else if (flush_take) begin
        flush_count <= flush_count + 11'd1;
      end
      if (flush_running && flush_count[10] && flush_in_flight == 3'd0)
        flush_running <= 1'b0;
      flush_in_flight <= flush_in_flight + 3'(flush_take)
                       - 3'(cc_valid && cc_op.kind == OPK_FLUSH);
    end
  end

  always_comb begin
    flush_op          = '0;
    flush_op.kind     = OPK_FLUSH;
    flush_op.gpn[9:0] = flush_count[9:0];
  end

  // FLUSH_BUSY covers the line sweep, the open-zone pointers and the last
  // write responses.
  logic flush_zones;
  logic flush_drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_busy  <= 1'b0;
      flush_zones <= 1'b0;
      flush_drain <= 1'b0;
    end else begin
      if (flush_start)
        flush_busy <= 1'b1;
      if (flush_lines_done)
        flush_zones <= 1'b1;
      if (flush_zones && flush_zones_done) begin
        flush_zones <= 1'b0;
        flush_drain <= 1'b1;
      end
      if (flush_drain && writes_idle) begin
        flush_drain <= 1'b0;
        flush_busy  <= 1'b0;
      end
    end
  end

  assign flush_valid      = flush_running & ~flush_count[10];
  assign flush_lines_done = flush_running & flush_count[10] & (flush_in_flight == 3'd0);

  // SCHEDULE AND STATE FOR ZR
  // A write, fill, flush or drop in CC writes the banks in the next cycle,
  // so ZD holds back whatever would read them then.
  logic may_write;

  assign may_write = ((cc_op.kind == OPK_REQUEST) && (cc_op.opcode != OP_READ))
                   | (cc_op.kind == OPK_FILL) | (cc_op.kind == OPK_FLUSH) | (cc_op.kind == OPK_INVAL);
  assign zd_block  = cc_valid & may_write;

  assign flight_valid = cc_valid & ((cc_op.kind == OPK_REQUEST) | (cc_op.kind == OPK_LOOKUP));
  assign flight_key   = key;
  assign flight_need  = cc_valid & ((cc_op.kind == OPK_REQUEST) | (cc_op.kind == OPK_LOOKUP))
                      & ~cc_op.has_entry;
  assign flight_evict = cc_valid & ((cc_op.kind == OPK_FILL) | (cc_op.kind == OPK_FLUSH));
  assign idle         = ~cc_valid & ~wb_valid;

endmodule
