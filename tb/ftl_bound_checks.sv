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
  input logic [31:0] valid,
  input logic [31:0] retiring,
  input logic [31:0] retire_armed,
  input logic [2:0]  retire_count [32],
  input logic [31:0] select,
  input logic        retire_written,
  input logic [4:0]  retire_entry,
  input logic        flush_write,
  input logic        is_append,
  input logic [18:0] next_pointer,
  input logic [4:0]  desc_write_entry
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

  // The entry of a zone that filled up stays in the table until four cycles after its FULL word is
  // written, unless the zone is reset, finished or converted first. The window opens before the release
  // is looked at, so that a release in the cycle of the FULL word closes it. It counts from 5 and so
  // checks the cycle of the write too.
  int unsigned hold_left [32];

  initial
    for (int i = 0; i < 32; i++)
      hold_left[i] = 0;

  // ZL keeps the operation of its last request when it empties, and a FLUSH pointer word is written only
  // then. A word behind a write or append that filled its zone is noted, so that a run shows whether it
  // met the case.
  always @(posedge clk) begin
    if (!rst && flush_write && zl_op.kind == OPK_REQUEST && (zl_op.opcode == OP_WRITE || is_append) &&
        next_pointer[18])
      $display("NOTE  zone map: a FLUSH pointer word followed the write or append that filled open-zone entry %0d",
               desc_write_entry);
  end

  always @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (!rst && retire_written && retire_entry == 5'(i) && retiring[i]) begin
        hold_left[i] = 5;
        if (release_entry && select[i])
          $display("NOTE  zone map: open-zone entry %0d released in the cycle of its FULL word", i);
      end
      if (rst || (release_entry && select[i])) begin
        hold_left[i] = 0;
      end else if (hold_left[i] != 0) begin
        assert (valid[i])
          else $error("open-zone entry %0d left the table %0d cycles after its FULL word was written", i,
                      5 - hold_left[i]);
        hold_left[i]--;
      end
    end
  end

endmodule

bind ftl_zone_map ftl_zone_map_checks u_checks (.*);

module ftl_map_cache_checks (
  input logic        clk,
  input logic        rst,
  input logic        init_active,
  input logic        cr_read,
  input logic        cc_valid,
  input logic        wb_valid,
  input logic [3:0]  tag_ce,
  input logic [3:0]  tag_we,
  input logic [7:0]  tag_addr,
  input logic [31:0] tag_wdata,
  input logic [3:0]  data_ce,
  input logic [3:0]  data_we
);

  // The init sweep owns the banks while it runs, and nothing reads them in a WB cycle. CC uses the bank
  // outputs only when every bank was read in the cycle before, so a bank enabled in any other cycle
  // changes nothing that a stage uses.
  logic [3:0] tag_read_before;
  logic [3:0] data_read_before;

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(init_active && wb_valid))
        else $error("WB writes the banks while the init sweep runs");
      assert (!(cr_read && wb_valid))
        else $error("CR reads the banks in a WB cycle");
      if (cc_valid)
        assert (tag_read_before == 4'hF && data_read_before == 4'hF)
          else $error("CC uses the banks after a cycle without a read of every bank (tag %b, data %b)",
                      tag_read_before, data_read_before);
    end
    tag_read_before = tag_ce & ~tag_we;
    data_read_before = data_ce & ~data_we;
  end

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

module euonymus_ftl_checks (
  input logic rst_n,
  input logic axi_arvalid,
  input logic axi_awvalid,
  input logic axi_wvalid
);

  timeunit 1ns;
  timeprecision 1ps;

  // The constraints bound the path from rst_n to the masked AXI valids for the assertion alone, because
  // the valid registers are zero again when rst_n rises. Just after each release the ports show the
  // registers, so they are checked there, which also holds where the design is flattened.
  logic last_rst_n;

  initial last_rst_n = 1'bx;

  always @(rst_n) begin
    if (last_rst_n === 1'b0 && rst_n === 1'b1) begin
      #0.01;
      assert (axi_arvalid === 1'b0 && axi_awvalid === 1'b0 && axi_wvalid === 1'b0)
        else $error("AXI valids %b%b%b (AR, AW, W) just after rst_n rose", axi_arvalid, axi_awvalid, axi_wvalid);
    end
    last_rst_n = rst_n;
  end

endmodule

bind euonymus_ftl euonymus_ftl_checks u_checks (.*);
