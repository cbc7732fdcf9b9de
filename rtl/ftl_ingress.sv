// Front-end skid buffer, request decode and namespace lookup.
module ftl_ingress
  import ftl_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             fe_req_valid,
  output logic             fe_req_ready,
  input  logic [127:0]     fe_req_data,

  input  logic             enable,
  input  logic             init_done,
  input  logic [15:0]      ns_valid,
  input  logic [16*12-1:0] ns_first_zone,
  input  logic [16*13-1:0] ns_zone_count,

  output logic             req_valid,
  output ftl_op_t          req_op,
  input  logic             req_take,
  output logic             empty
);

  // SKID BUFFER
  logic [94:0] slot [2];  // request without its reserved bits
  logic [1:0]  count;
  logic        write_slot;
  logic        read_slot;
  logic        push;
  logic        pop;
  logic [1:0]  count_next;

  assign push = fe_req_valid & fe_req_ready;
  assign pop  = req_valid & req_take;

  always_comb begin
    count_next = count;
    if (push & ~pop)
      count_next = count + 2'd1;
    else if (pop & ~push)
      count_next = count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count        <= '0;
      write_slot   <= 1'b0;
      read_slot    <= 1'b0;
      fe_req_ready <= 1'b0;
    end else begin
      count        <= count_next;
      fe_req_ready <= enable & init_done & (count_next != 2'd2);
      if (push)
        write_slot <= ~write_slot;
      if (pop)
        read_slot <= ~read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      slot[write_slot] <= {fe_req_data[95:4], fe_req_data[2:0]};
  end

  logic unused_reserved;
  assign unused_reserved = ^{fe_req_data[127:96], fe_req_data[3]};

  assign req_valid = count != 2'd0;
  assign empty     = count == 2'd0;

  // DECODE
  logic [94:0] head;
  logic [2:0]  opcode;
  logic [3:0]  nsid;
  logic [31:0] lpage;
  logic [11:0] first_zone;
  logic [12:0] zone_count;
  logic        in_range;
  logic        bad_opcode;

  assign head       = slot[read_slot];
  assign opcode     = head[2:0];
  assign nsid       = head[6:3];
  assign lpage      = head[38:7];
  always_comb begin
    first_zone = '0;
    zone_count = '0;
    for (int n = 0; n < 16; n++) begin
      first_zone = first_zone | ({12{nsid == 4'(n)}} & ns_first_zone[n*12 +: 12]);
      zone_count = zone_count | ({13{nsid == 4'(n)}} & ns_zone_count[n*13 +: 13]);
    end
  end
  assign in_range   = ns_valid[nsid] & (lpage[31:18] < {1'b0, zone_count});
  assign bad_opcode = opcode[2] & opcode[1];

  always_comb begin
    req_op            = '0;
    req_op.kind       = OPK_REQUEST;
    req_op.opcode     = opcode;
    req_op.tag        = head[54:39];
    req_op.handle     = head[94:55];
    req_op.lpage_high = lpage[31:18];
    req_op.gpn        = {first_zone + lpage[29:18], lpage[17:0]};
    if (!in_range)
      req_op.status = ST_RANGE;
    else if (bad_opcode)
      req_op.status = ST_INVALID;
    else
      req_op.status = ST_OK;
  end

endmodule
