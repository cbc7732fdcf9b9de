// Register host on reg_clk with the four-phase request and acknowledge handshake.
module ftl_csr_master (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  output logic        csr_req,
  output logic        csr_write,
  output logic [15:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import ftl_ref_model::*;
  import ftl_bench::*;

  int unsigned reg_reset_cycles;
  int unsigned core_reset_cycles;
  bit          ack_before;
  bit          req_before;
  bit [31:0]   rdata_before;

  initial begin
    reg_reset_cycles = 0;
    core_reset_cycles = 0;
    ack_before = 0;
    req_before = 0;
    rdata_before = 0;
    csr_req = 0;
    csr_write = 0;
    csr_addr = 0;
    csr_wdata = 0;
  end

  // ACCESSES, one at a time from the bench queue
  initial begin : server
    int unsigned ticket;
    bit          acked;
    bit [31:0]   rdata;
    bit          write;
    bit [15:0]   address;
    bit [31:0]   wdata;
    int unsigned waited;
    forever begin
      wait (csr_queue_write.size() != 0);
      // Inputs change at the falling edge, clear of any clock skew in the netlist
      if (!csr_queue_at_once[0])
        @(negedge reg_clk);
      write = csr_queue_write.pop_front();
      address = csr_queue_address.pop_front();
      wdata = csr_queue_wdata.pop_front();
      void'(csr_queue_at_once.pop_front());
      csr_req = 1;
      csr_write = write;
      csr_addr = address;
      csr_wdata = wdata;
      csr_raised = 1;
      csr_raised_address = address;
      acked = 0;
      rdata = 0;
      waited = 0;
      forever begin
        @(posedge reg_clk);
        if (!reg_rst_n)
          break;
        if (csr_ack) begin
          acked = 1;
          rdata = csr_rdata;
          csr_last_ack_time = $realtime;
          break;
        end
        waited++;
        if (waited == 4000) begin
          fail($sformatf("register access to %h got no acknowledge", address));
          break;
        end
      end
      @(negedge reg_clk);
      csr_req = 0;
      csr_raised = 0;
      if (!acked) begin
        // The host is reset with the register domain and drops the request
        csr_wdata = ~wdata;
        while (!reg_rst_n)
          @(posedge reg_clk);
      end else begin
        waited = 0;
        @(posedge reg_clk);
        while (csr_ack && waited < 100) begin
          @(posedge reg_clk);
          waited++;
        end
        if (csr_ack)
          fail("csr_ack stays high after csr_req fell");
      end
      ticket = csr_finished + 1;
      csr_result_rdata[ticket] = rdata;
      csr_result_acked[ticket] = acked;
      csr_finished = ticket;
    end
  end

  // HANDSHAKE AND RESET CHECKS
  always @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_reset_cycles++;
    else
      reg_reset_cycles = 0;
    if (!rst_n)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;

    if ((reg_reset_cycles > 3 || core_reset_cycles > 3) && csr_ack)
      fail("csr_ack high while a reset is asserted");
    if (csr_ack && !ack_before && !req_before && reg_reset_cycles == 0)
      fail($sformatf("csr_ack rose without a request (register reset %0d cycles, core reset %0d cycles)",
                     reg_reset_cycles, core_reset_cycles));
    if (ack_before && csr_ack && req_before && !csr_write && csr_rdata != rdata_before)
      fail("csr_rdata changed while csr_ack was high");
    if (ack_before && !csr_ack && req_before && reg_reset_cycles == 0 && core_reset_cycles == 0)
      fail("csr_ack fell while csr_req was still high");
    ack_before = csr_ack;
    req_before = csr_req;
    rdata_before = csr_rdata;
  end

endmodule
