// Result queue to the back end with credits returned to ZR.
module ftl_egress
  import ftl_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         cache_valid,
  input  ftl_result_t  cache_result,
  input  logic         zone_valid,
  input  ftl_result_t  zone_result,

  input  logic         credit_take,
  input  logic         credit_return,
  output logic         credit_ok,

  output logic         be_valid,
  input  logic         be_ready,
  output logic [127:0] be_data,
  output logic         idle
);

  // Every op that can reach OUT holds a credit from ZR, so the queue and the
  // port register never overflow and be_ready needs no path back into the
  // pipeline. Six credits cover the six cycles from ZR to the handshake.
  localparam int CREDITS = 6;
  localparam int QUEUE = CREDITS - 1;

  // OUT REGISTER
  logic        out_valid;
  ftl_result_t out_result;

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= cache_valid | zone_valid;
  end

  always_ff @(posedge clk) begin
    if (cache_valid)
      out_result <= cache_result;
    else
      out_result <= zone_result;
  end

  // QUEUE
  ftl_result_t queue [QUEUE];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [2:0]  count;
  logic        pop;
  logic        to_port;
  logic        to_queue;
  logic        from_queue;

  assign pop        = be_valid & be_ready;
  assign from_queue = (count != 3'd0) & (~be_valid | pop);
  assign to_port    = out_valid & (count == 3'd0) & (~be_valid | pop);
  assign to_queue   = out_valid & ~to_port;

  always_ff @(posedge clk) begin
    if (rst) begin
      head     <= '0;
      tail     <= '0;
      count    <= '0;
      be_valid <= 1'b0;
    end else begin
      if (to_queue)
        tail <= (tail == 3'(QUEUE - 1)) ? 3'd0 : tail + 3'd1;
      if (from_queue)
        head <= (head == 3'(QUEUE - 1)) ? 3'd0 : head + 3'd1;
      count <= count + 3'(to_queue) - 3'(from_queue);
      if (from_queue || to_port)
        be_valid <= 1'b1;
      else if (pop)
        be_valid <= 1'b0;
    end
  end

  // Head select over the five entries only, so that no index reads past the queue.
  ftl_result_t head_result;

  always_comb begin
    head_result = queue[0];
    for (int i = 1; i < QUEUE; i++) begin
      if (head == 3'(i))
        head_result = queue[i];
    end
  end

  always_ff @(posedge clk) begin
    if (to_queue)
      queue[tail] <= out_result;
    if (from_queue)
      be_data <= head_result;
    else if (to_port)
      be_data <= out_result;
  end

  // CREDITS
  logic [2:0] credits;

  always_ff @(posedge clk) begin
    if (rst)
      credits <= 3'(CREDITS);
    else
      credits <= credits - 3'(credit_take) + 3'(pop) + 3'(credit_return);
  end

  assign credit_ok = credits != 3'd0;
  assign idle      = ~out_valid & ~be_valid & (count == 3'd0);

endmodule
