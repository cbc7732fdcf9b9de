// Assertions bound into the zone map and the map cache, for runs beside the design's own bench.
module ftl_zone_map_checks
  import ftl_pkg::*;
(
  input logic        clk,
  input logic        rst,
  input logic        zl_valid,
  input logic [1:0]  zl_path,
  input ftl_op_t     zl_op,
  input logic        release_entry,
  input logic        zw_valid,
  input logic [11:0] zw_zone
);

  // A zone reset, finish or conversion end stops ZR until its descriptor write has left the queue, so
  // no operation of its zone is in ZW while the release is in ZL. The same-zone bypass of ZL therefore
  // never reads the last_open and last_entry that a release leaves.
  longint unsigned edges;
  longint unsigned release_edge;
  logic [11:0]     release_zone;
  bit              release_pending;
  longint unsigned nearest;

  initial begin
    edges = 0;
    release_pending = 0;
    nearest = 64'hFFFF_FFFF;
  end

  always @(posedge clk) begin
    edges++;
    if (rst) begin
      release_pending = 0;
    end else begin
      if (release_pending && zw_valid && zw_zone == release_zone) begin
        if (edges - release_edge < nearest) begin
          nearest = edges - release_edge;
          $display("NOTE  zone map: an operation of zone %0d reached ZW %0d cycles after the zone's release in ZL",
                   release_zone, nearest);
        end
        release_pending = 0;
      end
      if (zl_valid && zl_path == PATH_ZONE && release_entry) begin
        assert (!(zw_valid && zw_zone == zl_op.gpn[29:18]))
          else $error("zone %0d: an operation is in ZW while the zone's release is in ZL", zl_op.gpn[29:18]);
        release_pending = 1;
        release_zone = zl_op.gpn[29:18];
        release_edge = edges;
      end
    end
  end

endmodule

bind ftl_zone_map ftl_zone_map_checks u_checks (.*);

module ftl_map_cache_checks (
  input logic        clk,
  input logic [3:0]  tag_we,
  input logic [7:0]  tag_addr,
  input logic [31:0] tag_wdata
);

  // A line is valid in at most one way of its set. The tag words are followed from the write port of the
  // tag banks, which the init sweep clears after every core reset.
  logic [21:0] shadow [4][256];

  initial begin
    for (int w = 0; w < 4; w++)
      for (int s = 0; s < 256; s++)
        shadow[w][s] = '0;
  end

  always @(posedge clk) begin
    for (int w = 0; w < 4; w++)
      if (tag_we[w] === 1'b1)
        shadow[w][tag_addr] = tag_wdata[21:0];
    if (tag_we !== 4'b0000 && !$isunknown(tag_addr))
      for (int w = 0; w < 4; w++)
        for (int other = w + 1; other < 4; other++)
          assert (!(shadow[w][tag_addr][20] && shadow[other][tag_addr][20] &&
                    shadow[w][tag_addr][19:0] == shadow[other][tag_addr][19:0]))
            else $error("set %0d holds tag %h valid in ways %0d and %0d", tag_addr, shadow[w][tag_addr][19:0], w,
                        other);
  end

endmodule

bind ftl_map_cache ftl_map_cache_checks u_checks (.*);
