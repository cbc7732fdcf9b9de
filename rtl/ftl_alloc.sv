// Page allocator for conventional writes, fed by the free-superblock queue.
module ftl_alloc
  import ftl_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        push,
  input  logic [13:0] push_superblock,

  input  logic        take,
  output logic        ready,
  output logic [31:0] ppa,

  output logic [4:0]  free_count,
  output logic [31:0] position
);

  // FREE QUEUE
  logic [13:0] queue [16];
  logic [3:0]  head;
  logic [3:0]  tail;
  logic [4:0]  count;

  // CURRENT SUPERBLOCK
  logic        current_valid;
  logic [13:0] current;
  logic [17:0] page;
  logic        pop;

  // A used-up superblock is replaced from the queue head on the write that
  // needs it, so one PPA is available in every cycle.
  assign pop   = take & ~current_valid;
  assign ready = current_valid | (count != 5'd0);
  assign ppa   = current_valid ? {current, page} : {queue[head], 18'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      head          <= '0;
      tail          <= '0;
      count         <= '0;
      current_valid <= 1'b0;
      current       <= '1;
      page          <= '0;
    end else begin
      if (push && count != 5'd16) begin
        tail <= tail + 4'd1;
      end
      if (pop)
        head <= head + 4'd1;
      count <= count + 5'(push && count != 5'd16) - 5'(pop);
      if (take) begin
        if (pop) begin
          current       <= queue[head];
          current_valid <= 1'b1;
          page          <= 18'd1;
        end else begin
          page <= page + 18'd1;
          if (page == 18'h3FFFF)
            current_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && count != 5'd16)
      queue[tail] <= push_superblock;
  end

  assign free_count = count;
  assign position   = {current, page};

endmodule
