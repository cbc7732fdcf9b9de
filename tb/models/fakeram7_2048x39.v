module fakeram7_2048x39 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [10:0]   addr_in,
  input  wire [38:0] wd_in,
  output reg  [38:0] rd_out
);

  reg [38:0] mem [0:2047];

  // SOFT ERROR
  // With +desc_upset_word=N the K-th write to word N (+desc_upset_write=K, default 1) stores bit
  // +desc_upset_bit=B inverted, as a particle strike would leave the cell. Every instance reads the
  // plusargs, so word N of both descriptor banks is hit.
  integer upset_word;
  integer upset_bit;
  integer upset_write;
  integer upset_writes_seen;

  initial begin
    upset_word = -1;
    upset_bit = 0;
    upset_write = 1;
    upset_writes_seen = 0;
    if ($value$plusargs("desc_upset_word=%d", upset_word)) begin
      if (!$value$plusargs("desc_upset_bit=%d", upset_bit))
        upset_bit = 0;
      if (!$value$plusargs("desc_upset_write=%d", upset_write))
        upset_write = 1;
    end
  end

  // A write replaces the whole word, and the read port gives the old word.
  // A cycle with ce_in low keeps rd_out.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        if (addr_in == upset_word) begin
          upset_writes_seen = upset_writes_seen + 1;
          if (upset_writes_seen == upset_write)
            mem[addr_in] <= wd_in ^ (39'd1 << upset_bit);
          else
            mem[addr_in] <= wd_in;
        end else begin
          mem[addr_in] <= wd_in;
        end
      end
    end
  end

endmodule
