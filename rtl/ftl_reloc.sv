// Relocation engine converting one zone between map types behind a cursor.
module ftl_reloc
  import ftl_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // START FROM THE REGISTERS
  input  logic             init_done,
  input  logic             start,
  input  logic [11:0]      start_zone,
  input  logic             start_to_seq,
  input  logic [13:0]      start_dest,
  input  logic [16:0]      start_lines,

  // STATE SEEN BY ZD
  output logic             active,
  output logic [11:0]      zone,
  output logic             to_seq,
  output logic [13:0]      dest,
  output logic [16:0]      lines,
  output logic [16:0]      cursor,

  // CLAIM
  output logic             claim_active,
  output logic [27:0]      claim_key,
  output logic             claim_release,
  input  logic             claim_pending,
  input  logic [3:0]       stage_valid,
  input  logic [3:0][27:0] stage_key,
  input  logic [1:0]       ev_valid,
  input  logic [1:0][27:0] ev_key,

  // OPERATIONS INTO ZR
  output logic             op_valid,
  output ftl_op_t          op,
  input  logic             op_take,
  input  logic             query_valid,
  input  logic [13:0]      query_base,
  input  logic [18:0]      query_wp,
  input  logic             lookup_valid,
  input  logic             lookup_error,
  input  logic [127:0]     lookup_line,
  input  logic             inval_done,
  input  logic             zone_op_done,

  // MAP LINE WRITE
  output logic             write_valid,
  output logic [27:0]      write_key,
  output logic [127:0]     write_line,
  input  logic             write_done,

  output logic [36:0]      end_desc,
  output logic             idle
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_INIT_WAIT,
    S_QUERY,
    S_QUERY_WAIT,
    S_CLAIM,
    S_DRAIN,
    S_LOOKUP,
    S_LOOKUP_WAIT,
    S_COPY,
    S_INVAL,
    S_INVAL_WAIT,
    S_EVICT_WAIT,
    S_WRITE,
    S_ADVANCE,
    S_END,
    S_END_WAIT
  } state_e;

  state_e      state;
  logic [13:0] seq_base;
  logic [18:0] seq_wp;
  logic [1:0]  copy_page;
  logic [127:0] old_line;
  logic         line_failed;  // the old line could not be read from DRAM

  assign claim_key = {zone, cursor[15:0]};

  // DRAIN OF THE CLAIMED LINE
  logic line_busy;
  logic line_evicting;

  always_comb begin
    line_evicting = 1'b0;
    for (int e = 0; e < 2; e++) begin
      if (ev_valid[e] && ev_key[e] == claim_key)
        line_evicting = 1'b1;
    end
    line_busy = claim_pending | line_evicting;
    for (int s = 0; s < 4; s++) begin
      if (stage_valid[s] && stage_key[s] == claim_key)
        line_busy = 1'b1;
    end
  end

  // SEQUENCE
  logic last_line;

  assign last_line = (cursor + 17'd1) == lines;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= S_IDLE;
      active        <= 1'b0;
      claim_active  <= 1'b0;
      claim_release <= 1'b0;
      cursor        <= '0;
      copy_page     <= '0;
    end else begin
      claim_release <= 1'b0;
      case (state)
        S_IDLE: begin
          if (start) begin
            active <= 1'b1;
            cursor <= '0;
            state  <= S_INIT_WAIT;
          end
        end
        S_INIT_WAIT: begin
          if (init_done)
            state <= to_seq ? S_CLAIM : S_QUERY;
        end
        S_QUERY: begin
          if (op_take)
            state <= S_QUERY_WAIT;
        end
        S_QUERY_WAIT: begin
          if (query_valid)
            state <= S_CLAIM;
        end
        S_CLAIM: begin
          claim_active <= 1'b1;
          state        <= S_DRAIN;
        end
        S_DRAIN: begin
          if (!line_busy)
            state <= to_seq ? S_LOOKUP : S_INVAL;
        end
        S_LOOKUP: begin
          if (op_take)
            state <= S_LOOKUP_WAIT;
        end
        S_LOOKUP_WAIT: begin
          if (lookup_valid) begin
            copy_page <= '0;
            state     <= S_COPY;
          end
        end
        S_COPY: begin
          if (op_take) begin
            copy_page <= copy_page + 2'd1;
            if (copy_page == 2'd3)
              state <= S_INVAL;
          end
        end
        S_INVAL: begin
          if (op_take)
            state <= S_INVAL_WAIT;
        end
        S_INVAL_WAIT: begin
          if (inval_done)
            state <= to_seq ? S_ADVANCE : S_EVICT_WAIT;
        end
        // A fill of another line in the set may have evicted a stale dirty
        // copy after the drain, and AXI does not order that write with ours.
        S_EVICT_WAIT: begin
          if (!line_evicting)
            state <= S_WRITE;
        end
        S_WRITE: begin
          if (write_done)
            state <= S_ADVANCE;
        end
        S_ADVANCE: begin
          cursor        <= cursor + 17'd1;
          claim_active  <= 1'b0;
          claim_release <= 1'b1;
          state         <= last_line ? S_END : S_CLAIM;
        end
        S_END: begin
          if (op_take)
            state <= S_END_WAIT;
        end
        S_END_WAIT: begin
          if (zone_op_done) begin
            active <= 1'b0;
            state  <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // SNAPSHOT
  always_ff @(posedge clk) begin
    if (state == S_IDLE && start) begin
      zone   <= start_zone;
      to_seq <= start_to_seq;
      dest   <= start_dest;
      lines  <= start_lines;
    end
    if (state == S_QUERY_WAIT && query_valid) begin
      seq_base <= query_base;
      seq_wp   <= query_wp;
    end
  end

  logic line_clk;
  logic line_load;

  assign line_load = (state == S_LOOKUP_WAIT) & lookup_valid;

  ftl_clock_gate u_line_gate (
    .clk_in  (clk),
    .enable  (line_load),
    .test_en (scan_en),
    .clk_out (line_clk)
  );

  always_ff @(posedge line_clk) begin
    old_line    <= lookup_line;
    line_failed <= lookup_error;
  end

  // OPERATIONS
  logic [17:0] line_page;
  logic [31:0] old_page;

  always_comb begin
    old_page = '0;
    for (int p = 0; p < 4; p++)
      old_page = old_page | ({32{copy_page == 2'(p)}} & old_line[p*32 +: 32]);
  end

  assign line_page = {cursor[15:0], 2'b00};

  always_comb begin
    op            = '0;
    op.kind       = OPK_QUERY;
    op.gpn        = {zone, line_page};
    op_valid      = 1'b0;
    case (state)
      S_QUERY: begin
        op_valid = 1'b1;
      end
      S_LOOKUP: begin
        op_valid = 1'b1;
        op.kind  = OPK_LOOKUP;
      end
      S_COPY: begin
        op_valid      = 1'b1;
        op.kind       = OPK_COPY;
        op.gpn[1:0]   = copy_page;
        op.lpage_high = dest;
        op.value      = old_page;
        if (line_failed) begin
          op.status = ST_DRAM_ERROR;
          op.value  = PPA_NONE;
        end
      end
      S_INVAL: begin
        op_valid = 1'b1;
        op.kind  = OPK_INVAL;
      end
      S_END: begin
        op_valid = 1'b1;
        op.kind  = OPK_END;
      end
      default: begin
      end
    endcase
  end

  // MAP LINE OF A SEQUENTIAL ZONE
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if ({1'b0, line_page[17:2], 2'(p)} < seq_wp)
        write_line[p*32 +: 32] = {seq_base, line_page[17:2], 2'(p)};
      else
        write_line[p*32 +: 32] = PPA_NONE;
    end
  end

  assign write_valid = state == S_WRITE;
  assign write_key   = claim_key;

  // FINAL DESCRIPTOR
  ftl_desc_t finished;

  always_comb begin
    finished       = '0;
    if (to_seq) begin
      finished.seq   = 1'b1;
      finished.state = lines[16] ? ZS_FULL : ZS_CLOSED;
      finished.base  = dest;
      finished.wp    = {lines, 2'b00};
    end
  end

  assign end_desc = finished;
  assign idle     = state == S_IDLE;

endmodule
