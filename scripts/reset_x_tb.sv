`timescale 1ns/1ps

module reset_x_tb;

  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;
  logic         fe_req_valid;
  logic         fe_req_ready;
  logic [127:0] fe_req_data;
  logic         be_valid;
  logic         be_ready;
  logic [127:0] be_data;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [4:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [4:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [4:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [4:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         csr_req;
  logic         csr_ack;
  logic         csr_write;
  logic [15:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic [31:0]  csr_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  int core_edges;
  int register_edges;
  int errors;

  euonymus_ftl dut (.*);

  // CLOCK GATES
  // Every ftl_clock_gate counts itself in and reports an unknown enable here.
  int gates = 0;

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // CONTROL OUTPUTS
  // Each must be known from the third edge of its clock after the reset is asserted.
  always @(posedge clk) core_edges++;
  always @(posedge reg_clk) register_edges++;

  always @(negedge clk) begin
    if (core_edges >= 3 && $isunknown({fe_req_ready, be_valid, axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready})) begin
      if (errors < 20) begin
        $display("%t: fe_req_ready %b be_valid %b axi_arvalid %b axi_rready %b axi_awvalid %b axi_wvalid %b axi_bready %b",
                 $realtime, fe_req_ready, be_valid, axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready);
      end
      errors++;
    end
  end

  always @(negedge reg_clk) begin
    if (register_edges >= 3 && $isunknown(csr_ack)) begin
      if (errors < 20) begin
        $display("%t: csr_ack %b", $realtime, csr_ack);
      end
      errors++;
    end
  end

  // STIMULUS
  // Both resets are held for their minimum length from an unknown start. Valids stay low and every
  // data input stays unknown, so only reset can settle the control state.
  initial begin
    $timeformat(-9, 3, " ns", 10);
    core_edges     = 0;
    register_edges = 0;
    errors         = 0;
    rst_n          = 1'b0;
    reg_rst_n      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 'x;
    fe_req_valid   = 1'b0;
    fe_req_data    = 'x;
    be_ready       = 1'b1;
    axi_arready    = 1'b1;
    axi_awready    = 1'b1;
    axi_wready     = 1'b1;
    axi_rvalid     = 1'b0;
    axi_rid        = 'x;
    axi_rdata      = 'x;
    axi_rresp      = 'x;
    axi_rlast      = 'x;
    axi_bvalid     = 1'b0;
    axi_bid        = 'x;
    axi_bresp      = 'x;
    csr_req        = 1'b0;
    csr_write      = 'x;
    csr_addr       = 'x;
    csr_wdata      = 'x;

    #40;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;

    // Wait out the tag sweep, then set ENABLE, so that fe_req_ready follows the ingress state.
    repeat (300) @(posedge clk);
    @(posedge reg_clk);
    csr_req   <= 1'b1;
    csr_write <= 1'b1;
    csr_addr  <= 16'h0004;
    csr_wdata <= 32'h0000_0001;
    fork
      wait (csr_ack === 1'b1);
      repeat (200) @(posedge reg_clk);
    join_any
    disable fork;
    if (csr_ack !== 1'b1) begin
      $display("the write of ENABLE was never acknowledged");
      errors++;
    end
    @(posedge reg_clk);
    csr_req   <= 1'b0;
    csr_write <= 'x;
    csr_addr  <= 'x;
    csr_wdata <= 'x;
    repeat (100) @(posedge clk);

    if (fe_req_ready !== 1'b1) begin
      $display("fe_req_ready is %b with ENABLE set", fe_req_ready);
      errors++;
    end
    if (errors) begin
      $error("RESET X FAIL: %0d unknown control outputs or clock gate enables", errors);
    end else begin
      $display("RESET X PASS: control outputs known from the third edge of reset and the enables of %0d clock gates from the fourth, to %0d core cycles",
               gates, core_edges);
    end
    $finish;
  end

endmodule

// Enable watch of one clock gate for the four-state reset check.
module reset_x_gate_watch (
  input logic clk_in,
  input logic enable,
  input logic test_en
);

  int edges = 0;

  initial reset_x_tb.gates++;

  // The latch takes enable and test_en while the clock is low, so both must be known at every rising
  // edge after the one at which the registers behind the reset synchronizer are reset, the third.
  always @(posedge clk_in) begin
    edges++;
    if (edges >= 4 && $isunknown({enable, test_en})) begin
      if (reset_x_tb.errors < 20) begin
        $display("%t: %m enable %b test_en %b", $realtime, enable, test_en);
      end
      reset_x_tb.errors++;
    end
  end

endmodule

bind ftl_clock_gate reset_x_gate_watch gate_watch (.clk_in (clk_in), .enable (enable), .test_en (test_en));
