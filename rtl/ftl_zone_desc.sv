// Zone descriptor banks, even and odd zones, with parity on every write.
module ftl_zone_desc
  import ftl_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // ZR AND ZD READS
  input  logic        read_valid,
  input  logic [11:0] read_zone,
  output logic        read_grant,
  output logic [38:0] rdata,

  // ZONE MAP WRITES
  input  logic        write_valid,
  input  logic [11:0] write_zone,
  input  logic [36:0] write_desc,
  input  logic        write_retire,    // the word retires an open-zone entry
  input  logic [4:0]  write_entry,
  output logic        retire_written,
  output logic [4:0]  retire_entry,

  // REGISTER COMMANDS
  input  logic        cmd_read,
  input  logic        cmd_write,
  input  logic [11:0] cmd_zone,
  input  logic [36:0] cmd_desc,
  output logic        cmd_rvalid,
  output logic [38:0] cmd_rdata,
  output logic        busy,
  output logic        idle
);

  // WRITE STAGE
  // The zone map's word comes out of the write-pointer loop, so it is
  // registered here before its parity is formed and it enters the queue.
  logic        stage_valid;
  logic [11:0] stage_zone;
  logic [36:0] stage_desc;
  logic        stage_retire;
  logic [4:0]  stage_entry;

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= 1'b0;
    else
      stage_valid <= write_valid;
  end

  always_ff @(posedge clk) begin
    stage_zone   <= write_zone;
    stage_desc   <= write_desc;
    stage_retire <= write_retire;
    stage_entry  <= write_entry;
  end

  // WRITE QUEUE
  // Writes wait for a cycle in which the pipeline does not read their bank,
  // so an opened or filled zone costs the requests behind it no cycle. The
  // open-zone table covers the zone until the write is done. A full queue
  // takes its bank regardless.
  logic [1:0]       queue_valid;
  logic [1:0][11:0] queue_zone;
  logic [1:0][38:0] queue_word;
  logic [1:0]       queue_retire;
  logic [1:0][4:0]  queue_entry;
  logic             cmd_write_pending;
  logic             cmd_read_pending;
  logic             head_bank;
  logic             head_go;
  logic             push;
  logic [11:0]      push_zone;
  logic [38:0]      push_word;
  logic             push_retire;

  assign head_bank   = queue_zone[0][0];
  assign head_go     = queue_valid[0] & (queue_valid[1] | ~read_valid | (read_zone[0] != head_bank));
  assign push        = stage_valid | (cmd_write_pending & (~queue_valid[1] | head_go));
  assign push_zone   = stage_valid ? stage_zone : cmd_zone;
  assign push_word   = desc_with_parity(stage_valid ? stage_desc : cmd_desc);
  assign push_retire = stage_valid & stage_retire;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid       <= '0;
      cmd_write_pending <= 1'b0;
    end else begin
      if (head_go) begin
        queue_valid[0] <= queue_valid[1] | push;
        queue_valid[1] <= queue_valid[1] & push;
      end else if (push) begin
        queue_valid[0] <= 1'b1;
        queue_valid[1] <= queue_valid[0];
      end
      if (cmd_write)
        cmd_write_pending <= 1'b1;
      else if (!stage_valid && push)
        cmd_write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_go) begin
      if (queue_valid[1]) begin
        queue_zone[0]   <= queue_zone[1];
        queue_word[0]   <= queue_word[1];
        queue_retire[0] <= queue_retire[1];
        queue_entry[0]  <= queue_entry[1];
      end else begin
        queue_zone[0]   <= push_zone;
        queue_word[0]   <= push_word;
        queue_retire[0] <= push_retire;
        queue_entry[0]  <= stage_entry;
      end
      queue_zone[1]   <= push_zone;
      queue_word[1]   <= push_word;
      queue_retire[1] <= push_retire;
      queue_entry[1]  <= stage_entry;
    end else if (push) begin
      if (queue_valid[0]) begin
        queue_zone[1]   <= push_zone;
        queue_word[1]   <= push_word;
        queue_retire[1] <= push_retire;
        queue_entry[1]  <= stage_entry;
      end else begin
        queue_zone[0]   <= push_zone;
        queue_word[0]   <= push_word;
        queue_retire[0] <= push_retire;
        queue_entry[0]  <= stage_entry;
      end
    end
  end

  assign busy           = stage_valid | queue_valid[0];
  assign retire_written = head_go & queue_retire[0];
  assign retire_entry   = queue_entry[0];

  // BANK ARBITRATION
  logic [1:0]       write_now;
  logic [1:0]       cmd_now;
  logic [1:0]       read_now;
  logic [1:0]       bank_ce;
  logic [1:0][10:0] bank_addr;
  logic [1:0][38:0] bank_rdata;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_now[b]  = head_go & (head_bank == b[0]);
      cmd_now[b]    = cmd_read_pending & (cmd_zone[0] == b[0]) & ~write_now[b];
      read_now[b]   = read_valid & (read_zone[0] == b[0]) & ~write_now[b] & ~cmd_now[b];
      bank_ce[b]    = write_now[b] | cmd_now[b] | read_now[b];
      if (write_now[b])
        bank_addr[b] = queue_zone[0][11:1];
      else if (cmd_now[b])
        bank_addr[b] = cmd_zone[11:1];
      else
        bank_addr[b] = read_zone[11:1];
    end
  end

  assign read_grant = |read_now;

  ftl_sram_2048x39 u_zone0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (write_now[0]),
    .addr  (bank_addr[0]),
    .wdata (queue_word[0]),
    .rdata (bank_rdata[0])
  );

  ftl_sram_2048x39 u_zone1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (write_now[1]),
    .addr  (bank_addr[1]),
    .wdata (queue_word[0]),
    .rdata (bank_rdata[1])
  );

  // READ DATA
  logic read_bank;
  logic cmd_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_read_pending <= 1'b0;
      cmd_rvalid       <= 1'b0;
    end else begin
      cmd_rvalid <= |cmd_now;
      if (cmd_read)
        cmd_read_pending <= 1'b1;
      else if (|cmd_now)
        cmd_read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_zone[0];
    cmd_bank  <= cmd_zone[0];
  end

  assign rdata     = bank_rdata[read_bank];
  assign cmd_rdata = bank_rdata[cmd_bank];
  assign idle      = ~stage_valid & ~queue_valid[0] & ~cmd_write_pending & ~cmd_read_pending;

endmodule
