// Front-end request driver fed from the bench queue.
module ftl_fe_driver (
  input  logic         clk,
  input  logic         rst_n,
  output logic         fe_req_valid,
  input  logic         fe_req_ready,
  output logic [127:0] fe_req_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import ftl_ref_model::*;
  import ftl_bench::*;

  logic        valid_q;
  logic        valid_next;
  logic [127:0] data_next;
  bit [7:0]    present_phase;
  int unsigned gap_left;
  int unsigned reset_cycles;

  // The front end is reset with the core and drops its request at once
  assign fe_req_valid = valid_q && rst_n;

  initial begin
    valid_q = 0;
    valid_next = 0;
    fe_req_data = 0;
    data_next = 0;
    present_phase = 0;
    gap_left = 0;
    reset_cycles = 0;
  end

  function automatic void present_head();
    fe_presenting = 1;
    present_phase = fe_queue_phase.pop_front();
    void'(fe_queue_gap.pop_front());
    valid_next = 1;
    data_next = fe_queue_data.pop_front();
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > 3 && fe_req_ready)
        fail("fe_req_ready high while the core is in reset");
      fe_presenting = 0;
      gap_left = 0;
      valid_next = 0;
    end else begin
      reset_cycles = 0;
      if (fe_enable_low && fe_req_ready && fe_req_valid)
        fail("request accepted while ENABLE is 0");
      if (fe_req_ready)
        fe_ready_cycles++;
      if (fe_req_valid && fe_req_ready) begin
        void'(accept(fe_req_data, present_phase));
        fe_accepted++;
        fe_presenting = 0;
        valid_next = 0;
      end
      if (!fe_presenting && fe_queue_data.size() != 0) begin
        if (gap_left == 0 && fe_queue_gap[0] != 0) begin
          gap_left = fe_queue_gap[0];
          fe_queue_gap[0] = 0;
        end
        if (gap_left != 0)
          gap_left--;
        else
          present_head();
      end
    end
  end

  // Inputs change at the falling edge, clear of any clock skew in the netlist
  always @(negedge clk) begin
    valid_q = valid_next;
    fe_req_data = data_next;
  end

  // A request raised at once, as in the first cycle after a reset
  initial begin : at_once
    forever begin
      wait (fe_present_request);
      fe_present_request = 0;
      if (!fe_presenting && fe_queue_data.size() != 0) begin
        present_head();
        valid_q = valid_next;
        fe_req_data = data_next;
      end
    end
  end

endmodule
