// Random traffic aimed at the set that the flush sweep is on, with ENABLE set during the flush.
module ftl_flush_stress_tb;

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



  // COVERAGE OF REQUESTS AROUND A STEP
  // Requests on a line in CC at each distance from the step that wrote it back, and misses held on that entry.
  bit [27:0]   step_key [4];
  bit          step_push [4];
  int unsigned behind [4];
  int unsigned ahead_write;
  int unsigned held_on_step;
  int unsigned fill_on_flushed_way;
  int unsigned lookup_after_step;
  int unsigned inval_near_step;

  initial begin
    for (int d = 0; d < 4; d++) begin
      step_push[d] = 0;
      behind[d] = 0;
    end
    ahead_write = 0;
    held_on_step = 0;
    fill_on_flushed_way = 0;
    lookup_after_step = 0;
    inval_near_step = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int d = 0; d < 3; d++)
        if (step_push[d] && dut.u_map_cache.cc_valid && dut.u_map_cache.cc_op.kind == 3'd0
            && dut.u_map_cache.cc_op.gpn[29:2] == step_key[d])
          behind[d + 1]++;
      if (dut.u_map_cache.cc_valid && dut.u_map_cache.cc_op.kind == 3'd2 && dut.u_map_cache.ev_push
          && dut.u_map_cache.forward[dut.u_map_cache.flush_way] && dut.u_map_cache.wb_data)
        ahead_write++;
      if (dut.u_map_cache.entry_valid && dut.u_map_cache.entry_ev_wait != 0 && dut.u_map_cache.cc_op.kind == 3'd0)
        held_on_step++;
      if (step_push[0] && dut.u_map_cache.cc_valid && dut.u_map_cache.cc_op.kind == 3'd1
          && dut.u_map_cache.set == step_key[0][7:0] && dut.u_map_cache.victim == dut.u_map_cache.wb_way)
        fill_on_flushed_way++;
      if (dut.u_map_cache.cc_valid && dut.u_map_cache.cc_op.kind == 3'd3 && dut.u_map_cache.entry_valid
          && dut.u_map_cache.entry_ev_wait != 0)
        lookup_after_step++;
      for (int d = 0; d < 3; d++)
        if (step_push[d] && dut.u_map_cache.cc_valid && dut.u_map_cache.cc_op.kind inside {3'd3, 3'd4}
            && dut.u_map_cache.cc_op.gpn[29:2] == step_key[d])
          inval_near_step++;
      for (int d = 3; d > 0; d--) begin
        step_push[d] = step_push[d - 1];
        step_key[d] = step_key[d - 1];
      end
      step_push[0] = dut.u_map_cache.cc_valid && dut.u_map_cache.cc_op.kind == 3'd2 && dut.u_map_cache.ev_push;
      step_key[0] = dut.u_map_cache.ev_push_key;
    end
  end

  logic [16:0] last_cursor = 0;
  logic        last_active = 0;
  always @(posedge clk) begin
    if ($test$plusargs("trace") && (dut.u_reloc.cursor != last_cursor || dut.u_reloc.active != last_active))
      $display("TRACE cycle %0d reloc active %0d cursor %0d flush step %0d (set %0d)", cycle, dut.u_reloc.active,
               dut.u_reloc.cursor, dut.u_map_cache.flush_count, dut.u_map_cache.flush_count[9:2]);
    last_cursor = dut.u_reloc.cursor;
    last_active = dut.u_reloc.active;
  end

  // WATCHDOG
  initial begin
    #2_000_000;
    $display("FLUSH STRESS FAIL: the run did not finish");
    $finish;
  end

  bit traffic;
  int unsigned sent;
  int unsigned lines_per_set;
  int unsigned reloc_mode;
  int unsigned reset_kind;

  // TRAFFIC ON THE SWEPT SET
  // The set is taken from the sweep position, so that requests land in every cycle around a step.
  initial begin
    traffic = 0;
    sent = 0;
    forever begin
      @(posedge clk);
      if (traffic && bench::fe_pending() < 4) begin
        int unsigned set;
        int unsigned line;
        int unsigned choice;
        set = (int'(dut.u_map_cache.flush_count[9:2]) + urange(0, 2)) % 256;
        line = set + 256 * urange(0, lines_per_set - 1);
        choice = urange(0, 99);
        if (reloc_mode == 1 && chance(20))
          bench::send(OP_READ, NS_RELOC, 14'd0,
                      18'(urange(0, 71)), PH_NONE, urange(0, 3));
        else if (reloc_mode == 2 && chance(20))
          bench::send(OP_READ, NS_MIXED, 14'd0, 18'(urange(0, 69)), PH_NONE, urange(0, 3));
        else if (choice < 45)
          bench::send_conv(OP_READ, line, urange(0, 3), PH_NONE, urange(0, 3));
        else if (choice < 85)
          bench::send_conv(OP_WRITE, line, urange(0, 3), PH_NONE, urange(0, 3));
        else
          bench::send_conv(OP_TRIM, line, urange(0, 3), PH_NONE, urange(0, 3));
        sent++;
      end
    end
  end

  initial begin : main
    int unsigned seed_value;
    bit [31:0]   status;
    int unsigned tries;

    #0.001;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    seed_rng(seed_value);
    lines_per_set = 6;
    reloc_mode = 0;
    void'($value$plusargs("reloc=%d", reloc_mode));
    void'($value$plusargs("lines_per_set=%d", lines_per_set));
    $display("RUN   flush_stress seed %0d", seed_value);

    bench::power_up(2, 1);
    for (int unsigned free = 0; free < 12; free++)
      bench::push_superblock(14'(200 + free));

    // EVERY WAY OF EVERY SET DIRTY
    for (int unsigned set = 0; set < 256; set++)
      for (int unsigned way = 0; way < 4; way++)
        bench::send_conv(OP_WRITE, set + 256 * way, urange(0, 3));
    if (reloc_mode == 1)
      for (int page = 0; page < 64; page++)
        bench::send(OP_WRITE, NS_RELOC, 14'd0, 18'(page));
    if (reloc_mode == 2)
      for (int index = 0; index < 62; index++)
        bench::send(OP_APPEND, NS_MIXED, 14'd0, 18'd0);
    bench::wait_done();
    bench::wait_idle();

    if ($test$plusargs("hits_after")) begin
      bit [31:0]       hits_before;
      bit [31:0]       hits_after;
      bit [31:0]       misses_before;
      bit [31:0]       misses_after;
      longint unsigned start;
      bench::set_enable(0);
      bench::wait_idle();
      bench::reg_write(REG_CTRL, 32'h2);
      begin
        bit [31:0] value;
        int unsigned tries;
        tries = 0;
        do begin
          bench::reg_read(REG_STATUS, value);
          tries++;
        end while (value[2] && tries < 20000);
        check(!value[2], "FLUSH did not finish");
      end
      flush_done();
      bench::check_dram_lines(30'd0, 1024, "after FLUSH");
      bench::set_enable(1);
      bench::reg_read(REG_HIT_COUNT, hits_before);
      bench::reg_read(REG_MISS_COUNT, misses_before);
      start = cycle;
      for (int unsigned set = 0; set < 256; set++)
        for (int unsigned way = 0; way < 4; way++)
          bench::send_conv(OP_READ, set + 256 * way, 0);
      bench::wait_done();
      $display("TIME  1024 reads of the flushed lines took %0d cycles", cycle - start);
      bench::reg_read(REG_HIT_COUNT, hits_after);
      bench::reg_read(REG_MISS_COUNT, misses_after);
      $display("COUNT HIT_COUNT +%0d, MISS_COUNT +%0d", hits_after - hits_before, misses_after - misses_before);
      if (errors == 0) $display("FLUSH STRESS PASS"); else $display("FLUSH STRESS FAIL: %0d errors", errors);
      $finish;
    end

    // FLUSH, THEN ENABLE AT ONCE
    if (reloc_mode == 1) begin
      bench::reg_write(REG_RELOC_ZONE, {15'b0, 1'b1, 4'b0, 12'd8});
      bench::reg_write(REG_RELOC_DEST, {18'b0, 14'h1000});
      bench::reg_write(REG_RELOC_LINES, 16);
    end
    bench::set_enable(0);
    dram_write_latency_min = 3;
    dram_write_latency_max = 120;
    dram_read_latency_min = 3;
    dram_read_latency_max = 60;
    bench::reg_write(REG_CTRL, 32'h2);
    bench::set_enable(1);
    if (reloc_mode == 1) begin
      reloc_begin(12'd8, 1'b1, 14'h1000, 16);
      dram_reloc_running = 1;
      reloc_starting = 1;
      bench::reg_write(REG_RELOC_CTRL, 32'h1);
      reloc_starting = 0;
    end
    if (reloc_mode == 2)
      bench::start_reloc(12, 0, 14'd0, 16);
    traffic = 1;
    reset_kind = 0;
    void'($value$plusargs("reset_mid=%d", reset_kind));
    if (reset_kind != 0) begin
      bit core;
      bit regs;
      core = reset_kind != 2;
      regs = reset_kind != 1;
      bench::wait_cycles(urange(500, 3000));
      $display("RESET %s at flush step %0d, eviction entries %b, FLUSH_BUSY %0d", core && regs ? "both" : core ? "core" : "register",
               dut.u_map_cache.flush_count, dut.u_axi.ev_valid, dut.u_map_cache.flush_busy);
      if (core)
        traffic = 0;
      bench::pulse_reset(core, regs, bench::reset_minimum());
      bench::send_conv(OP_READ, 40, 1);
      bench::fe_present_now();
      @(posedge clk);
      $display("AFTER first cycle: FLUSH_BUSY %0d, eviction entries %b, wb_valid %0d, cc_valid %0d, init_done %0d",
               dut.u_map_cache.flush_busy, dut.u_axi.ev_valid, dut.u_map_cache.wb_valid, dut.u_map_cache.cc_valid,
               dut.u_map_cache.init_done);
      if (core) begin
        check(!dut.u_map_cache.flush_busy && dut.u_axi.ev_valid == 0, "flush state after the core reset");
        bench::wait_init_done();
        begin
          int unsigned valid_tags;
          valid_tags = 0;
          for (int set = 0; set < 256; set++)
            valid_tags += dut.u_map_cache.u_tag0.u_macro.mem[set][20] + dut.u_map_cache.u_tag1.u_macro.mem[set][20]
                        + dut.u_map_cache.u_tag2.u_macro.mem[set][20] + dut.u_map_cache.u_tag3.u_macro.mem[set][20];
          $display("AFTER sweep: %0d valid tag words", valid_tags);
          check(valid_tags == 0, "valid tags after the sweep");
        end
        bench::reg_read(REG_STATUS, status);
        $display("AFTER STATUS %h", status);
        check(!status[2], "FLUSH_BUSY after the core reset");
        bench::configure(1, 0);
        bench::restore_zones();
        bench::set_enable(1);
        bench::wait_done();
        if (errors == 0) $display("FLUSH STRESS PASS"); else $display("FLUSH STRESS FAIL: %0d errors", errors);
        $finish;
      end
    end
    tries = 0;
    do begin
      bench::reg_read(REG_STATUS, status);
      tries++;
    end while (status[2] && tries < 20000);
    check(!status[2], "STATUS.FLUSH_BUSY did not clear");
    if (reloc_mode != 0) begin
      $display("RELOC cursor at FLUSH_BUSY clear %0d", dut.u_reloc.cursor);
      bench::finish_reloc();
    end
    traffic = 0;
    bench::wait_done();
    $display("SENT  %0d requests during the flush", sent);
    $display("COVER behind 1 %0d, 2 %0d, 3 %0d; write forwarded into a step %0d; misses held on an eviction entry %0d; fills onto the way just written back %0d; lookups held on an eviction entry %0d; conversion ops 1 to 3 cycles behind a step on the line %0d",
             behind[1], behind[2], behind[3], ahead_write, held_on_step, fill_on_flushed_way, lookup_after_step, inval_near_step);

    // SECOND FLUSH WITH ENABLE 0, THEN THE MAP DRAM AGAINST THE MODEL
    bench::set_enable(0);
    bench::wait_idle();
    dram_write_latency_min = 3;
    dram_write_latency_max = 6;
    bench::run_flush();
    bench::check_dram_lines(30'd0, 256 * lines_per_set, "after the second FLUSH");
    bench::check_counters();

    if (errors != 0)
      $display("FLUSH STRESS FAIL: %0d errors", errors);
    else
      $display("FLUSH STRESS PASS");
    $finish;
  end

endmodule
