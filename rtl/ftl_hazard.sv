// ZR stage: in-flight compare, holds, miss-table reservation and issue.
module ftl_hazard
  import ftl_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst,

  // NEW REQUESTS
  input  logic                   in_valid,
  input  ftl_op_t                in_op,
  output logic                   in_take,

  // OTHER SOURCES, IN PRIORITY ORDER
  input  logic                   fill_valid,
  input  logic [4:0]             fill_entry,
  input  logic [27:0]            fill_key,
  output logic                   fill_take,
  input  logic                   replay_valid,
  input  ftl_op_t                replay_op,
  output logic                   replay_take,
  input  logic                   engine_valid,
  input  ftl_op_t                engine_op,
  output logic                   engine_take,
  input  logic                   flush_valid,
  input  ftl_op_t                flush_op,
  output logic                   flush_take,

  // MISS TABLE
  input  logic [DEPTH-1:0]       entry_valid,
  input  logic [DEPTH-1:0][27:0] entry_key,
  input  logic [DEPTH-1:0]       entry_tail,
  input  logic [4:0]             free_count,
  output logic                   hold_valid,
  output ftl_op_t                hold_op,
  output logic                   hold_pred_valid,
  output logic [4:0]             hold_pred,
  output logic                   hold_on_claim,

  // ENTRIES MADE AT CC
  input  logic                   mark_valid,
  input  logic [27:0]            mark_key,
  input  logic [4:0]             mark_entry,

  // RELOCATION CLAIM
  input  logic                   claim_active,
  input  logic [27:0]            claim_key,

  // STAGES ZD TO CC
  input  logic [2:0]             flight_valid,
  input  logic [2:0][27:0]       flight_key,
  input  logic [2:0]             flight_need,    // may take an entry at CC
  input  logic [2:0]             flight_evict,   // may fill the eviction buffer
  input  logic [1:0]             ev_free,
  input  logic                   zd_accept,
  input  logic                   credit_ok,
  input  logic                   zone_op_done,

  // TO ZD
  output logic                   zr_valid,
  output ftl_op_t                zr_op,
  output logic                   credit_take,
  output logic                   read_valid,
  output logic [11:0]            read_zone,
  output logic                   read_hit,       // the op that leaves is the one read
  output logic                   idle
);

  function automatic logic needs_desc(input logic [2:0] kind, input logic [3:0] status);
    return ((kind == OPK_REQUEST) && (status == ST_OK)) || (kind == OPK_QUERY);
  endfunction

  function automatic logic makes_output(input logic [2:0] kind);
    return (kind == OPK_REQUEST) || (kind == OPK_COPY);
  endfunction

  function automatic logic is_zone_op(input logic [2:0] kind, input logic [2:0] opcode, input logic [3:0] status);
    return ((kind == OPK_REQUEST) && (status == ST_OK) && ((opcode == OP_RESET) || (opcode == OP_FINISH)))
         || (kind == OPK_END);
  endfunction

  ftl_op_t side;
  logic    side_valid;
  ftl_op_t fresh;
  logic    fresh_valid;
  logic    zone_busy;

  // RESERVATIONS
  logic [1:0] need_count;
  logic [1:0] evict_count;
  logic       entry_ok;
  logic       lookup_entry_ok;
  logic       evict_ok;

  assign need_count      = 2'(flight_need[0]) + 2'(flight_need[1]) + 2'(flight_need[2]);
  assign evict_count     = 2'(flight_evict[0]) + 2'(flight_evict[1]) + 2'(flight_evict[2]);
  assign entry_ok        = free_count > ({3'd0, need_count} + 5'd1);
  assign lookup_entry_ok = free_count > {3'd0, need_count};
  assign evict_ok        = {1'b0, ev_free} > {1'b0, evict_count};

  // SIDE SOURCE
  logic side_go;

  always_comb begin
    side_go = side_valid & zd_accept & ~zone_busy;
    if (makes_output(side.kind) && !credit_ok)
      side_go = 1'b0;
    if (((side.kind == OPK_FILL) || (side.kind == OPK_FLUSH)) && !evict_ok)
      side_go = 1'b0;
    if ((side.kind == OPK_LOOKUP) && !side.has_entry && !lookup_entry_ok)
      side_go = 1'b0;
  end

  // HAZARD COMPARE OF A NEW REQUEST
  logic [27:0]      key;
  logic             plain;
  logic             zone_op;
  logic [DEPTH-1:0] zone_match;
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] tail_match;
  logic [4:0]       tail_index;
  logic             claim_hit;
  logic             flight_hit;
  logic             flight_zone;
  logic             zone_wait;
  logic             mark_now;

  assign key     = fresh.gpn[29:2];
  assign plain   = fresh.status == ST_OK;
  assign zone_op = is_zone_op(fresh.kind, fresh.opcode, fresh.status);

  // A line has at most one tail entry, so its index is an OR of one-hot terms.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      zone_match[i] = entry_valid[i] & (entry_key[i][27:16] == key[27:16]);
      match[i]      = zone_match[i] & (entry_key[i][15:0] == key[15:0]);
    end
    tail_match = match & entry_tail;
    tail_index = '0;
    for (int i = 0; i < DEPTH; i++)
      tail_index = tail_index | ({5{tail_match[i]}} & 5'(i));
  end

  assign claim_hit = claim_active & (claim_key == key);
  assign mark_now  = mark_valid & (mark_key == key);

  always_comb begin
    flight_hit  = 1'b0;
    flight_zone = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (flight_valid[i] && flight_key[i] == key)
        flight_hit = 1'b1;
      if (flight_valid[i] && flight_key[i][27:16] == key[27:16])
        flight_zone = 1'b1;
    end
  end

  // A zone reset or finish waits here until no request of its zone is in the
  // miss table or may still enter it at CC, so it completes after all of them.
  assign zone_wait = zone_op & ((|zone_match) | flight_zone);

  // A request joins the tail of its line's chain. It waits while an older
  // request of the line is still between ZD and CC, because that one may
  // take an entry at CC and must stay ahead in the chain. A mark that arrives
  // while it waits is not kept, because the match covers the marking entry
  // for as long as that entry lives.
  logic would_hold;
  logic fresh_hold;
  logic fresh_go;

  assign would_hold = plain & ~zone_op & ((|match) | claim_hit);
  assign fresh_hold = fresh_valid & ~side_go & would_hold & ~zone_busy & ~flight_hit & entry_ok;

  always_comb begin
    fresh_go = fresh_valid & ~side_go & ~would_hold & ~zone_wait & zd_accept & ~zone_busy & credit_ok;
    if (plain && !entry_ok)
      fresh_go = 1'b0;
  end

  always_comb begin
    hold_op            = fresh;
    hold_op.mark       = 1'b0;
    hold_pred_valid    = |tail_match;
    hold_pred          = tail_index;
  end

  assign hold_valid    = fresh_hold;
  assign hold_on_claim = claim_hit;

  // ISSUE TO ZD
  always_comb begin
    if (side_go) begin
      zr_op = side;
    end else begin
      zr_op            = fresh;
      zr_op.mark       = mark_now & plain;
      zr_op.mark_entry = mark_entry;
    end
  end

  assign zr_valid    = side_go | fresh_go;
  assign credit_take = zr_valid & makes_output(zr_op.kind);

  // Read the descriptor for the side op when it is expected to leave, else
  // for the new request; a wrong guess costs ZD one cycle.
  logic side_likely;

  assign side_likely = side_valid & zd_accept & ~zone_busy;
  assign read_valid  = ~zone_busy & (side_likely ? needs_desc(side.kind, side.status)
                                                : (fresh_valid & needs_desc(fresh.kind, fresh.status)));
  assign read_zone   = side_likely ? side.gpn[29:18] : fresh.gpn[29:18];
  assign read_hit    = side_likely ? side_go : fresh_go;

  // SOURCE SELECTION
  logic    side_free;
  logic    fresh_free;
  ftl_op_t fill_op;

  assign side_free  = ~side_valid | side_go;
  assign fresh_free = ~fresh_valid | fresh_go | fresh_hold;

  assign fill_take   = side_free & fill_valid;
  assign replay_take = side_free & ~fill_valid & replay_valid;
  assign engine_take = side_free & ~fill_valid & ~replay_valid & engine_valid;
  assign flush_take  = side_free & ~fill_valid & ~replay_valid & ~engine_valid & flush_valid;
  assign in_take     = fresh_free & in_valid;

  always_comb begin
    fill_op       = '0;
    fill_op.kind  = OPK_FILL;
    fill_op.entry = fill_entry;
    fill_op.gpn   = {fill_key, 2'b00};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      side_valid  <= 1'b0;
      fresh_valid <= 1'b0;
      zone_busy   <= 1'b0;
    end else begin
      if (side_free)
        side_valid <= fill_valid | replay_valid | engine_valid | flush_valid;
      if (fresh_free)
        fresh_valid <= in_valid;
      if (zr_valid && is_zone_op(zr_op.kind, zr_op.opcode, zr_op.status))
        zone_busy <= 1'b1;
      else if (zone_op_done)
        zone_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (side_free) begin
      if (fill_valid)
        side <= fill_op;
      else if (replay_valid)
        side <= replay_op;
      else if (engine_valid)
        side <= engine_op;
      else
        side <= flush_op;
    end
    if (fresh_free)
      fresh <= in_op;
  end

  assign idle = ~side_valid & ~fresh_valid;

endmodule
