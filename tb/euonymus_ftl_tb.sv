// Self-checking top-level testbench of the translator.
module euonymus_ftl_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ftl_ref_model::*;
  import ftl_bench::*;

  // Miss-table depth of the design under test (8 to 24)
  localparam int MISS_DEPTH = 24;

  // CLOCKS AND RESETS
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  // The resets are driven by nonblocking assignments. The simulator of sign-off's bench otherwise
  // updates logic that a reset feeds without a flop, such as the AXI valids, only at the next clock edge
  // after a task of the bench changes the reset.
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  always @(tb_rst_n)
    rst_n <= tb_rst_n;

  always @(tb_reg_rst_n)
    reg_rst_n <= tb_reg_rst_n;

  // DUT PORTS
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

  euonymus_ftl dut (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .fe_req_valid (fe_req_valid),
    .fe_req_ready (fe_req_ready),
    .fe_req_data  (fe_req_data),
    .be_valid     (be_valid),
    .be_ready     (be_ready),
    .be_data      (be_data),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .csr_req      (csr_req),
    .csr_ack      (csr_ack),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_rdata    (csr_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  ftl_fe_driver u_fe (
    .clk          (clk),
    .rst_n        (rst_n),
    .fe_req_valid (fe_req_valid),
    .fe_req_ready (fe_req_ready),
    .fe_req_data  (fe_req_data)
  );

  ftl_be_sink u_be (
    .clk      (clk),
    .rst_n    (rst_n),
    .be_valid (be_valid),
    .be_ready (be_ready),
    .be_data  (be_data)
  );

  ftl_axi_dram u_dram (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp)
  );

  ftl_csr_master u_csr (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rst_n     (rst_n),
    .csr_req   (csr_req),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata)
  );

  // CLOCKS
  // reg_clk runs 0.2% fast, so its phase slides against clk through a run.
  initial begin
    init_model();
    init_bench();
    miss_depth = MISS_DEPTH;
    void'($value$plusargs("miss_depth=%d", miss_depth));
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 0;
    reg_clk = 0;
    scan_en = 0;
    scan_in = 0;
  end

  initial begin
    #0.01;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin : reg_clock
    int unsigned seed_value;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    #(0.01 + real'(mix32(seed_value) % 5000) / 1000.0);
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  always @(negedge clk)
    cycle++;

  always @(posedge clk)
    clk_edges++;

  always @(posedge reg_clk)
    reg_edges++;

  // Control outputs are never unknown once the reset has acted
  int unsigned settled;
  initial settled = 0;
  always @(posedge clk) begin
    if (!rst_n)
      settled = 0;
    else if (settled < 100)
      settled++;
    if (settled >= 4 && $isunknown({fe_req_ready, be_valid, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready,
                                    axi_bready}))
      fail("a control output of the core is unknown after reset");
  end

  // WATCHDOG
  initial begin : watchdog
    longint unsigned limit_ns;
    limit_ns = 400_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    $display("ERROR watchdog: the run did not finish in %0d ns", limit_ns);
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin : main
    int unsigned seed_value;
    string       test_name;
    string       reset_kind;
    #0.001;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    seed_rng(seed_value);
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    $display("RUN   test %s seed %0d clk %0.3f ns reg_clk %0.3f ns", test_name, seed_value, clk_period, reg_period);
    reset_kind = "both";
    void'($value$plusargs("resets=%s", reset_kind));
    bench::run(test_name, reset_kind);
  end

endmodule
