// Back-end sink with random be_ready.
module ftl_be_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         be_valid,
  output logic         be_ready,
  input  logic [127:0] be_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import ftl_ref_model::*;
  import ftl_bench::*;

  logic            ready_q;
  logic            ready_next;
  int unsigned     reset_cycles;
  bit              seen;
  longint unsigned first_seen;
  bit              waiting;
  bit [127:0]      waiting_data;

  // The back end is reset with the core and stops accepting at once
  assign be_ready = ready_q && rst_n;

  initial begin
    ready_q = 0;
    ready_next = 0;
    reset_cycles = 0;
    seen = 0;
    first_seen = 0;
    waiting = 0;
    waiting_data = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > 3 && be_valid)
        fail("be_valid high while the core is in reset");
      seen = 0;
      waiting = 0;
      ready_next = 0;
    end else begin
      reset_cycles = 0;
      if (waiting && !(be_valid && be_data == waiting_data))
        fail("be_valid dropped or be_data changed before be_ready");
      if (be_valid && !seen) begin
        seen = 1;
        first_seen = cycle;
      end
      if (be_valid && be_ready) begin
        complete(be_data, first_seen);
        be_completions++;
        seen = 0;
      end
      waiting = be_valid && !be_ready;
      waiting_data = be_data;
      ready_next = chance(be_ready_percent);
    end
  end

  // be_ready changes at the falling edge, clear of any clock skew in the netlist
  always @(negedge clk)
    ready_q = ready_next;

endmodule
