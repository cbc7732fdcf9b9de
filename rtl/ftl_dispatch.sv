// ZD stage: zone descriptor check and choice of the cache or zone path.
module ftl_dispatch
  import ftl_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // FROM ZR
  input  logic        zr_valid,
  input  ftl_op_t     zr_op,
  input  logic        zr_read_valid,
  input  logic [11:0] zr_read_zone,
  input  logic        zr_read_hit,
  output logic        zd_accept,

  // DESCRIPTOR BANKS
  output logic        desc_read_valid,
  output logic [11:0] desc_read_zone,
  input  logic        desc_read_grant,
  input  logic [38:0] desc_rdata,

  // RELOCATION
  input  logic        reloc_active,
  input  logic [11:0] reloc_zone,
  input  logic        reloc_to_seq,
  input  logic [16:0] reloc_cursor,
  input  logic [13:0] reloc_dest,
  input  logic [16:0] reloc_lines,

  // BANK SCHEDULE AND MARKS
  input  logic        zd_block,
  input  logic        mark_valid,
  input  logic [27:0] mark_key,
  input  logic [4:0]  mark_entry,

  // TO CR AND ZW
  output logic        s3_valid,
  output ftl_op_t     s3_op,
  output logic [1:0]  s3_path,
  output ftl_desc_t   s3_desc,

  // STAGE STATE FOR ZR
  output logic [1:0]  flight_valid,
  output logic [1:0][27:0] flight_key,
  output logic [1:0]  flight_need,
  output logic [1:0]  flight_evict,
  output logic        idle
);

  function automatic logic needs_desc(input logic [2:0] kind, input logic [3:0] status);
    return ((kind == OPK_REQUEST) && (status == ST_OK)) || (kind == OPK_QUERY);
  endfunction

  function automatic logic takes_entry(input logic [2:0] kind, input logic [3:0] status, input logic has_entry);
    return (((kind == OPK_REQUEST) && (status == ST_OK)) || (kind == OPK_LOOKUP)) && !has_entry;
  endfunction

  function automatic logic keyed(input logic [2:0] kind);
    return (kind == OPK_REQUEST) || (kind == OPK_LOOKUP);
  endfunction

  function automatic logic evicts(input logic [2:0] kind);
    return (kind == OPK_FILL) || (kind == OPK_FLUSH);
  endfunction

  logic    zd_valid;
  ftl_op_t zd_op;
  logic    desc_ok;
  logic    zd_stay;
  logic    zd_leave;

  assign zd_stay   = zd_valid & (zd_block | (needs_desc(zd_op.kind, zd_op.status) & ~desc_ok));
  assign zd_leave  = zd_valid & ~zd_stay;
  assign zd_accept = ~zd_stay;

  // DESCRIPTOR READ
  logic reread;

  assign reread          = zd_stay & needs_desc(zd_op.kind, zd_op.status);
  assign desc_read_valid = reread | zr_read_valid;
  assign desc_read_zone  = reread ? zd_op.gpn[29:18] : zr_read_zone;

  // ZD REGISTER
  logic zd_mark_now;

  assign zd_mark_now = mark_valid & (mark_key == zd_op.gpn[29:2]) & (zd_op.kind == OPK_REQUEST)
                     & ~zd_op.has_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      zd_valid <= 1'b0;
      desc_ok  <= 1'b0;
    end else begin
      if (zd_accept)
        zd_valid <= zr_valid;
      if (zd_stay)
        desc_ok <= reread & desc_read_grant;
      else
        desc_ok <= zr_valid & zr_read_hit & zr_read_valid & desc_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (zd_accept) begin
      zd_op <= zr_op;
    end else if (zd_mark_now) begin
      zd_op.mark       <= 1'b1;
      zd_op.mark_entry <= mark_entry;
    end
  end

  // DESCRIPTOR CHECK
  ftl_desc_t desc;
  logic      parity_error;
  logic [15:0] line;
  logic      in_reloc;
  logic      below_cursor;
  logic      seq_type;
  logic      modifies;
  ftl_desc_t reloc_desc;

  assign desc         = ftl_desc_t'(desc_rdata[36:0]);
  assign parity_error = (^desc_rdata[18:0] ^ desc_rdata[37]) | (^desc_rdata[36:19] ^ desc_rdata[38]);
  assign line         = zd_op.gpn[17:2];
  assign in_reloc     = reloc_active & (reloc_zone == zd_op.gpn[29:18]);
  assign below_cursor = {1'b0, line} < reloc_cursor;
  assign modifies     = zd_op.opcode != OP_READ;

  // The zone under conversion to sequential reads below the cursor as the
  // finished zone will be, so its descriptor is taken from the engine.
  always_comb begin
    reloc_desc       = desc;
    reloc_desc.seq   = 1'b1;
    reloc_desc.state = ZS_CLOSED;
    reloc_desc.base  = reloc_dest;
    reloc_desc.wp    = {reloc_lines, 2'b00};
  end

  always_comb begin
    if (in_reloc)
      seq_type = reloc_to_seq ? below_cursor : ~below_cursor;
    else
      seq_type = desc.seq;
  end

  ftl_op_t   next_op;
  logic [1:0] next_path;
  ftl_desc_t next_desc;

  always_comb begin
    next_op   = zd_op;
    next_path = PATH_DONE;
    next_desc = (in_reloc && reloc_to_seq) ? reloc_desc : desc;
    if (zd_mark_now) begin
      next_op.mark       = 1'b1;
      next_op.mark_entry = mark_entry;
    end
    case (zd_op.kind)
      OPK_REQUEST: begin
        if (zd_op.status != ST_OK) begin
          next_path = PATH_DONE;
        end else if (parity_error) begin
          next_op.status = ST_DESC_PARITY;
        end else if (in_reloc && modifies) begin
          next_op.status = ST_ZONE_BUSY;
        end else if (!seq_type) begin
          if ((zd_op.opcode == OP_READ) || (zd_op.opcode == OP_WRITE) || (zd_op.opcode == OP_TRIM))
            next_path = PATH_CACHE;
          else
            next_op.status = ST_INVALID;
        end else begin
          if (zd_op.opcode == OP_TRIM)
            next_op.status = ST_INVALID;
          else if ((zd_op.opcode == OP_APPEND) && (zd_op.gpn[17:0] != 18'd0))
            next_op.status = ST_INVALID;
          else
            next_path = PATH_ZONE;
        end
      end
      OPK_FILL, OPK_FLUSH, OPK_LOOKUP, OPK_INVAL: next_path = PATH_CACHE;
      OPK_QUERY, OPK_END:                        next_path = PATH_ZONE;
      default:                                   next_path = PATH_DONE;
    endcase
  end

  // S3 REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= zd_leave;
  end

  always_ff @(posedge clk) begin
    if (zd_leave) begin
      s3_op   <= next_op;
      s3_path <= next_path;
      s3_desc <= next_desc;
    end
  end

  assign flight_valid[0] = zd_valid & keyed(zd_op.kind);
  assign flight_key[0]   = zd_op.gpn[29:2];
  assign flight_need[0]  = zd_valid & takes_entry(zd_op.kind, zd_op.status, zd_op.has_entry);
  assign flight_evict[0] = zd_valid & evicts(zd_op.kind);
  assign flight_valid[1] = s3_valid & keyed(s3_op.kind) & (s3_path == PATH_CACHE);
  assign flight_key[1]   = s3_op.gpn[29:2];
  assign flight_need[1]  = s3_valid & takes_entry(s3_op.kind, s3_op.status, s3_op.has_entry) & (s3_path == PATH_CACHE);
  assign flight_evict[1] = s3_valid & evicts(s3_op.kind);

  assign idle = ~zd_valid & ~s3_valid;

endmodule
