// Directed testbench for ENABLE set while a flush runs, with two write-backs of one map line outstanding.
module ftl_flush_enable_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ftl_ref_model::*;
  import ftl_bench::*;

  // LINE UNDER TEST
  // Set 128 is swept about 1,000 cycles after the flush starts, which leaves time to set ENABLE first.
  localparam int unsigned SET           = 128;
  localparam int unsigned LINE          = SET + 256 * 2;
  localparam int unsigned FLUSH_LATENCY = 400;         // write latency of the flush write-back
  localparam int unsigned SHORT_LATENCY = 4;

  // CLOCKS AND RESETS
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  // Nonblocking, as in the main bench, so that every simulator updates the logic behind the resets at once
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
  initial begin
    init_model();
    init_bench();
    miss_depth = 24;
    clk = 0;
    reg_clk = 0;
    scan_en = 0;
    scan_in = 0;
  end

  initial begin
    #0.01;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #1.7;
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  always @(negedge clk)
    cycle++;

  always @(posedge clk)
    clk_edges++;

  always @(posedge reg_clk)
    reg_edges++;

  // TRACE OF THE LINE UNDER TEST
  bit [39:0]       line_address;
  int unsigned     line_writes;                 // AW beats to the line
  int unsigned     line_data_beats;             // W beats of those writes
  int unsigned     line_reads;
  int unsigned     open_writes;
  int unsigned     open_writes_max;
  bit              write_open [32];
  bit              data_due;                    // the next W beat belongs to the line
  bit [4:0]        write_id [$];
  longint unsigned write_aw_cycle [$];
  longint unsigned write_b_cycle [$];
  bit [31:0]       result_ppa [int unsigned];   // by request number
  bit [3:0]        result_status [int unsigned];

  initial begin
    line_address = map_base_value + 40'(LINE) * 40'd16;
    line_writes = 0;
    line_data_beats = 0;
    line_reads = 0;
    open_writes = 0;
    open_writes_max = 0;
    data_due = 0;
    for (int id = 0; id < 32; id++)
      write_open[id] = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (axi_awvalid && axi_awready && axi_awaddr == line_address) begin
        line_writes++;
        write_open[axi_awid] = 1;
        open_writes++;
        if (open_writes > open_writes_max)
          open_writes_max = open_writes;
        data_due = 1;
        write_id.push_back(axi_awid);
        write_aw_cycle.push_back(cycle);
        write_b_cycle.push_back(0);
        note($sformatf("AW of line %h, AWID %0d, address %h, %0d writes of the line open", LINE, axi_awid,
                       axi_awaddr, open_writes));
      end
      if (axi_wvalid && axi_wready && data_due) begin
        line_data_beats++;
        data_due = 0;
      end
      if (axi_bvalid && axi_bready && write_open[axi_bid]) begin
        write_open[axi_bid] = 0;
        open_writes--;
        for (int index = write_id.size() - 1; index >= 0; index--)
          if (write_id[index] == axi_bid && write_b_cycle[index] == 0) begin
            write_b_cycle[index] = cycle;
            break;
          end
        note($sformatf("B of line %h, BID %0d", LINE, axi_bid));
      end
      if (axi_arvalid && axi_arready && axi_araddr == line_address)
        line_reads++;
      if (be_valid && be_ready) begin
        result_ppa[id_of_handle(be_data[127:88])] = be_data[55:24];
        result_status[id_of_handle(be_data[127:88])] = be_data[7:4];
      end
    end
  end

  // WATCHDOG
  initial begin
    #200_000;
    $error("FLUSH ENABLE FAIL: the run did not finish in 200 us");
    $display("FLUSH ENABLE FAIL: the run did not finish in 200 us");
    $finish;
  end

  // TASKS
  task automatic wait_flush_end();
    bit [31:0]   status;
    int unsigned tries;
    tries = 0;
    do begin
      bench::reg_read(REG_STATUS, status);
      tries++;
    end while (status[2] && tries < 400);
    check(!status[2], "STATUS.FLUSH_BUSY did not clear");
  endtask

  task automatic send_and_wait(input bit [2:0] opcode, input int unsigned line, input int unsigned page,
                               output int unsigned request);
    request = next_id;
    bench::send_conv(opcode, line, page);
    bench::wait_done();
  endtask

  // MAIN
  initial begin : main
    bit          enable_after_flush;
    int unsigned seed_value;
    bit [31:0]   status;
    int unsigned request;
    int unsigned other;
    bit [31:0]   before_ppa;
    bit [31:0]   written_ppa;
    bit [31:0]   read_ppa;
    int unsigned reads_before;
    string       detail;

    #0.001;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    seed_rng(seed_value);
    enable_after_flush = $test$plusargs("enable_after_flush");
    $display("RUN   flush_enable seed %0d, ENABLE set %s", seed_value,
             enable_after_flush ? "after FLUSH_BUSY clears" : "while the flush runs");

    bench::power_up(2, 1);

    // FILL THE SET AND DIRTY THE LINE
    for (int index = 0; index < 4; index++)
      bench::send_conv(OP_READ, LINE + 256 * index, 0);
    bench::wait_done();
    for (int page = 0; page < 4; page++)
      bench::send_conv(OP_WRITE, LINE, page);
    bench::wait_done();
    bench::wait_idle();

    // FLUSH WITH ENABLE 0
    bench::set_enable(0);
    dram_write_latency_min = FLUSH_LATENCY;
    dram_write_latency_max = FLUSH_LATENCY;
    bench::reg_write(REG_CTRL, 32'h2);
    bench::reg_read(REG_STATUS, status);
    check(status[2], $sformatf("STATUS.FLUSH_BUSY reads 0 after FLUSH (status %h)", status));
    if (!enable_after_flush)
      bench::set_enable(1);

    // The map DRAM takes the latency of a write at its W beat, so the later eviction gets a short one and
    // is answered first.
    wait (line_data_beats >= 1);
    bench::clock_edge();
    dram_write_latency_min = SHORT_LATENCY;
    dram_write_latency_max = SHORT_LATENCY;
    note($sformatf("flush step of set %0d wrote back line %h on AWID %0d", SET, LINE, write_id[0]));

    // The interface note, Flush, asks for ENABLE to stay 0 until FLUSH_BUSY clears, as the control run does.
    if (enable_after_flush) begin
      wait_flush_end();
      bench::set_enable(1);
    end else begin
      bench::reg_read(REG_STATUS, status);
      check(status[2], "the flush ended before the request to the swept line");
    end

    // WRITE AFTER THE STEP
    before_ppa = map_now({28'(LINE), 2'd0});
    send_and_wait(OP_WRITE, LINE, 0, request);
    written_ppa = result_ppa[request];
    check(result_status[request] == 4'(ST_OK), $sformatf("write after the step completed with status %0d",
                                                           result_status[request]));

    // EVICT THE LINE
    // Misses to other lines of the set, one at a time, so that the pseudo-LRU order visits every way.
    other = 4;
    while (line_writes < 2 && other < 12) begin
      send_and_wait(OP_READ, LINE + 256 * other, 0, request);
      other++;
    end
    check(line_writes == 2, $sformatf("line %h was written %0d times, expected 2", LINE, line_writes));

    wait_flush_end();
    bench::wait_idle();

    // READ BACK WITH A MISS
    reads_before = line_reads;
    send_and_wait(OP_READ, LINE, 0, request);
    read_ppa = result_ppa[request];
    check(line_reads == reads_before + 1, "the read of the line was not a miss");

    // VERDICT
    // The verdict is printed after $error, so that it stays the last line of the log.
    for (int index = 0; index < write_id.size(); index++)
      $display("WRITE line %h AWID %0d AW cycle %0d B cycle %0d", LINE, write_id[index], write_aw_cycle[index],
               write_b_cycle[index]);
    $display("LINE  %h at map DRAM address %h, at most %0d writes open at once", LINE, line_address,
             open_writes_max);
    $display("PPA   page 0 before the write %h, written %h, read %h", before_ppa, written_ppa, read_ppa);
    detail = $sformatf("page 0 of line %h (address %h) was written with PPA %h, a miss read PPA %h", LINE,
                       line_address, written_ppa, read_ppa);
    if (read_ppa != written_ppa) begin
      if (read_ppa == before_ppa)
        detail = {detail, ", its value from before the write"};
      $error("FLUSH ENABLE FAIL: %s", detail);
      $display("FLUSH ENABLE FAIL: %s", detail);
    end else if (errors != 0) begin
      detail = $sformatf("the read returned the written PPA %h, but the testbench counted %0d errors", read_ppa,
                         errors);
      $error("FLUSH ENABLE FAIL: %s", detail);
      $display("FLUSH ENABLE FAIL: %s", detail);
    end else begin
      $display("FLUSH ENABLE PASS");
    end
    $finish;
  end

endmodule
