// Zone path: open-zone table, write-pointer check and advance, PPA forming.
module ftl_zone_map
  import ftl_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // FROM ZD
  input  logic        s3_valid,
  input  ftl_op_t     s3_op,
  input  logic [1:0]  s3_path,
  input  ftl_desc_t   s3_desc,

  // RESULT
  output logic        result_valid,
  output ftl_result_t result,
  output logic        done_valid,
  output logic [4:0]  done_entry,

  // DESCRIPTOR WRITES
  output logic        desc_write_valid,
  output logic [11:0] desc_write_zone,
  output logic [36:0] desc_write_data,
  output logic        desc_write_retire,
  output logic [4:0]  desc_write_entry,
  input  logic        retire_written,
  input  logic [4:0]  retire_entry,
  input  logic        desc_busy,
  output logic        zone_op_done,

  // RELOCATION
  output logic        query_valid,
  output logic [13:0] query_base,
  output logic [18:0] query_wp,
  input  logic [36:0] end_desc,

  // FLUSH
  input  logic        flush_start,
  output logic        flush_done,

  output logic        flight_valid,
  output logic [27:0] flight_key,
  output logic [5:0]  open_zones,
  output logic        idle
);

  localparam int ZONES = 32;

  // OPEN-ZONE TABLE
  logic [ZONES-1:0] valid;
  logic [ZONES-1:0] retiring;
  logic [ZONES-1:0] retire_armed;  // its FULL word is in the bank
  logic [2:0]       retire_count [ZONES];
  logic [11:0]      zone         [ZONES];
  logic [13:0]      base         [ZONES];
  logic [18:0]      wp           [ZONES];

  // ZW LOOKUP
  // The entry is read here and registered, so the loop in ZL starts from
  // flops. An op on the zone that is in ZL in the same cycle may change the
  // entry at the edge, so ZL then takes that op's results instead (zl_same).
  logic [ZONES-1:0] lookup;
  logic             zw_valid;
  logic [11:0]      zw_zone;
  logic [18:0]      lookup_wp;
  logic [13:0]      lookup_base;
  logic             lookup_retiring;

  logic             zl_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  // The ZL register keeps whole records; the zone path never reads their
  // mark fields or the descriptor type, and synthesis drops those flops.
  ftl_op_t          zl_op;
  logic [1:0]       zl_path;
  ftl_desc_t        zl_desc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ZONES-1:0] zl_lookup;
  logic             zl_open;
  logic [18:0]      zl_wp;
  logic [13:0]      zl_base;
  logic             zl_retiring;
  logic             zl_same;  // same zone as the op now in ZL

  assign zw_valid = s3_valid & (s3_path != PATH_CACHE);
  assign zw_zone  = s3_op.gpn[29:18];

  always_comb begin
    lookup_wp       = '0;
    lookup_base     = '0;
    lookup_retiring = 1'b0;
    for (int i = 0; i < ZONES; i++) begin
      lookup[i]       = valid[i] & (zone[i] == zw_zone);
      lookup_wp       = lookup_wp | ({19{lookup[i]}} & wp[i]);
      lookup_base     = lookup_base | ({14{lookup[i]}} & base[i]);
      lookup_retiring = lookup_retiring | (lookup[i] & retiring[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      zl_valid <= 1'b0;
    else
      zl_valid <= zw_valid;
  end

  always_ff @(posedge clk) begin
    if (zw_valid) begin
      zl_op       <= s3_op;
      zl_path     <= s3_path;
      zl_desc     <= s3_desc;
      zl_lookup   <= lookup;
      zl_open     <= |lookup;
      zl_wp       <= lookup_wp;
      zl_base     <= lookup_base;
      zl_retiring <= lookup_retiring;
      zl_same     <= zl_valid & (zl_path == PATH_ZONE) & (zl_op.gpn[29:18] == zw_zone);
    end
  end

  // WRITE-POINTER LOOP
  // The state left by the previous op, for the bypass
  logic [ZONES-1:0] last_entry;
  logic             last_open;
  logic [18:0]      last_wp;
  logic [13:0]      last_base;
  logic             last_retiring;

  logic [ZONES-1:0] select;
  logic             open;
  logic [18:0]      entry_wp;
  logic [13:0]      entry_base;
  logic             entry_retiring;
  logic [ZONES-1:0] free_one;
  logic             has_free;

  assign select         = zl_same ? last_entry : zl_lookup;
  assign open           = zl_same ? last_open : zl_open;
  assign entry_wp       = zl_same ? last_wp : zl_wp;
  assign entry_base     = zl_same ? last_base : zl_base;
  assign entry_retiring = zl_same ? last_retiring : zl_retiring;

  assign free_one = ~valid & (valid + 32'd1);
  assign has_free = ~&valid;

  logic [2:0]  state;
  logic [18:0] pointer;
  logic [13:0] zone_base;
  logic [17:0] offset;
  logic [17:0] write_page;
  logic [18:0] next_pointer;
  logic        is_append;
  logic        writable;

  assign state        = open ? (entry_retiring ? ZS_FULL : ZS_OPEN) : zl_desc.state;
  assign pointer      = open ? entry_wp : zl_desc.wp;
  assign zone_base    = open ? entry_base : zl_desc.base;
  assign offset       = zl_op.gpn[17:0];
  assign is_append    = zl_op.opcode == OP_APPEND;
  assign write_page   = is_append ? pointer[17:0] : offset;
  assign next_pointer = pointer + 19'd1;
  assign writable     = ((state == ZS_EMPTY) || (state == ZS_OPEN) || (state == ZS_CLOSED)) & ~pointer[18];

  // ZL OPERATION
  logic             advance;      // write or append accepted
  logic             release_entry;
  logic             write_desc;
  ftl_desc_t        new_desc;
  logic [ZONES-1:0] target;
  logic             zone_op;

  // The descriptor word depends on the opcode and the pointer alone. Only
  // whether it is written waits for the checks, which keeps the loop short.
  always_comb begin
    new_desc.seq   = 1'b1;
    new_desc.state = ZS_OPEN;
    new_desc.base  = zone_base;
    new_desc.wp    = pointer;
    if (zl_op.kind == OPK_END) begin
      new_desc = ftl_desc_t'(end_desc);
    end else if (zl_op.opcode == OP_RESET) begin
      new_desc.state = ZS_EMPTY;
      new_desc.wp    = '0;
    end else if ((zl_op.opcode == OP_FINISH) || next_pointer[18]) begin
      new_desc.state = ZS_FULL;
      new_desc.wp    = ZONE_SIZE;
    end
  end

  always_comb begin
    result           = plain_result(zl_op.opcode, zl_op.tag, zl_op.handle, ST_OK);
    result_valid     = 1'b0;
    advance          = 1'b0;
    release_entry    = 1'b0;
    write_desc       = 1'b0;
    query_valid      = 1'b0;
    target           = open ? select : free_one;

    if (zl_valid) begin
      if (zl_path == PATH_DONE) begin
        result_valid = zl_op.kind != OPK_QUERY;
        result       = plain_result(zl_op.opcode, zl_op.tag, zl_op.handle, zl_op.status);
        if (zl_op.kind == OPK_COPY) begin
          result.kind   = KIND_COPY;
          result.status = zl_op.status;
          result.tag    = '0;
          result.ppa    = {zl_op.lpage_high, zl_op.gpn[17:0]};
          result.aux    = zl_op.value;
          result.handle = '0;
        end
      end else begin
        case (zl_op.kind)
          OPK_QUERY: begin
            query_valid = 1'b1;
          end
          OPK_END: begin
            release_entry = open;
            write_desc    = 1'b1;
          end
          default: begin
            result_valid = 1'b1;
            case (zl_op.opcode)
              OP_READ: begin
                if (state == ZS_OFFLINE) begin
                  result.status = ST_ZONE_STATE;
                end else if ({1'b0, offset} < pointer) begin
                  result.ppa = {zone_base, offset};
                end else begin
                  result.status = ST_UNMAPPED;
                end
              end
              OP_WRITE, OP_APPEND: begin
                if (!writable) begin
                  result.status = ST_ZONE_STATE;
                end else if (!is_append && ({1'b0, offset} != pointer)) begin
                  result.status = ST_WRITE_POINTER;
                end else if (!open && !has_free) begin
                  result.status = ST_TOO_MANY_OPEN;
                end else begin
                  advance    = 1'b1;
                  result.ppa = {zone_base, write_page};
                  if (is_append)
                    result.aux = {zl_op.lpage_high, write_page};
                  write_desc = ~open | next_pointer[18];
                end
              end
              OP_RESET, OP_FINISH: begin
                if ((state == ZS_READ_ONLY) || (state == ZS_OFFLINE)) begin
                  result.status = ST_ZONE_STATE;
                end else begin
                  release_entry = open;
                  write_desc    = 1'b1;
                end
              end
              default: begin
                result.status = ST_INVALID;
              end
            endcase
          end
        endcase
      end
    end
  end

  assign query_base = zone_base;
  assign query_wp   = pointer;

  assign zone_op = zl_valid
                 & (((zl_op.kind == OPK_REQUEST) && ((zl_op.opcode == OP_RESET) || (zl_op.opcode == OP_FINISH))
                     && (zl_op.status != ST_RANGE) && (zl_op.status != ST_DRAM_ERROR))
                    || (zl_op.kind == OPK_END));

  assign done_valid = zl_valid & zl_op.has_entry;
  assign done_entry = zl_op.entry;

  // ZR may read the zone again once its descriptor write has left the queue.
  logic zone_op_wait;

  always_ff @(posedge clk) begin
    if (rst)
      zone_op_wait <= 1'b0;
    else if (zone_op)
      zone_op_wait <= 1'b1;
    else if (!desc_busy)
      zone_op_wait <= 1'b0;
  end

  assign zone_op_done = zone_op_wait & ~desc_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_entry <= '0;
      last_open  <= 1'b0;
    end else if (zl_valid && zl_path == PATH_ZONE) begin
      if (release_entry) begin
        last_entry <= '0;
        last_open  <= 1'b0;
      end else if (advance) begin
        last_entry <= target;
        last_open  <= 1'b1;
      end else begin
        last_entry <= select;
        last_open  <= open;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (zl_valid && zl_path == PATH_ZONE) begin
      last_wp       <= advance ? next_pointer : entry_wp;
      last_base     <= zone_base;
      last_retiring <= advance ? next_pointer[18] : entry_retiring;
    end
  end

  // TABLE UPDATE
  logic [ZONES-1:0] entry_write;
  logic             becomes_full;

  assign becomes_full = advance & next_pointer[18];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid        <= '0;
      retiring     <= '0;
      retire_armed <= '0;
      for (int i = 0; i < ZONES; i++)
        retire_count[i] <= '0;
    end else begin
      for (int i = 0; i < ZONES; i++) begin
        // A full zone stays in the table until four cycles after its
        // descriptor is written
        if (retire_written && retire_entry == 5'(i) && retiring[i])
          retire_armed[i] <= 1'b1;
        if (retire_armed[i]) begin
          retire_count[i] <= retire_count[i] - 3'd1;
          if (retire_count[i] == 3'd0) begin
            valid[i]        <= 1'b0;
            retiring[i]     <= 1'b0;
            retire_armed[i] <= 1'b0;
          end
        end
        if (advance && target[i]) begin
          valid[i] <= 1'b1;
          if (becomes_full) begin
            retiring[i]     <= 1'b1;
            retire_count[i] <= 3'd4;
          end
        end
        if (release_entry && select[i]) begin
          valid[i]        <= 1'b0;
          retiring[i]     <= 1'b0;
          retire_armed[i] <= 1'b0;
        end
      end
    end
  end

  // Every entry sits behind its own gate, opened when the entry is written.
  for (genvar i = 0; i < ZONES; i++) begin : g_entry
    logic entry_clk;

    assign entry_write[i] = advance & target[i];

    ftl_clock_gate u_gate (
      .clk_in  (clk),
      .enable  (entry_write[i]),
      .test_en (scan_en),
      .clk_out (entry_clk)
    );

    logic [11:0] entry_zone;
    logic [13:0] entry_base_q;
    logic [18:0] entry_wp_q;

    always_ff @(posedge entry_clk) begin
      entry_zone   <= zl_op.gpn[29:18];
      entry_base_q <= zone_base;
      entry_wp_q   <= next_pointer;
    end

    assign zone[i] = entry_zone;
    assign base[i] = entry_base_q;
    assign wp[i]   = entry_wp_q;
  end

  // FLUSH OF OPEN POINTERS
  logic       flush_running;
  logic [5:0] flush_index;
  logic       flush_write;

  // The pipeline is empty during FLUSH, so a pointer write never meets a
  // descriptor write from ZL.
  assign flush_write = flush_running & ~flush_index[5] & valid[flush_index[4:0]] & ~zl_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_running <= 1'b0;
      flush_index   <= '0;
    end else begin
      if (flush_start) begin
        flush_running <= 1'b1;
        flush_index   <= '0;
      end else if (flush_running && !flush_index[5] && !zl_valid) begin
        flush_index <= flush_index + 6'd1;
      end
      if (flush_running && flush_index[5])
        flush_running <= 1'b0;
    end
  end

  assign flush_done = flush_running & flush_index[5];

  // DESCRIPTOR WRITE PORT
  logic [4:0] target_index;

  always_comb begin
    target_index = '0;
    for (int i = 0; i < ZONES; i++)
      target_index = target_index | ({5{target[i]}} & 5'(i));
  end

  // A write that fills its zone is the only kind of write or append that
  // writes a descriptor while its entry stays. ZL keeps its last operation
  // when empty, so a flush word written then must not carry the flag.
  assign desc_write_retire = zl_valid & (zl_op.kind == OPK_REQUEST) & ((zl_op.opcode == OP_WRITE) || is_append) & next_pointer[18];
  assign desc_write_entry  = target_index;

  always_comb begin
    desc_write_valid = (zl_valid & write_desc) | flush_write;
    desc_write_zone  = zl_op.gpn[29:18];
    desc_write_data  = new_desc;
    if (!zl_valid) begin
      desc_write_zone      = zone[flush_index[4:0]];
      desc_write_data      = '0;
      desc_write_data[0]   = 1'b1;
      desc_write_data[3:1] = retiring[flush_index[4:0]] ? ZS_FULL : ZS_OPEN;
      desc_write_data[17:4]  = base[flush_index[4:0]];
      desc_write_data[36:18] = wp[flush_index[4:0]];
    end
  end

  // STATUS
  logic [5:0] open_count;

  always_comb begin
    open_count = '0;
    for (int i = 0; i < ZONES; i++)
      open_count = open_count + 6'(valid[i]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      open_zones <= '0;
    else
      open_zones <= open_count;
  end

  assign flight_valid = zl_valid & (zl_op.kind == OPK_REQUEST);
  assign flight_key   = zl_op.gpn[29:2];
  assign idle         = ~zl_valid & ~flush_running;

endmodule
