// Assertions bound into units of the design, for runs beside the design's own bench.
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
  input logic [11:0] zw_zone,
  input logic [31:0] retiring,
  input logic [31:0] retire_armed,
  input logic [2:0]  retire_count [32]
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

  // An entry that fills its zone starts retiring with a count of four, and the count moves only once the
  // FULL word is in the bank. A retiring entry therefore shows a count of 0 only once it is armed.
  always @(posedge clk) begin
    if (!rst)
      for (int i = 0; i < 32; i++)
        assert (!retiring[i] || retire_armed[i] || retire_count[i] != 3'd0)
          else $error("open-zone entry %0d is retiring with a count of 0 before its FULL word is written", i);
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

module ftl_alloc_checks (
  input logic       clk,
  input logic       rst,
  input logic       push,
  input logic [4:0] count
);

  // The register file accepts FREE_SB only while the queue holds fewer than 16 superblocks, and its push
  // pulses are at least two cycles apart, so no push reaches a full queue.
  always @(posedge clk) begin
    if (!rst)
      assert (!(push && count == 5'd16))
        else $error("a FREE_SB push reached the allocator with its queue full");
  end

endmodule

bind ftl_alloc ftl_alloc_checks u_checks (.*);

module ftl_csr_cdc_checks (
  input logic reg_clk,
  input logic reg_rst,
  input logic clk,
  input logic core_rst
);

  // Follow a high acknowledge level that the core half would hold through its own reset. It reaches
  // csr_ack only by passing both synchronizer stages and the capture flop, at three reg_clk edges without
  // a register-half reset. The register half must enter reset within two edges of the core half and leave
  // it only after the core half, so the level never gets that far.
  logic reset_level;
  bit   first_stage;
  bit   second_stage;
  bit   captured;
  int   stage;
  int   deepest;

  initial begin
    first_stage = 0;
    second_stage = 0;
    deepest = 0;
  end

  always @(posedge clk)
    reset_level <= core_rst;

  always @(posedge reg_clk) begin
    captured = !reg_rst && second_stage;
    second_stage = !reg_rst && first_stage;
    first_stage = !reg_rst && reset_level === 1'b1;
    stage = second_stage ? 2 : first_stage ? 1 : 0;
    if (stage > deepest) begin
      deepest = stage;
      $display("NOTE  register crossing: a level held through a core-half reset reached synchronizer stage %0d",
               deepest);
    end
    assert (!captured)
      else $error("a level held through a core-half reset would reach csr_ack");
  end

endmodule

bind ftl_csr_cdc ftl_csr_cdc_checks u_checks (.*);
