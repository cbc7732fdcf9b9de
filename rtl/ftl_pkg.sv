// Shared widths, codes and pipeline records of the translator.
package ftl_pkg;

  // OPCODES
  localparam logic [2:0] OP_READ   = 3'd0;
  localparam logic [2:0] OP_WRITE  = 3'd1;
  localparam logic [2:0] OP_APPEND = 3'd2;
  localparam logic [2:0] OP_TRIM   = 3'd3;
  localparam logic [2:0] OP_RESET  = 3'd4;
  localparam logic [2:0] OP_FINISH = 3'd5;

  // STATUS CODES
  localparam logic [3:0] ST_OK            = 4'd0;
  localparam logic [3:0] ST_UNMAPPED      = 4'd1;
  localparam logic [3:0] ST_RANGE         = 4'd2;
  localparam logic [3:0] ST_INVALID       = 4'd3;
  localparam logic [3:0] ST_ZONE_STATE    = 4'd4;
  localparam logic [3:0] ST_WRITE_POINTER = 4'd5;
  localparam logic [3:0] ST_TOO_MANY_OPEN = 4'd6;
  localparam logic [3:0] ST_ZONE_BUSY     = 4'd7;
  localparam logic [3:0] ST_NO_SPACE      = 4'd8;
  localparam logic [3:0] ST_DESC_PARITY   = 4'd9;
  localparam logic [3:0] ST_DRAM_ERROR    = 4'd10;

  localparam logic [3:0] KIND_COPY = 4'd8;

  // ZONE STATES
  localparam logic [2:0] ZS_EMPTY     = 3'd0;
  localparam logic [2:0] ZS_OPEN      = 3'd1;
  localparam logic [2:0] ZS_CLOSED    = 3'd2;
  localparam logic [2:0] ZS_FULL      = 3'd3;
  localparam logic [2:0] ZS_READ_ONLY = 3'd4;
  localparam logic [2:0] ZS_OFFLINE   = 3'd5;

  localparam logic [31:0] PPA_NONE  = 32'hFFFF_FFFF;
  localparam logic [18:0] ZONE_SIZE = 19'h4_0000;

  // PIPELINE OPERATIONS
  localparam logic [2:0] OPK_REQUEST = 3'd0;  // host request, new or replayed
  localparam logic [2:0] OPK_FILL    = 3'd1;  // map line from the fill register
  localparam logic [2:0] OPK_FLUSH   = 3'd2;  // write back one way of one set
  localparam logic [2:0] OPK_LOOKUP  = 3'd3;  // relocation read of a cached line
  localparam logic [2:0] OPK_INVAL   = 3'd4;  // relocation drop of a cached line
  localparam logic [2:0] OPK_COPY    = 3'd5;  // relocation copy command
  localparam logic [2:0] OPK_QUERY   = 3'd6;  // relocation read of base and write pointer
  localparam logic [2:0] OPK_END     = 3'd7;  // relocation descriptor update

  // PATHS CHOSEN AT ZD
  localparam logic [1:0] PATH_CACHE = 2'd0;
  localparam logic [1:0] PATH_ZONE  = 2'd1;
  localparam logic [1:0] PATH_DONE  = 2'd2;

  // One operation in the pipeline. A flush carries its set and way in gpn[9:0],
  // a copy its destination superblock in lpage_high and its old PPA in value.
  typedef struct packed {
    logic [2:0]  kind;
    logic [2:0]  opcode;
    logic [3:0]  status;
    logic [15:0] tag;
    logic [39:0] handle;
    logic [13:0] lpage_high;  // namespace zone, lpage[31:18]
    logic [29:0] gpn;
    logic        has_entry;   // replay that owns a miss-table entry
    logic [4:0]  entry;
    logic        mark;        // an older request of this line entered the miss table
    logic [4:0]  mark_entry;
    logic [31:0] value;
  } ftl_op_t;

  // Translated request as it leaves on be_data
  typedef struct packed {
    logic [39:0] handle;
    logic [31:0] aux;
    logic [31:0] ppa;
    logic [15:0] tag;
    logic [3:0]  status;
    logic [3:0]  kind;
  } ftl_result_t;

  // Zone descriptor fields without parity
  typedef struct packed {
    logic [18:0] wp;
    logic [13:0] base;
    logic [2:0]  state;
    logic        seq;
  } ftl_desc_t;

  function automatic logic [38:0] desc_with_parity(input logic [36:0] desc);
    logic parity0;
    logic parity1;
    parity0 = ^desc[18:0];
    parity1 = ^desc[36:19];
    return {parity1, parity0, desc};
  endfunction

  function automatic ftl_result_t plain_result(input logic [2:0] opcode, input logic [15:0] tag,
                                               input logic [39:0] handle, input logic [3:0] status);
    ftl_result_t result;
    result.kind   = {1'b0, opcode};
    result.status = status;
    result.tag    = tag;
    result.ppa    = PPA_NONE;
    result.aux    = PPA_NONE;
    result.handle = handle;
    return result;
  endfunction

endpackage
