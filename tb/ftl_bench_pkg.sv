// Test sequences of the testbench and the state they share with the interface models.
package ftl_bench;

  timeunit 1ns;
  timeprecision 1ps;

  import ftl_ref_model::*;

  // REGISTER MAP
  localparam bit [15:0] REG_ID           = 16'h0000;
  localparam bit [15:0] REG_CTRL         = 16'h0004;
  localparam bit [15:0] REG_STATUS       = 16'h0008;
  localparam bit [15:0] REG_ERROR        = 16'h000C;
  localparam bit [15:0] REG_MAP_BASE_LO  = 16'h0010;
  localparam bit [15:0] REG_MAP_BASE_HI  = 16'h0014;
  localparam bit [15:0] REG_FREE_SB      = 16'h0020;
  localparam bit [15:0] REG_ALLOC_POS    = 16'h0024;
  localparam bit [15:0] REG_RELOC_ZONE   = 16'h0030;
  localparam bit [15:0] REG_RELOC_DEST   = 16'h0034;
  localparam bit [15:0] REG_RELOC_LINES  = 16'h0038;
  localparam bit [15:0] REG_RELOC_CTRL   = 16'h003C;
  localparam bit [15:0] REG_RELOC_CURSOR = 16'h0040;
  localparam bit [15:0] REG_HIT_COUNT    = 16'h0050;
  localparam bit [15:0] REG_MISS_COUNT   = 16'h0054;
  localparam bit [15:0] REG_NS_CFG       = 16'h0100;
  localparam bit [15:0] REG_ZONE_INDEX   = 16'h0200;
  localparam bit [15:0] REG_ZONE_DESC_LO = 16'h0204;
  localparam bit [15:0] REG_ZONE_DESC_HI = 16'h0208;
  localparam bit [15:0] REG_ZONE_CMD     = 16'h020C;

  localparam bit [31:0] ID_VALUE = 32'h4654_4C01;

  // NAMESPACES AND ZONES OF THE BENCH
  localparam bit [3:0] NS_CONV   = 4'd0;      // zones 0 and 1, with a preloaded page map
  localparam bit [3:0] NS_SEQ    = 4'd1;      // zones 24 and up
  localparam bit [3:0] NS_RELOC  = 4'd2;      // conventional zones 8 to 11
  localparam bit [3:0] NS_MIXED  = 4'd3;      // zone 12 sequential, zone 13 conventional
  localparam bit [3:0] NS_ABSENT = 4'd4;      // never valid
  localparam bit [3:0] NS_SPARE  = 4'd5;      // conventional zones 14 to 21
  localparam bit [3:0] NS_ALL    = 4'd6;      // every zone, lpage[29:18] is the zone number

  localparam int ZONE_SEQ_FIRST = 24;

  // CLOCKS AND RESETS
  real             clk_period = 1.25;
  real             reg_period = 4.99;
  longint unsigned clk_edges;
  longint unsigned reg_edges;
  bit              tb_rst_n;
  bit              tb_reg_rst_n;

  // FRONT END
  bit [127:0]      fe_queue_data  [$];
  bit [7:0]        fe_queue_phase [$];
  int unsigned     fe_queue_gap   [$];
  bit              fe_presenting;
  bit              fe_present_request;
  bit              fe_enable_low;            // ENABLE is known to be 0
  int unsigned     fe_accepted;
  int unsigned     fe_ready_cycles;

  // BACK END
  int unsigned     be_ready_percent;
  int unsigned     be_completions;

  // MAP DRAM SETTINGS AND COUNTS
  int unsigned     dram_ar_ready_percent;
  int unsigned     dram_aw_ready_percent;
  int unsigned     dram_w_ready_percent;
  bit              dram_write_both;          // AWREADY and WREADY only in a cycle with both valids high
  int unsigned     dram_read_latency_min;
  int unsigned     dram_read_latency_max;
  int unsigned     dram_write_latency_min;
  int unsigned     dram_write_latency_max;
  bit              dram_hold_reads;          // no read data returned
  bit              dram_hold_zone_reads;     // no read data for lines of dram_held_zone
  bit [11:0]       dram_held_zone;
  bit              dram_held_lines [bit [27:0]];   // no read data for these lines
  bit              dram_hold_eviction_writes;
  bit              dram_hold_reloc_writes;
  bit [1:0]        dram_bresp_next;          // response of the next B beat
  bit              dram_reloc_running;       // the relocation engine may hold the last miss-table entry
  int unsigned     dram_reads_in_flight;
  int unsigned     dram_reads_in_flight_max;
  int unsigned     dram_reads_sent;
  int unsigned     dram_writes_open;
  int unsigned     dram_eviction_writes;
  int unsigned     dram_reloc_writes;
  int unsigned     dram_writes_joined;       // AW and W taken at one edge
  int unsigned     dram_writes_data_first;   // W taken ahead of its AW
  bit              dram_ar_waiting;          // offered and not taken at the last edge
  bit              dram_aw_waiting;
  bit              dram_w_waiting;
  int unsigned     dram_line_reads [bit [27:0]];
  int unsigned     dram_line_writes [bit [27:0]];
  bit [4:0]        dram_stray_r_id   [$];    // beats that answer no transfer in flight
  bit [1:0]        dram_stray_r_resp [$];
  bit [127:0]      dram_stray_r_line [$];
  bit [4:0]        dram_stray_b_id   [$];
  bit [1:0]        dram_stray_b_resp [$];
  bit [4:0]        dram_repeat_r_id  [$];    // the last R beat of this ID once more
  int unsigned     dram_strays_sent;
  bit [27:0]       dram_last_ar_line [32];
  int unsigned     dram_writes_of_id [32];
  bit [255:0]      dram_last_r_data  [32];
  bit [1:0]        dram_last_r_resp  [32];

  // REGISTER HOST
  bit              csr_queue_write   [$];
  bit [15:0]       csr_queue_address [$];
  bit [31:0]       csr_queue_wdata   [$];
  bit              csr_queue_at_once [$];
  bit [31:0]       csr_result_rdata  [int unsigned];
  bit              csr_result_acked  [int unsigned];
  int unsigned     csr_issued;
  int unsigned     csr_finished;
  bit              csr_raised;
  bit [15:0]       csr_raised_address;
  realtime         csr_last_ack_time;

  // BENCH STATE
  bit [31:0]       desc_hi_written;
  bit              desc_hi_known;
  int unsigned     seq_zone_count;
  int unsigned     reads_at_reset;
  int unsigned     section_errors;
  string           section_name;
  bit [13:0]       next_superblock;
  bit [18:0]       planned_wp [4096];
  bit              traffic_on;
  bit              traffic_writes;
  int unsigned     traffic_gap_max;
  int unsigned     core_resets;
  bit [4095:0]     zones_lost;
  bit [39:0]       map_base_value;           // MAP_BASE that firmware sets

  function automatic void init_bench();
    clk_edges = 0;
    reg_edges = 0;
    tb_rst_n = 0;
    tb_reg_rst_n = 0;
    fe_queue_data.delete();
    fe_queue_phase.delete();
    fe_queue_gap.delete();
    fe_presenting = 0;
    fe_present_request = 0;
    fe_enable_low = 1;
    fe_accepted = 0;
    fe_ready_cycles = 0;
    be_ready_percent = 100;
    be_completions = 0;
    dram_ar_ready_percent = 70;
    dram_aw_ready_percent = 70;
    dram_w_ready_percent = 70;
    dram_write_both = 0;
    void'($value$plusargs("dram_write_both=%d", dram_write_both));
    dram_read_latency_min = 3;
    dram_read_latency_max = 30;
    dram_write_latency_min = 3;
    dram_write_latency_max = 30;
    dram_hold_reads = 0;
    dram_hold_zone_reads = 0;
    dram_held_zone = 0;
    dram_held_lines.delete();
    dram_hold_eviction_writes = 0;
    dram_hold_reloc_writes = 0;
    dram_bresp_next = 2'd0;
    dram_reloc_running = 0;
    dram_reads_in_flight = 0;
    dram_reads_in_flight_max = 0;
    dram_reads_sent = 0;
    dram_writes_open = 0;
    dram_eviction_writes = 0;
    dram_reloc_writes = 0;
    dram_writes_joined = 0;
    dram_writes_data_first = 0;
    dram_ar_waiting = 0;
    dram_aw_waiting = 0;
    dram_w_waiting = 0;
    dram_line_reads.delete();
    dram_line_writes.delete();
    dram_stray_r_id.delete();
    dram_stray_r_resp.delete();
    dram_stray_r_line.delete();
    dram_stray_b_id.delete();
    dram_stray_b_resp.delete();
    dram_repeat_r_id.delete();
    dram_strays_sent = 0;
    for (int id = 0; id < 32; id++) begin
      dram_last_ar_line[id] = 0;
      dram_writes_of_id[id] = 0;
      dram_last_r_data[id] = 0;
      dram_last_r_resp[id] = 0;
    end
    csr_queue_write.delete();
    csr_queue_address.delete();
    csr_queue_wdata.delete();
    csr_queue_at_once.delete();
    csr_issued = 0;
    csr_finished = 0;
    csr_raised = 0;
    csr_raised_address = 0;
    csr_last_ack_time = 0;
    desc_hi_written = 0;
    desc_hi_known = 0;
    seq_zone_count = 8;
    reads_at_reset = 0;
    section_errors = 0;
    section_name = "";
    next_superblock = 14'h0100;
    traffic_on = 0;
    traffic_writes = 1;
    traffic_gap_max = 2;
    core_resets = 0;
    zones_lost = 0;
    map_base_value = 40'h12_3450_0000;
    for (int zone = 0; zone < 4096; zone++)
      planned_wp[zone] = 0;
  endfunction

  class bench;

    // WAITING ON THE CLOCKS
    static task automatic clock_edge();
      longint unsigned target;
      target = clk_edges + 1;
      wait (clk_edges >= target);
    endtask

    static task automatic reg_clock_edge();
      longint unsigned target;
      target = reg_edges + 1;
      wait (reg_edges >= target);
    endtask

    // FRONT-END QUEUE
    static function automatic void fe_push(input bit [127:0] data, input bit [7:0] phase = PH_NONE,
                                           input int unsigned gap = 0);
      fe_queue_data.push_back(data);
      fe_queue_phase.push_back(phase);
      fe_queue_gap.push_back(gap);
    endfunction

    static function automatic int unsigned fe_pending();
      return fe_queue_data.size() + (fe_presenting ? 1 : 0);
    endfunction

    static function automatic void fe_clear();
      fe_queue_data.delete();
      fe_queue_phase.delete();
      fe_queue_gap.delete();
    endfunction

    // Raise the queue's head now rather than at the next edge
    static function automatic void fe_present_now();
      fe_present_request = 1;
    endfunction

    // REGISTER HOST
    // With at_once set the request is raised at the call, not at the next falling edge.
    static task automatic csr_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                                     output bit [31:0] rdata, output bit acked, input bit at_once = 0);
      int unsigned ticket;
      csr_issued++;
      ticket = csr_issued;
      csr_queue_write.push_back(write);
      csr_queue_address.push_back(address);
      csr_queue_wdata.push_back(wdata);
      csr_queue_at_once.push_back(at_once);
      wait (csr_finished >= ticket);
      rdata = csr_result_rdata[ticket];
      acked = csr_result_acked[ticket];
      csr_result_rdata.delete(ticket);
      csr_result_acked.delete(ticket);
    endtask


    // REGISTER ACCESS
    static task automatic reg_write(input bit [15:0] address, input bit [31:0] value);
      bit [31:0] unused;
      bit        acked;
      csr_access(1, address, value, unused, acked);
      if (!acked)
        fail($sformatf("register write to %h not acknowledged", address));
    endtask

    static task automatic reg_read(input bit [15:0] address, output bit [31:0] value);
      bit acked;
      csr_access(0, address, 0, value, acked);
      if (!acked)
        fail($sformatf("register read of %h not acknowledged", address));
    endtask

    static task automatic reg_expect(input bit [15:0] address, input bit [31:0] expected, input bit [31:0] mask,
                                     input string what);
      bit [31:0] value;
      reg_read(address, value);
      check((value & mask) == (expected & mask),
            $sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
    endtask

    static task automatic set_enable(input bit enable);
      if (enable)
        fe_enable_low = 0;
      reg_write(REG_CTRL, {31'b0, enable});
      if (!enable)
        fe_enable_low = 1;
    endtask

    static task automatic write_namespace(input int nsid, input bit valid, input bit [11:0] first, input bit [12:0] count);
      reg_write(REG_NS_CFG + 16'(4 * nsid), {valid, 6'b0, count, first});
      set_namespace(nsid, valid, first, count);
    endtask

    static task automatic write_zone(input int zone, input bit type_bit, input bit [2:0] state, input bit [13:0] base,
                                     input bit [18:0] wp);
      bit [38:0] desc;
      desc = make_desc(type_bit, state, base, wp);
      reg_write(REG_ZONE_INDEX, zone);
      reg_write(REG_ZONE_DESC_LO, desc[31:0]);
      if (!desc_hi_known || desc_hi_written != {27'b0, desc[36:32]}) begin
        reg_write(REG_ZONE_DESC_HI, {27'b0, desc[36:32]});
        desc_hi_written = {27'b0, desc[36:32]};
        desc_hi_known = 1;
      end
      reg_write(REG_ZONE_CMD, 32'h2);
      set_zone(zone, type_bit, state, base, wp);
      if (config_refused)
        expect_refused($sformatf("a descriptor write of zone %0d with base %h", zone, base));
      else
        planned_wp[zone] = wp;
    endtask

    static task automatic read_zone(input int zone, output bit [38:0] desc);
      bit [31:0] low;
      bit [31:0] high;
      reg_write(REG_ZONE_INDEX, zone);
      reg_write(REG_ZONE_CMD, 32'h1);
      reg_read(REG_ZONE_DESC_LO, low);
      reg_read(REG_ZONE_DESC_HI, high);
      desc = {high[6:0], low};
      desc_hi_known = 0;
      check(desc[38:37] == parity_of(desc[36:0]),
            $sformatf("zone %0d descriptor %h carries parity %b, expected %b", zone, desc, desc[38:37],
                      parity_of(desc[36:0])));
    endtask

    static task automatic push_superblock(input bit [13:0] superblock);
      reg_write(REG_FREE_SB, {18'b0, superblock});
      push_free(superblock);
      if (config_refused)
        expect_refused($sformatf("a FREE_SB push of superblock %h", superblock));
    endtask

    // A refused write sets ERROR.CFG, which is then cleared
    static task automatic expect_refused(input string what);
      reg_expect(REG_ERROR, 32'h1, 32'h1, $sformatf("ERROR.CFG after %s", what));
      reg_write(REG_ERROR, 32'h1);
    endtask

    static function automatic bit [13:0] fresh_superblock();
      next_superblock++;
      return next_superblock;
    endfunction

    // SECTIONS OF A RUN
    static task automatic section(input string name);
      section_name = name;
      section_errors = errors;
      $display("TEST  [cycle %0d] %s", cycle, name);
    endtask

    static task automatic section_end();
      $display("CHECK %s: %s", section_name, errors == section_errors ? "pass" : "FAIL");
    endtask

    // REQUESTS
    static function automatic bit [31:0] lpage_of(input bit [13:0] zone_in_ns, input bit [17:0] offset);
      return {zone_in_ns, offset};
    endfunction

    static task automatic send(input bit [2:0] opcode, input bit [3:0] nsid, input bit [13:0] zone_in_ns,
                               input bit [17:0] offset, input bit [7:0] phase = PH_NONE, input int unsigned gap = 0);
      fe_push(make_request(opcode, nsid, lpage_of(zone_in_ns, offset)), phase, gap);
    endtask

    // Page of namespace 6 by global page number
    static task automatic send_gpn(input bit [2:0] opcode, input bit [29:0] gpn, input bit [7:0] phase = PH_NONE,
                                   input int unsigned gap = 0);
      send(opcode, NS_ALL, {2'b0, gpn[29:18]}, gpn[17:0], phase, gap);
    endtask

    static task automatic send_raw(input bit [2:0] opcode, input bit [3:0] nsid, input bit [31:0] lpage);
      fe_push(make_request(opcode, nsid, lpage), PH_NONE, 0);
    endtask

    // Conventional page of namespace 0 from a line number (set = line[7:0])
    static task automatic send_conv(input bit [2:0] opcode, input int unsigned line, input int unsigned page,
                                    input bit [7:0] phase = PH_NONE, input int unsigned gap = 0);
      bit [31:0] lpage;
      lpage = 32'(line * 4 + page);
      send(opcode, NS_CONV, 14'(lpage[31:18]), lpage[17:0], phase, gap);
    endtask

    // Write at the planned pointer of a sequential zone of namespace 1
    static task automatic send_seq_write(input int unsigned zone_in_ns, input bit [7:0] phase = PH_NONE,
                                         input int unsigned gap = 0);
      int zone;
      zone = ZONE_SEQ_FIRST + zone_in_ns;
      send(OP_WRITE, NS_SEQ, 14'(zone_in_ns), planned_wp[zone][17:0], phase, gap);
      planned_wp[zone]++;
    endtask

    static task automatic send_append(input int unsigned zone_in_ns, input bit [7:0] phase = PH_NONE,
                                      input int unsigned gap = 0);
      int zone;
      zone = ZONE_SEQ_FIRST + zone_in_ns;
      send(OP_APPEND, NS_SEQ, 14'(zone_in_ns), 18'd0, phase, gap);
      planned_wp[zone]++;
    endtask

    // WAITING
    static task automatic wait_cycles(input int unsigned count);
      repeat (count)
        clock_edge();
    endtask

    static task automatic wait_done(input int unsigned limit = 30000);
      int unsigned waited;
      waited = 0;
      while ((fe_pending() != 0 || outstanding != 0) && waited < limit) begin
        clock_edge();
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("%0d requests still outstanding and %0d queued after %0d cycles", outstanding,
                       fe_pending(), limit));
        show_waiting();
      end
    endtask

    static task automatic wait_reads_in_flight(input int unsigned count, input string what);
      int unsigned waited;
      waited = 0;
      while (dram_reads_in_flight < count && waited < 400) begin
        clock_edge();
        waited++;
      end
      check(dram_reads_in_flight >= count,
            $sformatf("%s: %0d map-line reads outstanding, expected %0d", what, dram_reads_in_flight, count));
    endtask

    static task automatic wait_cursor(input int unsigned expected, input string what);
      bit [31:0]   value;
      int unsigned tries;
      tries = 0;
      do begin
        reg_read(REG_RELOC_CURSOR, value);
        tries++;
      end while (value[16:0] < expected && tries < 40);
      check(value[16:0] == expected, $sformatf("%s: RELOC_CURSOR reads %0d, expected %0d", what, value[16:0], expected));
    endtask

    static task automatic check_open_zones(input string what);
      bit [31:0] value;
      reg_read(REG_STATUS, value);
      check(value[13:8] == open_count,
            $sformatf("%s: STATUS shows %0d open zones, expected %0d", what, value[13:8], open_count));
    endtask

    static task automatic wait_idle();
      bit [31:0] status;
      int unsigned tries;
      wait_done();
      tries = 0;
      do begin
        reg_read(REG_STATUS, status);
        tries++;
      end while (!status[1] && tries < 60);
      check(status[1], $sformatf("STATUS.IDLE stays 0 with no request outstanding (status %h)", status));
      check(dram_reads_in_flight == 0 && dram_writes_open == 0,
            "STATUS.IDLE is 1 while an AXI transfer is outstanding");
    endtask

    static task automatic wait_init_done();
      bit [31:0] status;
      int unsigned tries;
      tries = 0;
      do begin
        reg_read(REG_STATUS, status);
        tries++;
      end while (!status[0] && tries < 100);
      check(status[0], "STATUS.INIT_DONE did not rise after reset");
    endtask

    // Counters and allocator position at rest
    static task automatic check_counters();
      bit [31:0] value;
      longint    next_position;
      reg_read(REG_MISS_COUNT, value);
      check(value == dram_reads_sent - reads_at_reset,
            $sformatf("MISS_COUNT %0d, but %0d map-line reads were sent", value, dram_reads_sent - reads_at_reset));
      if (alloc_count != 0) begin
        check(alloc_count == alloc_top + 1,
              $sformatf("allocator handed out %0d PPAs that are not the first %0d of its order", alloc_count,
                        alloc_count));
        next_position = alloc_top + 1;
        reg_read(REG_ALLOC_POS, value);
        if (next_position % ZONE_PAGES != 0)
          check(value == {free_pushed[next_position / ZONE_PAGES], 18'(next_position % ZONE_PAGES)},
                $sformatf("ALLOC_POS %h after %0d allocations", value, alloc_count));
      end
    endtask

    // Compare the map DRAM with the model for the lines that the bench used
    static task automatic check_dram_lines(input bit [29:0] first_gpn, input int unsigned lines, input string what);
      compare_dram(first_gpn[29:2], lines, what);
    endtask

    // RESETS
    // A pulse of minimum length lasts 8 reg_clk cycles or 32 clk cycles, whichever is longer.
    static function automatic real reset_minimum();
      real by_reg;
      real by_core;
      by_reg = 8.0 * reg_period;
      by_core = 32.0 * clk_period;
      return (by_reg > by_core ? by_reg : by_core) + 0.01;
    endfunction

    static task automatic assert_core_reset();
      tb_rst_n = 0;
      core_resets++;
      zones_lost = zones_to_restore();
      core_reset();
      fe_clear();
      fe_enable_low = 1;
      desc_hi_known = 0;
    endtask

    // Assert the resets at a random point of the current cycle and hold them for length_ns
    static task automatic pulse_reset(input bit core, input bit regs, input real length_ns);
      real core_extra;
      real reg_extra;
      #(real'(urange(10, 4980)) / 1000.0);
      if (core)
        assert_core_reset();
      if (regs)
        tb_reg_rst_n = 0;
      core_extra = real'(urange(0, 3000)) / 1000.0;
      reg_extra = real'(urange(0, 3000)) / 1000.0;
      if (!(core && regs)) begin
        core_extra = 0;
        reg_extra = 0;
      end
      #(length_ns);
      if (core && regs && core_extra > reg_extra) begin
        #(reg_extra);
        tb_reg_rst_n = 1;
        #(core_extra - reg_extra);
        tb_rst_n = 1;
      end else if (core && regs) begin
        #(core_extra);
        tb_rst_n = 1;
        #(reg_extra - core_extra);
        tb_reg_rst_n = 1;
      end else begin
        if (core)
          tb_rst_n = 1;
        if (regs)
          tb_reg_rst_n = 1;
      end
      if (core)
        reads_at_reset = dram_reads_sent;
    endtask

    // BRING-UP AFTER A CORE RESET
    static task automatic configure(input bit push_free_superblocks, input bit enable);
      wait_init_done();
      reg_write(REG_MAP_BASE_LO, map_base_value[31:0]);
      reg_write(REG_MAP_BASE_HI, {24'b0, map_base_value[39:32]});
      map_base = map_base_value;
      write_namespace(NS_CONV, 1, 12'd0, 13'd2);
      write_namespace(NS_SEQ, 1, 12'(ZONE_SEQ_FIRST), 13'(seq_zone_count));
      write_namespace(NS_RELOC, 1, 12'd8, 13'd4);
      write_namespace(NS_MIXED, 1, 12'd12, 13'd2);
      write_namespace(NS_SPARE, 1, 12'd14, 13'd8);
      write_namespace(NS_ALL, 1, 12'd0, 13'd4096);
      if (push_free_superblocks) begin
        push_superblock(fresh_superblock());
        push_superblock(fresh_superblock());
      end
      if (enable)
        set_enable(1);
    endtask

    // Zones whose descriptor a core reset leaves stale, the open ones and those with a change in flight
    static function automatic bit [4095:0] zones_to_restore();
      bit [4095:0] result;
      result = 0;
      for (int zone = 0; zone < 4096; zone++)
        result[zone] = zone_open[zone];
      foreach (requests[id])
        if (!requests[id].done && requests[id].moves_wp)
          result[requests[id].zone] = 1;
      return result;
    endfunction

    // Firmware restores them from the completions it has seen
    static task automatic restore_zones();
      for (int zone = 0; zone < 4096; zone++)
        if (zones_lost[zone])
          write_zone(zone, 1'b1, restore_state(zone), zone_base[zone], zone_wp_done[zone]);
      zones_lost = 0;
    endtask

    static task automatic power_up(input int unsigned sequential_zones, input bit push_free_superblocks);
      real hold;
      seq_zone_count = sequential_zones;
      tb_rst_n = 0;
      tb_reg_rst_n = 0;
      hold = reset_minimum() + real'(urange(0, 20000)) / 1000.0;
      #(hold);
      if (chance(50)) begin
        #(real'(urange(0, 7000)) / 1000.0);
        tb_rst_n = 1;
        #(real'(urange(0, 7000)) / 1000.0);
        tb_reg_rst_n = 1;
      end else begin
        #(real'(urange(0, 7000)) / 1000.0);
        tb_reg_rst_n = 1;
        #(real'(urange(0, 7000)) / 1000.0);
        tb_rst_n = 1;
      end
      reads_at_reset = dram_reads_sent;

      // The first accesses follow the release at once
      send_conv(OP_READ, 3, 1);
      fe_present_now();
      begin
        bit [31:0] id_value;
        bit        acked;
        csr_access(0, REG_ID, 0, id_value, acked, 1);
        check(acked && id_value == ID_VALUE, $sformatf("ID reads %h after power-up", id_value));
      end

      configure(push_free_superblocks, 0);
      for (int zone = 0; zone < 2; zone++)
        write_zone(zone, 1'b0, ZS_EMPTY, 14'd0, 19'd0);
      for (int zone = 8; zone < 12; zone++)
        write_zone(zone, 1'b0, ZS_EMPTY, 14'd0, 19'd0);
      write_zone(12, 1'b1, ZS_EMPTY, 14'h0800 + 14'd12, 19'd0);
      for (int zone = 13; zone < 22; zone++)
        write_zone(zone, 1'b0, ZS_EMPTY, 14'd0, 19'd0);
      for (int zone = ZONE_SEQ_FIRST; zone < ZONE_SEQ_FIRST + int'(sequential_zones); zone++)
        write_zone(zone, 1'b1, ZS_EMPTY, 14'h0800 + 14'(zone), 19'd0);
      set_enable(1);
    endtask

    // Read every page of a range of conventional lines of namespace 0 and wait
    static task automatic warm_lines(input int unsigned first_line, input int unsigned count, input int unsigned stride = 1);
      for (int unsigned index = 0; index < count; index++)
        send_conv(OP_READ, first_line + index * stride, 0);
      wait_done();
    endtask

    // FIGURES
    static function automatic int unsigned rate_of(input int phase);
      if (phase_done[phase] < 2 || phase_last[phase] == phase_first[phase])
        return 0;
      return int'(1000 * longint'(phase_done[phase] - 1) / longint'(phase_last[phase] - phase_first[phase]));
    endfunction

    // RELOCATION AS FIRMWARE RUNS IT
    static task automatic start_reloc(input int zone, input bit to_seq, input bit [13:0] dest, input int unsigned lines);
      reg_write(REG_RELOC_ZONE, {15'b0, to_seq, 4'b0, 12'(zone)});
      reg_write(REG_RELOC_DEST, {18'b0, dest});
      reg_write(REG_RELOC_LINES, lines);
      reloc_begin(12'(zone), to_seq, dest, lines);
      if (config_refused) begin
        reg_write(REG_RELOC_CTRL, 32'h1);
        expect_refused($sformatf("START of a conversion of zone %0d to destination %h", zone, dest));
        return;
      end
      dram_reloc_running = 1;
      reloc_starting = 1;
      reg_write(REG_RELOC_CTRL, 32'h1);
      reloc_starting = 0;
    endtask

    static task automatic finish_reloc();
      bit [31:0]   status;
      int unsigned tries;
      int unsigned waited;
      tries = 0;
      do begin
        reg_read(REG_STATUS, status);
        tries++;
      end while (status[3] && tries < 600);
      check(!status[3], $sformatf("conversion of zone %0d did not end", reloc_zone));
      reg_expect(REG_RELOC_CTRL, 0, 32'h1, "RELOC_CTRL.START after the end");
      reg_expect(REG_RELOC_CURSOR, reloc_lines, 32'h1_FFFF, "RELOC_CURSOR after the end");
      waited = 0;
      while (copy_expected.size() != 0 && waited < 3000) begin
        clock_edge();
        waited++;
      end
      reloc_end();
      dram_reloc_running = 0;
    endtask

    static task automatic check_zone_desc(input int zone, input bit [38:0] expected, input bit [38:0] mask,
                                          input string what);
      bit [38:0] desc;
      read_zone(zone, desc);
      check((desc & mask) == (expected & mask),
            $sformatf("%s: zone %0d descriptor %h, expected %h under mask %h", what, zone, desc, expected, mask));
    endtask

    static task automatic run_flush();
      bit [31:0]   value;
      int unsigned tries;
      reg_write(REG_CTRL, 32'h2);
      tries = 0;
      do begin
        reg_read(REG_CTRL, value);
        tries++;
      end while (value[1] && tries < 400);
      check(!value[1], "FLUSH did not finish");
      reg_expect(REG_STATUS, 0, 32'h4, "STATUS.FLUSH_BUSY after FLUSH");
      flush_done();
    endtask

    // Random request over a small set of lines and zones
    static task automatic random_request(input int unsigned line_count, input int unsigned set_count,
                                         input bit allow_writes, input int unsigned gap_max);
      int unsigned choice;
      int unsigned line;
      int unsigned zone_in_ns;
      int unsigned gap;
      gap = urange(0, gap_max);
      choice = urange(0, 99);
      line = (urange(0, set_count - 1) + 32) + 256 * urange(0, line_count / set_count - 1);
      zone_in_ns = urange(0, 3);
      if (choice < 40)
        send_conv(OP_READ, line, urange(0, 3), PH_NONE, gap);
      else if (choice < 62 && allow_writes)
        send_conv(OP_WRITE, line, urange(0, 3), PH_NONE, gap);
      else if (choice < 66 && allow_writes)
        send_conv(OP_TRIM, line, urange(0, 3), PH_NONE, gap);
      else if (choice < 80)
        send_append(zone_in_ns, PH_NONE, gap);
      else if (choice < 94)
        send(OP_READ, NS_SEQ, 14'(zone_in_ns), 18'(urange(0, planned_wp[ZONE_SEQ_FIRST + zone_in_ns] + 3)), PH_NONE, gap);
      else if (choice < 97)
        send(OP_WRITE, NS_SEQ, 14'(zone_in_ns), 18'(planned_wp[ZONE_SEQ_FIRST + zone_in_ns] + urange(0, 1)), PH_NONE, gap);
      else if (choice < 98)
        send(OP_ZRESET, NS_SEQ, 14'(urange(2, 5)), 18'd0, PH_NONE, gap);
      else if (choice < 99)
        send(OP_FINISH, NS_SEQ, 14'(urange(2, 5)), 18'd0, PH_NONE, gap);
      else
        send(3'(urange(6, 7)), NS_CONV, 14'd0, 18'(line * 4), PH_NONE, gap);
    endtask

    static task automatic background_traffic();
      while (traffic_on) begin
        if (tb_rst_n && fe_pending() < 6)
          random_request(48, 16, traffic_writes, traffic_gap_max);
        clock_edge();
      end
    endtask

    // WORKLOAD TEST
    // Phases of one kind of request give the figures, then mixed traffic gives the power activity.
    static task automatic test_workload();
      bit [31:0]   hits_before;
      bit [31:0]   hits_after;
      int unsigned zone_in_ns;
      int unsigned rate_hit;
      int unsigned rate_zone;
      int unsigned rate_append;
      int unsigned rate_write;
      int unsigned latency_hit;
      int unsigned latency_zone;

      power_up(10, 1);
      be_ready_percent = 100;

      section("warm 64 map lines");
      warm_lines(0, 64);
      section_end();

      section("F1 and F2: read hits at full rate");
      reg_read(REG_HIT_COUNT, hits_before);
      for (int index = 0; index < 2400; index++)
        send_conv(OP_READ, urange(0, 63), urange(0, 3), PH_HIT);
      wait_done();
      reg_read(REG_HIT_COUNT, hits_after);
      check(hits_after - hits_before == 2400,
            $sformatf("HIT_COUNT rose by %0d over 2400 read hits", hits_after - hits_before));
      section_end();

      section("zone-mapped writes and reads at full rate");
      for (int index = 0; index < 2000; index++) begin
        zone_in_ns = index % 8;
        if (index % 2 == 0 || planned_wp[ZONE_SEQ_FIRST + zone_in_ns] == 0)
          send_seq_write(zone_in_ns, PH_ZONE);
        else
          send(OP_READ, NS_SEQ, 14'(zone_in_ns), 18'(urange(0, planned_wp[ZONE_SEQ_FIRST + zone_in_ns] - 1)), PH_ZONE);
      end
      wait_done();
      section_end();

      section("appends to one zone at full rate");
      for (int index = 0; index < 2000; index++)
        send_append(8, PH_APPEND);
      wait_done();
      section_end();

      section("conventional write hits, sequential stream (R1)");
      for (int index = 0; index < 1200; index++)
        send_conv(OP_WRITE, (index / 4) % 64, index % 4, PH_CONV_WRITE);
      wait_done();
      section_end();

      section("F11: misses in flight");
      dram_read_latency_min = 60;
      dram_read_latency_max = 100;
      dram_ar_ready_percent = 100;
      for (int index = 0; index < 400; index++)
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * (index * 3 % 1024) + urange(0, 3)), PH_MISS);
      wait_done();
      section_end();

      section("F3: back-end stalls under full-rate read hits");
      be_ready_percent = 50;
      for (int index = 0; index < 1500; index++)
        send_conv(OP_READ, urange(0, 63), urange(0, 3));
      wait_done();
      be_ready_percent = 100;
      section_end();

      section("sustained mixed traffic");
      dram_read_latency_min = 3;
      dram_read_latency_max = 40;
      dram_ar_ready_percent = 80;
      be_ready_percent = 95;
      for (int index = 0; index < 6000; index++) begin
        case (urange(0, 9))
          0, 1, 2: send_conv(OP_READ, urange(0, 127), urange(0, 3));
          3:       send_conv(OP_WRITE, urange(0, 95), urange(0, 3));
          4:       send(OP_READ, NS_CONV, 14'd1, 18'(urange(0, 4095)));
          5:       send_append(urange(0, 7));
          6:       send(OP_READ, NS_SEQ, 14'(urange(0, 8)), 18'(urange(0, 300)));
          7:       send_conv(urange(0, 7) == 0 ? OP_TRIM : OP_READ, urange(0, 63), urange(0, 3));
          default: send(OP_READ, NS_SEQ, 14'd8, 18'(urange(0, 1999)));
        endcase
      end
      wait_done();
      be_ready_percent = 100;
      wait_idle();
      check_counters();
      section_end();

      section("FLUSH writes back every dirty line");
      set_enable(0);
      wait_idle();
      run_flush();
      check_dram_lines({12'd0, 18'd0}, 128, "after FLUSH");
      check_dram_lines({12'd1, 18'd0}, 1024, "after FLUSH");
      section_end();

      rate_hit = rate_of(PH_HIT);
      rate_zone = rate_of(PH_ZONE);
      rate_append = rate_of(PH_APPEND);
      rate_write = rate_of(PH_CONV_WRITE);
      latency_hit = phase_latency_max[PH_HIT];
      latency_zone = phase_latency_max[PH_ZONE] > phase_latency_max[PH_APPEND] ?
                     phase_latency_max[PH_ZONE] : phase_latency_max[PH_APPEND];
      $display("FIGURE read_hit_pages_per_kcycle %0d", rate_hit);
      $display("FIGURE zone_pages_per_kcycle %0d", rate_zone);
      $display("FIGURE same_zone_append_pages_per_kcycle %0d", rate_append);
      $display("FIGURE conv_write_pages_per_kcycle %0d", rate_write);
      $display("FIGURE misses_in_flight_max %0d", dram_reads_in_flight_max);
      $display("FIGURE hit_latency_cycles %0d", latency_hit);
      $display("FIGURE zone_latency_cycles %0d", latency_zone);
      check(rate_hit >= 990, "read hits below 990 per 1,000 cycles");
      check(rate_zone >= 990, "zone-mapped pages below 990 per 1,000 cycles");
      check(rate_append >= 990, "appends to one zone below 990 per 1,000 cycles");
      check(rate_write >= 495, "conventional write hits below 495 per 1,000 cycles");
      check(dram_reads_in_flight_max >= 8, "fewer than 8 map-line reads were ever outstanding");
      check(latency_hit <= 7, "a read hit took more than 7 cycles");
      check(latency_zone <= 7, "a zone-mapped request took more than 7 cycles");
    endtask

    // CACHE TEST
    static task automatic test_cache();
      int unsigned count_before;
      int unsigned line;
      int unsigned set;
      bit [31:0]   hits_before;
      bit [31:0]   hits_after;

      power_up(8, 1);
      be_ready_percent = 100;
      warm_lines(0, 40);

      section("R1 and S4: write then read or write of one line, back to back");
      for (int gap = 0; gap < 4; gap++) begin
        for (int pattern = 0; pattern < 8; pattern++) begin
          line = gap * 8 + pattern;
          case (pattern)
            0: begin
              send_conv(OP_WRITE, line, 0);
              send_conv(OP_READ, line, 0, PH_NONE, gap);
            end
            1: begin
              send_conv(OP_WRITE, line, 0);
              send_conv(OP_WRITE, line, 1, PH_NONE, gap);
              send_conv(OP_READ, line, 0);
              send_conv(OP_READ, line, 1);
            end
            2: begin
              send_conv(OP_WRITE, line, 0);
              send_conv(OP_READ, line, 1, PH_NONE, gap);
            end
            3: begin
              send_conv(OP_WRITE, line, 2);
              send_conv(OP_WRITE, line, 2, PH_NONE, gap);
              send_conv(OP_READ, line, 2);
            end
            4: begin
              send_conv(OP_READ, line, 0);
              send_conv(OP_WRITE, line, 0, PH_NONE, gap);
              send_conv(OP_READ, line, 0, PH_NONE, gap);
            end
            5: begin
              for (int page = 0; page < 4; page++)
                send_conv(OP_WRITE, line, page, PH_NONE, gap);
              for (int page = 0; page < 4; page++)
                send_conv(OP_READ, line, page);
            end
            6: begin
              send_conv(OP_TRIM, line, 3);
              send_conv(OP_READ, line, 3, PH_NONE, gap);
              send_conv(OP_WRITE, line, 3);
              send_conv(OP_READ, line, 3, PH_NONE, gap);
            end
            default: begin
              send_conv(OP_WRITE, line, 1);
              send_conv(OP_READ, line, 1);
              send_conv(OP_READ, line, 1);
              send_conv(OP_WRITE, line, 1, PH_NONE, gap);
              send_conv(OP_READ, line, 1);
            end
          endcase
        end
        wait_done();
      end
      for (int index = 0; index < 32; index++)
        for (int page = 0; page < 4; page++)
          send_conv(OP_READ, index, page);
      wait_done();
      for (int gap = 0; gap < 4; gap++) begin
        send_conv(OP_WRITE, 32 + gap, 0);
        send_conv(OP_READ, 36 + gap, 0, PH_NONE, gap);
        send_conv(OP_READ, 32 + gap, 0, PH_NONE, gap);
      end
      wait_done();
      section_end();

      section("R2: four misses to one line send one map-line read");
      for (int index = 0; index < 8; index++) begin
        count_before = dram_reads_sent;
        for (int page = 0; page < 4; page++)
          send_conv(OP_READ, 100 + index, page);
        wait_done();
        check(dram_reads_sent - count_before == 1,
              $sformatf("%0d map-line reads for four misses to one line", dram_reads_sent - count_before));
      end
      count_before = dram_reads_sent;
      for (int page = 0; page < 4; page++)
        for (int index = 0; index < 8; index++)
          send_conv(OP_READ, 110 + index, page);
      wait_done();
      check(dram_reads_sent - count_before == 8,
            $sformatf("%0d map-line reads for 32 misses to 8 lines", dram_reads_sent - count_before));
      for (int index = 0; index < 8; index++) begin
        send_conv(OP_WRITE, 110 + index, index % 4);
        for (int page = 0; page < 4; page++)
          send_conv(OP_READ, 110 + index, page);
      end
      wait_done();
      section_end();

      section("R3: fill landing on the set of a write in flight");
      dram_read_latency_min = 0;
      dram_read_latency_max = 0;
      dram_ar_ready_percent = 100;
      for (int offset = -6; offset < 10; offset++) begin
        set = 128 + offset + 6;
        for (int way = 0; way < 4; way++)
          send_conv(OP_READ, set + 256 * way, 0);
        wait_done();
        dram_hold_reads = 1;
        count_before = dram_reads_sent;
        send_conv(OP_READ, set + 1024, 1);
        while (dram_reads_sent == count_before)
          clock_edge();
        if (offset < 0) begin
          for (int way = 0; way < 4; way++)
            send_conv(OP_WRITE, set + 256 * way, way);
          wait_cycles(-offset);
          dram_hold_reads = 0;
        end else begin
          dram_hold_reads = 0;
          wait_cycles(offset);
          for (int way = 0; way < 4; way++)
            send_conv(OP_WRITE, set + 256 * way, way);
        end
        wait_done();
        for (int way = 0; way < 5; way++)
          for (int page = 0; page < 4; page++)
            send_conv(OP_READ, set + 256 * way, page);
        wait_done();
      end
      section_end();

      section("S1: read of a line whose eviction write is outstanding");
      for (int offset = -4; offset < 8; offset++) begin
        set = 160 + offset + 4;
        for (int way = 0; way < 4; way++)
          send_conv(OP_WRITE, set + 256 * way, 0);
        wait_done();
        dram_hold_eviction_writes = 1;
        dram_hold_reads = 1;
        count_before = dram_reads_sent;
        send_conv(OP_READ, set + 1024, 0);
        while (dram_reads_sent == count_before)
          clock_edge();
        if (offset < 0) begin
          for (int way = 0; way < 4; way++)
            send_conv(OP_READ, set + 256 * way, 0);
          wait_cycles(-offset);
          dram_hold_reads = 0;
        end else begin
          dram_hold_reads = 0;
          wait_cycles(offset);
          for (int way = 0; way < 4; way++)
            send_conv(OP_READ, set + 256 * way, 0);
        end
        wait_cycles(120);
        dram_hold_eviction_writes = 0;
        wait_done();
        for (int way = 0; way < 5; way++)
          for (int page = 0; page < 4; page++)
            send_conv(OP_READ, set + 256 * way, page);
        wait_done();
      end
      dram_read_latency_min = 3;
      dram_read_latency_max = 30;
      dram_ar_ready_percent = 70;
      section_end();

      section("HIT_COUNT and MISS_COUNT");
      wait_idle();
      check_counters();
      reg_read(REG_HIT_COUNT, hits_before);
      for (int index = 0; index < 100; index++)
        send_conv(OP_READ, index % 32, urange(0, 3));
      wait_done();
      reg_read(REG_HIT_COUNT, hits_after);
      check(hits_after - hits_before == 100,
            $sformatf("HIT_COUNT rose by %0d over 100 read hits", hits_after - hits_before));
      section_end();

      section("R3, model trace: FLUSH after the fills on the sets of writes in flight");
      set_enable(0);
      wait_idle();
      run_flush();
      check_dram_lines({12'd0, 18'd0}, 1280, "after FLUSH");
      set_enable(1);
      section_end();

      section("random traffic on four sets of eight lines, random stalls everywhere");
      be_ready_percent = 70;
      dram_ar_ready_percent = 60;
      dram_aw_ready_percent = 50;
      dram_w_ready_percent = 50;
      dram_read_latency_min = 1;
      dram_read_latency_max = 60;
      dram_write_latency_min = 1;
      dram_write_latency_max = 60;
      for (int index = 0; index < 3000; index++)
        random_request(32, 4, 1, 2);
      wait_done();
      be_ready_percent = 100;
      set_enable(0);
      wait_idle();
      run_flush();
      check_dram_lines({12'd0, 18'd0}, 2048, "after FLUSH");
      check_counters();
      set_enable(1);
      section_end();
    endtask

    // ZONE TEST
    static task automatic test_zones();
      bit [31:0]   value;
      bit [31:0]   saved;
      int unsigned count_before;
      int unsigned needed;

      power_up(36, 0);
      be_ready_percent = 90;

      section("register file");
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      reg_expect(REG_CTRL, 32'h1, 32'h3, "CTRL with ENABLE set");
      reg_expect(REG_STATUS, 32'h3, 32'h3, "STATUS.INIT_DONE and IDLE at rest");
      reg_expect(REG_ERROR, 32'h0, 32'h7, "ERROR after power-up");
      reg_expect(16'h0018, 32'h0, 32'hFFFF_FFFF, "unlisted address");
      reg_write(16'h0018, 32'hFFFF_FFFF);
      reg_expect(16'h0018, 32'h0, 32'hFFFF_FFFF, "unlisted address after a write");
      reg_expect(16'h0300, 32'h0, 32'hFFFF_FFFF, "unlisted address");
      reg_expect(REG_MAP_BASE_HI, {24'b0, map_base_value[39:32]}, 32'hFFFF_FFFF, "MAP_BASE_HI");
      reg_write(REG_MAP_BASE_LO, map_base_value[31:0] | 32'hF);
      reg_expect(REG_MAP_BASE_LO, map_base_value[31:0], 32'hFFFF_FFFF, "MAP_BASE_LO bits 3:0");
      reg_expect(REG_ALLOC_POS, 32'hFFFC_0000, 32'hFFFC_0000, "ALLOC_POS before any superblock");
      reg_expect(REG_NS_CFG + 4 * NS_SEQ, {1'b1, 6'b0, 13'd36, 12'(ZONE_SEQ_FIRST)}, 32'hFFFF_FFFF, "NS_CFG");
      reg_expect(REG_NS_CFG + 4 * NS_ABSENT, 32'h0, 32'hFFFF_FFFF, "NS_CFG of an unused namespace");
      reg_write(REG_RELOC_ZONE, 32'hFFFF_FFFF);
      reg_expect(REG_RELOC_ZONE, 32'h0001_0FFF, 32'hFFFF_FFFF, "RELOC_ZONE");
      reg_write(REG_RELOC_DEST, 32'hFFFF_FFFF);
      reg_expect(REG_RELOC_DEST, 32'h0000_3FFF, 32'hFFFF_FFFF, "RELOC_DEST");
      reg_write(REG_RELOC_LINES, 32'hFFFF_FFFF);
      reg_expect(REG_RELOC_LINES, 32'h0001_FFFF, 32'hFFFF_FFFF, "RELOC_LINES");
      reg_write(REG_ZONE_INDEX, 32'hFFFF_FFFF);
      reg_expect(REG_ZONE_INDEX, 32'h0000_0FFF, 32'hFFFF_FFFF, "ZONE_INDEX");

      set_enable(0);
      namespace_registers();
      write_zone(60, 1'b1, ZS_CLOSED, 14'h0123, 19'd8);
      reg_write(REG_ZONE_INDEX, 32'd60);
      reg_write(REG_ZONE_DESC_LO, make_desc(1'b1, ZS_EMPTY, 14'h0321, 19'd0) & 39'hFFFF_FFFF);
      reg_write(REG_ZONE_CMD, 32'h3);
      reg_expect(REG_ZONE_DESC_LO, make_desc(1'b1, ZS_EMPTY, 14'h0321, 19'd0) & 39'hFFFF_FFFF, 32'hFFFF_FFFF,
                 "ZONE_DESC_LO after a ZONE_CMD with both bits");
      set_zone(60, 1'b1, ZS_EMPTY, 14'h0321, 19'd0);
      planned_wp[60] = 0;
      check_zone_desc(60, stored_desc[60], 39'h7F_FFFF_FFFF, "descriptor after a ZONE_CMD with both bits");
      reg_write(REG_RELOC_ZONE, 32'h0001_0000 | 32'd13);
      reg_write(REG_RELOC_LINES, 32'd1);
      reg_write(REG_RELOC_CTRL, 32'h1);
      reg_expect(REG_RELOC_CTRL, 32'h0, 32'h1, "RELOC_CTRL.START written with ENABLE 0");
      reg_expect(REG_STATUS, 32'h0, 32'h8, "STATUS.RELOC_BUSY after START with ENABLE 0");
      expect_refused("START to sequential with RELOC_DEST 0x3FFF, written with ENABLE 0");
      set_enable(1);

      reg_read(REG_NS_CFG + 4 * NS_CONV, saved);
      reg_write(REG_NS_CFG + 4 * NS_CONV, 32'h0);
      reg_expect(REG_NS_CFG + 4 * NS_CONV, saved, 32'hFFFF_FFFF, "NS_CFG written with ENABLE 1");
      reg_expect(REG_ERROR, 32'h1, 32'h1, "ERROR.CFG after a write that needs ENABLE low");
      reg_write(REG_ERROR, 32'h1);
      reg_expect(REG_ERROR, 32'h0, 32'h7, "ERROR after writing 1 to CFG");
      reg_write(REG_ZONE_INDEX, 32'd13);
      reg_write(REG_ZONE_DESC_LO, 32'h5);
      reg_write(REG_ZONE_CMD, 32'h2);
      desc_hi_known = 0;
      reg_expect(REG_ERROR, 32'h1, 32'h1, "ERROR.CFG after a descriptor write with ENABLE 1");
      reg_write(REG_ERROR, 32'h1);
      check_zone_desc(13, stored_desc[13], 39'h7F_FFFF_FFFF, "descriptor write with ENABLE 1 ignored");
      section_end();

      section("open-zone table holding each zone and its complement");
      open_zone_sets();
      section_end();

      section("superblock 0x3FFF refused as FREE_SB, sequential base and RELOC_DEST");
      reserved_superblock();
      section_end();

      section("status NO_SPACE");
      count_before = status_seen[ST_NO_SPACE];
      send_conv(OP_WRITE, 5, 1);
      send_conv(OP_READ, 5, 1);
      wait_done();
      check(status_seen[ST_NO_SPACE] == count_before + 1, "a write with no superblock did not complete with NO_SPACE");
      reg_expect(REG_ERROR, 32'h4, 32'h4, "ERROR.NO_SPACE");
      reg_write(REG_ERROR, 32'h4);
      reg_expect(REG_ERROR, 32'h0, 32'h4, "ERROR.NO_SPACE after writing 1");
      section_end();

      section("free queue holds 16 superblocks");
      for (int index = 0; index < 16; index++)
        push_superblock(fresh_superblock());
      reg_write(REG_FREE_SB, 32'h3FFE);
      reg_write(REG_FREE_SB, 32'h3FFD);
      reg_read(REG_STATUS, value);
      check(value[20:16] == 16, $sformatf("STATUS shows %0d free-queue entries after 18 pushes", value[20:16]));
      send_conv(OP_WRITE, 5, 1);
      send_conv(OP_READ, 5, 1);
      wait_done();
      check_counters();
      section_end();

      section("status RANGE");
      count_before = status_seen[ST_RANGE];
      for (int opcode = 0; opcode < 6; opcode++)
        send_raw(3'(opcode), NS_ABSENT, rand32());
      send_raw(OP_READ, NS_CONV, {14'd2, 18'd5});
      send_raw(OP_WRITE, NS_SEQ, {14'd36, 18'd0});
      send_raw(OP_READ, NS_SEQ, {14'h2000, 18'd0});
      send_raw(OP_APPEND, 4'd15, 32'h0);
      wait_done();
      check(status_seen[ST_RANGE] == count_before + 10, "requests outside every namespace did not all give RANGE");
      section_end();

      section("status INVALID");
      count_before = status_seen[ST_INVALID];
      send_raw(3'd6, NS_CONV, 32'd20);
      send_raw(3'd7, NS_CONV, 32'd21);
      send_raw(3'd6, NS_SEQ, 32'd0);
      send_raw(3'd7, NS_SEQ, {14'd3, 18'd9});
      send(OP_APPEND, NS_CONV, 14'd0, 18'd0);
      send(OP_ZRESET, NS_CONV, 14'd0, 18'd0);
      send(OP_FINISH, NS_CONV, 14'd1, 18'd40);
      send(OP_TRIM, NS_SEQ, 14'd0, 18'd0);
      send(OP_APPEND, NS_SEQ, 14'd0, 18'd5);
      wait_done();
      check(status_seen[ST_INVALID] == count_before + 9, "invalid requests did not all give INVALID");
      section_end();

      section("status ZONE_STATE");
      set_enable(0);
      write_zone(ZONE_SEQ_FIRST + 1, 1'b1, ZS_FULL, 14'h0800 + 14'd17, 19'(ZONE_PAGES));
      write_zone(ZONE_SEQ_FIRST + 2, 1'b1, ZS_READ_ONLY, 14'h0800 + 14'd18, 19'd10);
      write_zone(ZONE_SEQ_FIRST + 3, 1'b1, ZS_OFFLINE, 14'h0800 + 14'd19, 19'd0);
      set_enable(1);
      count_before = status_seen[ST_ZONE_STATE];
      send(OP_WRITE, NS_SEQ, 14'd1, 18'd0);
      send(OP_APPEND, NS_SEQ, 14'd1, 18'd0);
      send(OP_WRITE, NS_SEQ, 14'd2, 18'd10);
      send(OP_APPEND, NS_SEQ, 14'd2, 18'd0);
      send(OP_WRITE, NS_SEQ, 14'd3, 18'd0);
      send(OP_APPEND, NS_SEQ, 14'd3, 18'd0);
      send(OP_READ, NS_SEQ, 14'd3, 18'd0);
      send(OP_ZRESET, NS_SEQ, 14'd2, 18'd0);
      send(OP_FINISH, NS_SEQ, 14'd2, 18'd0);
      send(OP_ZRESET, NS_SEQ, 14'd3, 18'd0);
      send(OP_FINISH, NS_SEQ, 14'd3, 18'd0);
      send(OP_READ, NS_SEQ, 14'd2, 18'd5);
      send(OP_READ, NS_SEQ, 14'd2, 18'd12);
      send(OP_READ, NS_SEQ, 14'd1, 18'd1000);
      send(OP_ZRESET, NS_SEQ, 14'd1, 18'd0);
      send(OP_WRITE, NS_SEQ, 14'd1, 18'd0);
      send(OP_READ, NS_SEQ, 14'd1, 18'd0);
      send(OP_READ, NS_SEQ, 14'd1, 18'd1000);
      send(OP_FINISH, NS_SEQ, 14'd0, 18'd0);
      send(OP_APPEND, NS_SEQ, 14'd0, 18'd0);
      send(OP_READ, NS_SEQ, 14'd0, 18'd77);
      wait_done();
      check(status_seen[ST_ZONE_STATE] == count_before + 12, "requests to FULL, READ_ONLY or OFFLINE zones did not all give ZONE_STATE");
      section_end();

      section("status WRITE_POINTER");
      count_before = status_seen[ST_WRITE_POINTER];
      send(OP_WRITE, NS_SEQ, 14'd4, 18'd0);
      send(OP_WRITE, NS_SEQ, 14'd4, 18'd1);
      send(OP_WRITE, NS_SEQ, 14'd4, 18'd2);
      send(OP_WRITE, NS_SEQ, 14'd4, 18'd5);
      send(OP_WRITE, NS_SEQ, 14'd4, 18'd1);
      send(OP_WRITE, NS_SEQ, 14'd4, 18'd3);
      send(OP_WRITE, NS_SEQ, 14'd4, 18'd3);
      send(OP_READ, NS_SEQ, 14'd4, 18'd3);
      send(OP_READ, NS_SEQ, 14'd4, 18'd4);
      wait_done();
      check(status_seen[ST_WRITE_POINTER] == count_before + 3, "writes away from the pointer did not all give WRITE_POINTER");
      section_end();

      section("status TOO_MANY_OPEN");
      count_before = status_seen[ST_TOO_MANY_OPEN];
      needed = OPEN_MAX - open_count;
      for (int index = 0; index < int'(needed); index++)
        send_append(5 + index);
      send_append(5 + needed);
      send_seq_write(5);
      wait_done();
      check(status_seen[ST_TOO_MANY_OPEN] == count_before + 1, "the append that opens a 33rd zone did not give TOO_MANY_OPEN");
      reg_read(REG_STATUS, value);
      check(value[13:8] == 32, $sformatf("STATUS shows %0d open zones, expected 32", value[13:8]));
      send(OP_FINISH, NS_SEQ, 14'd5, 18'd0);
      wait_done();
      reg_read(REG_STATUS, value);
      check(value[13:8] == 31, $sformatf("STATUS shows %0d open zones, expected 31", value[13:8]));
      send_append(5 + needed);
      wait_done();
      section_end();

      section("open-zone entry of a zone that fills, against appends that open another zone");
      send(OP_FINISH, NS_SEQ, 14'(5 + needed), 18'd0);
      wait_done();
      retire_window(RETIRE_CYCLES + 2);
      section_end();

      section("zone reset and finish in arrival order with appends and reads");
      for (int index = 0; index < 5; index++)
        send_append(6);
      send(OP_ZRESET, NS_SEQ, 14'd6, 18'd0);
      for (int index = 0; index < 3; index++)
        send_append(6);
      for (int page = 0; page < 6; page++)
        send(OP_READ, NS_SEQ, 14'd6, 18'(page));
      send(OP_FINISH, NS_SEQ, 14'd6, 18'd0);
      send(OP_READ, NS_SEQ, 14'd6, 18'd100);
      send_append(6);
      send(OP_ZRESET, NS_SEQ, 14'd6, 18'd0);
      send_append(6);
      send(OP_READ, NS_SEQ, 14'd6, 18'd0);
      send(OP_FINISH, NS_SEQ, 14'd6, 18'd0);
      wait_done();
      section_end();

      section("F10: a zone whose last page was just written, while fills hold the cache path");
      set_enable(0);
      write_zone(ZONE_SEQ_FIRST + 6, 1'b1, ZS_CLOSED, 14'h0800 + 14'(ZONE_SEQ_FIRST + 6), 19'(ZONE_PAGES - 2));
      set_enable(1);
      send(OP_FINISH, NS_SEQ, 14'd35, 18'd0);
      for (int index = 0; index < 16; index++)
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * (900 + index)));
      send_append(6);
      send(OP_WRITE, NS_SEQ, 14'd6, 18'(ZONE_PAGES - 1));
      send_append(6);
      send(OP_WRITE, NS_SEQ, 14'd6, 18'(ZONE_PAGES - 1));
      send(OP_READ, NS_SEQ, 14'd6, 18'(ZONE_PAGES - 1));
      for (int index = 0; index < 16; index++)
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * (920 + index)));
      wait_done();
      check_zone_desc(ZONE_SEQ_FIRST + 6, make_desc(1'b1, ZS_FULL, 14'h0800 + 14'(ZONE_SEQ_FIRST + 6), 19'(ZONE_PAGES)),
                      39'h7F_FFFF_FFFF, "zone filled by its last writes");
      wait_cycles(20);
      check_open_zones("after a zone filled up");
      section_end();

      section("status ZONE_BUSY during a conversion to conventional");
      count_before = status_seen[ST_ZONE_BUSY];
      for (int index = 0; index < 200; index++)
        send(OP_APPEND, NS_MIXED, 14'd0, 18'd0);
      wait_done();
      dram_write_latency_min = 15;
      dram_write_latency_max = 30;
      dram_hold_reloc_writes = 1;
      start_reloc(12, 0, 14'd0, 64);
      wait_cycles(40);
      send(OP_APPEND, NS_MIXED, 14'd0, 18'd0);
      send(OP_WRITE, NS_MIXED, 14'd0, 18'd200);
      send(OP_WRITE, NS_MIXED, 14'd0, 18'd100);
      send(OP_ZRESET, NS_MIXED, 14'd0, 18'd0);
      send(OP_FINISH, NS_MIXED, 14'd0, 18'd0);
      send(OP_READ, NS_MIXED, 14'd0, 18'd150);
      send(OP_READ, NS_MIXED, 14'd0, 18'd200);
      wait_cycles(150);
      dram_hold_reloc_writes = 0;
      wait_done();
      check(status_seen[ST_ZONE_BUSY] == count_before + 5, "changes to the zone under conversion did not all give ZONE_BUSY");
      finish_reloc();
      dram_write_latency_min = 3;
      dram_write_latency_max = 30;
      section_end();

      section("status ZONE_BUSY during a conversion to sequential");
      count_before = status_seen[ST_ZONE_BUSY];
      dram_held_zone = 8;
      dram_hold_zone_reads = 1;
      start_reloc(8, 1, 14'h1000, 32);
      wait_cycles(40);
      send(OP_WRITE, NS_RELOC, 14'd0, 18'd40);
      send(OP_TRIM, NS_RELOC, 14'd0, 18'd41);
      send(OP_WRITE, NS_RELOC, 14'd0, 18'd1);
      send(OP_READ, NS_RELOC, 14'd0, 18'd50);
      wait_cycles(100);
      dram_hold_zone_reads = 0;
      wait_done();
      check(status_seen[ST_ZONE_BUSY] == count_before + 3, "writes to the zone under conversion did not all give ZONE_BUSY");
      finish_reloc();
      section_end();

      section("zone reset while reads of the zone wait in the miss table after a conversion");
      for (int page = 0; page < 8; page++)
        send(OP_READ, NS_RELOC, 14'd1, 18'(page));
      wait_done();
      dram_held_zone = 9;
      dram_hold_zone_reads = 1;
      start_reloc(9, 1, 14'h1100, 2);
      for (int page = 20; page < 28; page++)
        send(OP_READ, NS_RELOC, 14'd1, 18'(page));
      finish_reloc();
      send(OP_ZRESET, NS_RELOC, 14'd1, 18'd0);
      send(OP_READ, NS_RELOC, 14'd1, 18'd3);
      send(OP_READ, NS_RELOC, 14'd1, 18'd21);
      wait_cycles(60);
      dram_hold_zone_reads = 0;
      wait_done();
      section_end();

      section("status DRAM_ERROR");
      count_before = status_seen[ST_DRAM_ERROR];
      arm_error({12'd1, 16'd700});
      for (int page = 0; page < 4; page++)
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * 700 + page));
      wait_done();
      check(status_seen[ST_DRAM_ERROR] > count_before, "a fill with an error response gave no DRAM_ERROR");
      reg_expect(REG_ERROR, 32'h2, 32'h2, "ERROR.AXI after a read error response");
      reg_write(REG_ERROR, 32'h2);
      reg_expect(REG_ERROR, 32'h0, 32'h2, "ERROR.AXI after writing 1");
      for (int page = 0; page < 4; page++)
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * 700 + page));
      count_before = status_seen[ST_DRAM_ERROR];
      arm_error({12'd1, 16'd701});
      send(OP_WRITE, NS_CONV, 14'd1, 18'(4 * 701 + 2));
      send(OP_READ, NS_CONV, 14'd1, 18'(4 * 701 + 2));
      wait_done();
      check(status_seen[ST_DRAM_ERROR] > count_before, "a write miss with an error response gave no DRAM_ERROR");
      reg_write(REG_ERROR, 32'h2);
      section_end();

      section("AXI write responses SLVERR and EXOKAY");
      for (int response = 2; response > 0; response--) begin
        set_enable(1);
        send_conv(OP_WRITE, 3, 0);
        wait_done();
        set_enable(0);
        wait_idle();
        reg_expect(REG_ERROR, 32'h0, 32'h2, "ERROR.AXI before the write response");
        dram_bresp_next = 2'(response);
        run_flush();
        reg_expect(REG_ERROR, 32'h2, 32'h2, $sformatf("ERROR.AXI after a write response %0d", response));
        reg_write(REG_ERROR, 32'h2);
      end
      section_end();

      section("descriptor read-back and parity");
      check_zone_desc(ZONE_SEQ_FIRST + 2, stored_desc[ZONE_SEQ_FIRST + 2], 39'h7F_FFFF_FFFF, "READ_ONLY zone");
      check_zone_desc(ZONE_SEQ_FIRST + 3, stored_desc[ZONE_SEQ_FIRST + 3], 39'h7F_FFFF_FFFF, "OFFLINE zone");
      check_zone_desc(ZONE_SEQ_FIRST + 5, stored_desc[ZONE_SEQ_FIRST + 5], 39'h7F_FFFF_FFFF, "finished zone");
      check_zone_desc(8, make_desc(1'b1, ZS_CLOSED, 14'h1000, 19'd128), 39'h7F_FFFF_FFFF, "zone converted to sequential");
      check_zone_desc(12, 39'h0, 39'h1, "zone converted to conventional");
      for (int zone = ZONE_SEQ_FIRST + 4; zone < ZONE_SEQ_FIRST + 12; zone++)
        check_zone_desc(zone, stored_desc[zone], 39'h7F_FFFF_FFFF, "zone after FLUSH");
      set_enable(1);
      section_end();

      wait_idle();
      check_counters();
    endtask

    // RESERVED SUPERBLOCK
    // Page 2^18 - 1 of superblock 0x3FFF is the all-ones PPA, which reads as unmapped. The block refuses
    // the superblock wherever it would enter, and the model predicts each refusal, so push_superblock,
    // write_zone and start_reloc expect ERROR.CFG for it. The free queue is empty here, so the section
    // on NO_SPACE that follows also shows that nothing was pushed.
    static task automatic reserved_superblock();
      bit [31:0]   value;
      int unsigned first;

      push_superblock(14'h3FFF);
      reg_expect(REG_STATUS, 32'h0, 32'h1F_0000, "STATUS free-queue entries after a FREE_SB push of 0x3FFF");
      reg_expect(REG_ALLOC_POS, 32'hFFFC_0000, 32'hFFFC_0000, "ALLOC_POS after a FREE_SB push of 0x3FFF");

      // Descriptors, with the base refused only in a sequential one
      set_enable(0);
      write_zone(12'h7A0, 1'b1, ZS_EMPTY, 14'h27A0, 19'd0);
      write_zone(12'h7A1, 1'b0, ZS_EMPTY, 14'd0, 19'd0);
      write_zone(12'h7A2, 1'b1, ZS_EMPTY, 14'h27A2, 19'd0);
      write_zone(12'h7A2, 1'b1, ZS_CLOSED, 14'h3FFF, 19'(ZONE_PAGES - 1));
      check_zone_desc(12'h7A2, make_desc(1'b1, ZS_EMPTY, 14'h27A2, 19'd0), 39'h7F_FFFF_FFFF,
                      "descriptor after a refused write with base 0x3FFF");
      write_zone(12'h7A3, 1'b0, ZS_EMPTY, 14'h3FFF, 19'd0);
      reg_expect(REG_ERROR, 32'h0, 32'h1, "ERROR.CFG after a conventional descriptor with base bits 0x3FFF");
      check_zone_desc(12'h7A3, make_desc(1'b0, ZS_EMPTY, 14'h3FFF, 19'd0), 39'h7F_FFFF_FFFF,
                      "conventional descriptor with base bits 0x3FFF");
      set_enable(1);
      first = next_id;
      send(OP_WRITE, NS_ALL, 14'h7A2, 18'(ZONE_PAGES - 1));
      send(OP_APPEND, NS_ALL, 14'h7A2, 18'd0);
      send(OP_READ, NS_ALL, 14'h7A3, 18'd5);
      for (int page = 0; page < 3; page++)
        send(OP_APPEND, NS_ALL, 14'h7A0, 18'd0);
      wait_done();
      check(requests[first].status == ST_WRITE_POINTER,
            $sformatf("write of the page that a refused descriptor put wp at completed with status %0d",
                      requests[first].status));

      // START to sequential with RELOC_DEST 0x3FFF starts nothing, to conventional it is taken
      start_reloc(12'h7A1, 1'b1, 14'h3FFF, 1);
      reg_expect(REG_RELOC_CTRL, 32'h0, 32'h1, "RELOC_CTRL.START after a refused START");
      reg_expect(REG_STATUS, 32'h0, 32'h8, "STATUS.RELOC_BUSY after a refused START");
      reg_expect(REG_RELOC_CURSOR, 32'h0, 32'h1_FFFF, "RELOC_CURSOR after a refused START");
      check_zone_desc(12'h7A1, stored_desc[12'h7A1], 39'h7F_FFFF_FFFF, "descriptor after a refused START");
      start_reloc(12'h7A1, 1'b1, 14'h3FFE, 1);
      finish_reloc();
      start_reloc(12'h7A0, 1'b0, 14'h3FFF, 1);
      finish_reloc();
      for (int page = 0; page < 4; page++) begin
        send(OP_READ, NS_ALL, 14'h7A0, 18'(page));
        send(OP_READ, NS_ALL, 14'h7A1, 18'(page));
      end
      wait_done();
      check_zone_desc(12'h7A1, make_desc(1'b1, ZS_CLOSED, 14'h3FFE, 19'd4), 39'h7F_FFFF_FFFF,
                      "zone converted to sequential with RELOC_DEST 0x3FFE");
      check_zone_desc(12'h7A0, make_desc(1'b0, ZS_EMPTY, 14'd0, 19'd0), 39'h1, "zone converted to conventional");
      reg_read(REG_ERROR, value);
      check(value[0] == 0, "ERROR.CFG after the conversions that were taken");
    endtask

    // RELOCATION TEST
    static task automatic zone_traffic(input bit [3:0] nsid, input bit [13:0] zone_in_ns, input int unsigned pages);
      while (traffic_on) begin
        if (fe_pending() < 6) begin
          case (urange(0, 9))
            0, 1, 2, 3, 4: send(OP_READ, nsid, zone_in_ns, 18'(urange(0, pages - 1)));
            5, 6:          send_conv(OP_READ, urange(0, 31), urange(0, 3));
            7:             send_conv(OP_WRITE, urange(0, 15), urange(0, 3));
            default:       send_append(urange(0, 3));
          endcase
        end
        clock_edge();
      end
    endtask

    static task automatic test_reloc();
      int unsigned count_before;
      bit [31:0]   value;

      power_up(8, 1);
      be_ready_percent = 90;
      warm_lines(0, 16);

      section("R5: conversion to sequential under traffic, reads on the cursor line");
      for (int page = 0; page < 64; page++)
        if (urange(0, 3) != 0)
          send(OP_WRITE, NS_RELOC, 14'd0, 18'(page));
        else if (chance(50))
          send(OP_TRIM, NS_RELOC, 14'd0, 18'(page));
      wait_done();
      for (int way = 0; way < 4; way++)
        for (int line = 8; line < 16; line++)
          send(OP_READ, NS_CONV, 14'd1, 18'(4 * (line + 256 * way)));
      wait_done();
      start_reloc(8, 1, 14'h1000, 16);
      traffic_on = 1;
      fork
        zone_traffic(NS_RELOC, 14'd0, 72);
      join_none
      finish_reloc();
      traffic_on = 0;
      wait_done();
      check(copies_seen == 64, $sformatf("%0d copy commands for 16 lines", copies_seen));
      for (int page = 0; page < 72; page++)
        send(OP_READ, NS_RELOC, 14'd0, 18'(page));
      wait_done();
      check_zone_desc(8, make_desc(1'b1, ZS_CLOSED, 14'h1000, 19'd64), 39'h7F_FFFF_FFFF, "zone converted to sequential");
      section_end();

      section("R5 and S3: conversion to conventional under traffic, appends and writes refused");
      for (int index = 0; index < 62; index++)
        send(OP_APPEND, NS_MIXED, 14'd0, 18'd0);
      wait_done();
      dram_write_latency_min = 15;
      dram_write_latency_max = 30;
      dram_hold_reloc_writes = 1;
      count_before = status_seen[ST_ZONE_BUSY];
      start_reloc(12, 0, 14'd0, 16);
      traffic_on = 1;
      fork
        zone_traffic(NS_MIXED, 14'd0, 70);
      join_none
      wait_cycles(30);
      for (int index = 0; index < 3; index++) begin
        send(OP_APPEND, NS_MIXED, 14'd0, 18'd0);
        send(OP_WRITE, NS_MIXED, 14'd0, 18'd62);
        send(OP_WRITE, NS_MIXED, 14'd0, 18'd63);
      end
      send(OP_ZRESET, NS_MIXED, 14'd0, 18'd0);
      send(OP_FINISH, NS_MIXED, 14'd0, 18'd0);
      wait_cycles(120);
      dram_hold_reloc_writes = 0;
      finish_reloc();
      traffic_on = 0;
      wait_done();
      check(status_seen[ST_ZONE_BUSY] == count_before + 11, "changes to the zone under conversion did not all give ZONE_BUSY");
      dram_write_latency_min = 3;
      dram_write_latency_max = 30;
      wait_idle();
      check_dram_lines({12'd12, 18'd0}, 16, "lines written by the conversion");
      for (int page = 0; page < 70; page++)
        send(OP_READ, NS_MIXED, 14'd0, 18'(page));
      send(OP_WRITE, NS_MIXED, 14'd0, 18'd62);
      send(OP_WRITE, NS_MIXED, 14'd0, 18'd5);
      send(OP_APPEND, NS_MIXED, 14'd0, 18'd0);
      send(OP_READ, NS_MIXED, 14'd0, 18'd5);
      wait_done();
      check_zone_desc(12, 39'h0, 39'h1, "zone converted to conventional");
      section_end();

      section("R7: both ways with the lines cached and dirty, then every page read");
      for (int page = 0; page < 32; page++)
        send(OP_WRITE, NS_RELOC, 14'd1, 18'(page));
      wait_done();
      start_reloc(9, 1, 14'h1100, 8);
      finish_reloc();
      wait_done();
      start_reloc(9, 0, 14'd0, 8);
      finish_reloc();
      wait_idle();
      check_dram_lines({12'd9, 18'd0}, 8, "after converting both ways");
      for (int page = 0; page < 32; page++)
        send(OP_READ, NS_RELOC, 14'd1, 18'(page));
      wait_done();
      for (int way = 0; way < 5; way++)
        for (int line = 0; line < 8; line++)
          send(OP_READ, NS_CONV, 14'd1, 18'(4 * (line + 256 * way)));
      wait_idle();
      check_dram_lines({12'd9, 18'd0}, 8, "after evicting the sets");
      for (int page = 0; page < 32; page++)
        send(OP_READ, NS_RELOC, 14'd1, 18'(page));
      wait_done();
      section_end();

      section("S5: reads on the claimed line of a dirty cached line");
      for (int round = 0; round < 6; round++) begin
        send(OP_WRITE, NS_RELOC, 14'd2, 18'd0);
        send(OP_WRITE, NS_RELOC, 14'd2, 18'd1);
        wait_done();
        fork
          start_reloc(10, 1, 14'h1200 + 14'(round), 1);
          begin
            wait (csr_raised && csr_raised_address == REG_RELOC_CTRL);
            wait_cycles(4 * round);
            for (int index = 0; index < 3; index++) begin
              send(OP_READ, NS_RELOC, 14'd2, 18'd0);
              send(OP_READ, NS_RELOC, 14'd2, 18'd1);
            end
          end
        join
        finish_reloc();
        wait_done();
        count_before = dram_line_reads.exists({12'd10, 16'd0}) ? dram_line_reads[{12'd10, 16'd0}] : 0;
        send(OP_READ, NS_RELOC, 14'd2, 18'd0);
        send(OP_READ, NS_RELOC, 14'd2, 18'd1);
        wait_done();
        check(dram_line_reads[{12'd10, 16'd0}] == count_before, "a read of a converted line went to the map DRAM");
        start_reloc(10, 0, 14'd0, 1);
        finish_reloc();
        wait_done();
      end
      section_end();

      section("S2, R5 and M2, model traces: reads of a first line whose fill is held across START");
      dram_held_zone = 13;
      dram_hold_zone_reads = 1;
      count_before = dram_reads_sent;
      send(OP_READ, NS_MIXED, 14'd1, 18'd0);
      while (dram_reads_sent == count_before)
        clock_edge();
      start_reloc(13, 1, 14'h1300, 2);
      for (int page = 0; page < 8; page++)
        send(OP_READ, NS_MIXED, 14'd1, 18'(page));
      wait_cycles(300);
      reg_expect(REG_RELOC_CURSOR, 32'h0, 32'h1_FFFF, "RELOC_CURSOR while a read of the first line waits for its fill");
      dram_hold_zone_reads = 0;
      finish_reloc();
      wait_done();
      section_end();

      section("S6: reads of a claimed line that is not cached");
      start_reloc(11, 1, 14'h1400, 4);
      for (int index = 0; index < 24; index++)
        send(OP_READ, NS_RELOC, 14'd3, 18'(urange(0, 3)));
      for (int index = 0; index < 16; index++)
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * (800 + index)));
      finish_reloc();
      wait_done();
      for (int page = 0; page < 16; page++)
        send(OP_READ, NS_RELOC, 14'd3, 18'(page));
      wait_done();
      section_end();

      section("START with RELOC_LINES 0 or above 65,536 is refused");
      for (int attempt = 0; attempt < 2; attempt++) begin
        reg_write(REG_RELOC_ZONE, 32'h0001_0000 | 32'd9);
        reg_write(REG_RELOC_LINES, attempt == 0 ? 32'd0 : 32'h1_0001);
        reg_write(REG_RELOC_CTRL, 32'h1);
        reg_expect(REG_RELOC_CTRL, 32'h0, 32'h1, "RELOC_CTRL.START after a refused START");
        reg_expect(REG_ERROR, 32'h1, 32'h1, "ERROR.CFG after a refused START");
        reg_write(REG_ERROR, 32'h1);
      end
      section_end();

      section("S3: appends and writes after the cursor passed the pointer");
      for (int index = 0; index < 6; index++)
        send_append(4);
      wait_done();
      dram_write_latency_min = 20;
      dram_write_latency_max = 40;
      count_before = status_seen[ST_ZONE_BUSY];
      start_reloc(ZONE_SEQ_FIRST + 4, 0, 14'd0, 16);
      do
        reg_read(REG_RELOC_CURSOR, value);
      while (value < 2 && reloc_active);
      for (int index = 0; index < 3; index++) begin
        send_append(4);
        send(OP_WRITE, NS_SEQ, 14'd4, 18'd6);
        send(OP_WRITE, NS_SEQ, 14'd4, 18'd7);
      end
      wait_done();
      check(status_seen[ST_ZONE_BUSY] == count_before + 9, "changes behind the cursor did not all give ZONE_BUSY");
      finish_reloc();
      dram_write_latency_min = 3;
      dram_write_latency_max = 30;
      for (int page = 0; page < 10; page++)
        send(OP_READ, NS_SEQ, 14'd4, 18'(page));
      send(OP_WRITE, NS_SEQ, 14'd4, 18'd6);
      send(OP_READ, NS_SEQ, 14'd4, 18'd6);
      wait_done();
      section_end();

      section("S2 and M2, model traces: write then read of an uncached first line, START while its fill is held");
      dram_held_zone = 14;
      dram_hold_zone_reads = 1;
      count_before = dram_reads_sent;
      send(OP_WRITE, NS_SPARE, 14'd0, 18'd1);
      send(OP_READ, NS_SPARE, 14'd0, 18'd1);
      while (dram_reads_sent == count_before)
        clock_edge();
      start_reloc(14, 1, 14'h1800, 2);
      send(OP_READ, NS_SPARE, 14'd0, 18'd1);
      wait_cycles(100);
      dram_hold_zone_reads = 0;
      finish_reloc();
      wait_done();
      section_end();

      section("F9: a stale dirty line evicted between the drain and the invalidate");
      for (int page = 0; page < 16; page++)
        send(OP_WRITE, NS_SPARE, 14'd1, 18'(page));
      for (int page = 8; page < 16; page++)
        send(OP_TRIM, NS_SPARE, 14'd1, 18'(page));
      wait_done();
      start_reloc(15, 1, 14'h1900, 2);
      finish_reloc();
      wait_done();
      for (int index = 0; index < 8; index++)
        send(OP_APPEND, NS_SPARE, 14'd1, 18'd0);
      wait_done();
      start_reloc(15, 0, 14'd0, 4);
      traffic_on = 1;
      fork
        while (traffic_on) begin
          if (fe_pending() < 4)
            send(OP_READ, NS_CONV, 14'd1, 18'(4 * (2 + urange(0, 1) + 256 * urange(0, 15)) + urange(0, 3)));
          clock_edge();
        end
      join_none
      finish_reloc();
      traffic_on = 0;
      wait_idle();
      check_dram_lines({12'd15, 18'd0}, 4, "lines written by the conversion");
      for (int page = 0; page < 16; page++)
        send(OP_READ, NS_SPARE, 14'd1, 18'(page));
      wait_done();
      section_end();

      set_enable(0);
      for (int zone = 12'h310; zone < 12'h314; zone++)
        write_zone(zone, 1'b0, ZS_EMPTY, 14'd0, 19'd0);
      set_enable(1);
      be_ready_percent = 100;

      section("R7, model trace: a stale dirty first line converted to conventional with no other traffic");
      stale_line_dropped(12'h310);
      section_end();

      section("S3, model trace: an append to a stale first line's zone swept over START");
      append_over_start(12'h311, 18);
      section_end();

      section("S3: a write and an append to the last line around its map-write response");
      last_line_over_response(12'h314, 6);
      section_end();

      section("F9, model trace: a fill whose R beat is swept over the claim evicts a stale dirty first line");
      victim_over_claim(12'h312, 12'h313, 3, 16);
      section_end();
      be_ready_percent = 90;

      section("a conversion to sequential whose old line cannot be read from DRAM");
      for (int page = 0; page < 8; page++)
        send(OP_WRITE, NS_SPARE, 14'd3, 18'(page));
      wait_done();
      set_enable(0);
      wait_idle();
      run_flush();
      set_enable(1);
      for (int way = 0; way < 5; way++)
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * 256 * way));
      wait_done();
      arm_error({12'd17, 16'd0});
      count_before = copies_failed;
      start_reloc(17, 1, 14'h1B00, 2);
      finish_reloc();
      wait_done();
      check(copies_failed == count_before + 4,
            $sformatf("%0d copy commands with DRAM_ERROR for a line whose fill failed", copies_failed - count_before));
      reg_expect(REG_ERROR, 32'h2, 32'h2, "ERROR.AXI after the failed fill of a conversion");
      reg_write(REG_ERROR, 32'h2);
      section_end();

      section("reads on each side of the cursor of a conversion to conventional, seen on AR");
      cursor_sides();
      section_end();

      section("reads of a cold line passing ZR in each cycle around its claim");
      claim_timing_sweep(12'h0C3, 40);
      claim_timing_sweep(12'hF3C, 40);
      section_end();

      section("F4: a conversion under full-rate read hits");
      be_ready_percent = 100;
      warm_lines(0, 32);
      for (int page = 0; page < 32; page++)
        send(OP_WRITE, NS_SPARE, 14'd2, 18'(page));
      wait_done();
      start_reloc(16, 1, 14'h1A00, 8);
      for (int index = 0; index < 3000; index++)
        send_conv(OP_READ, urange(0, 31), urange(0, 3));
      finish_reloc();
      wait_done();
      check(copies_seen == 32, $sformatf("%0d copy commands for 8 lines", copies_seen));
      for (int page = 0; page < 36; page++)
        send(OP_READ, NS_SPARE, 14'd2, 18'(page));
      wait_idle();
      check_counters();
      section_end();

      section("reads held on the claimed line of a conversion to conventional in every entry but 0");
      claimed_line_in_every_entry();
      section_end();

      section("copy commands of a conversion to sequential while be_ready is low and every credit is taken");
      copies_behind_stalled_back_end();
      section_end();

    endtask

    // Pairs of reads of one uncached line each, accepted in consecutive cycles from first_id on. The second
    // read of a pair is marked by the first one's miss and joins it at CC, so pair p holds entries 2p and
    // 2p + 1. Where the line read of an odd pair returns an error, both reads complete DRAM_ERROR and the
    // line is read once.
    static task automatic joined_reads_failed(input int unsigned first_id, input int unsigned pairs,
                                              input int unsigned first_line);
      bit [27:0]   line;
      int unsigned primary;
      int unsigned joined;
      for (int pair = 0; pair < int'(pairs); pair++) begin
        line = {12'd1, 16'(first_line + pair)};
        primary = first_id + 2 * pair;
        joined = primary + 1;
        check(request_done(primary) && request_done(joined) &&
              requests[joined].accept_cycle == requests[primary].accept_cycle + 1,
              $sformatf("the reads of line %h were not accepted in consecutive cycles", line));
        check(dram_last_ar_line[2 * pair] == line,
              $sformatf("the read of line %h took an ID other than %0d", line, 2 * pair));
        if (pair % 2 == 1) begin
          check(requests[primary].status == ST_DRAM_ERROR && requests[joined].status == ST_DRAM_ERROR,
                $sformatf("reads of line %h in entries %0d and %0d completed %0d and %0d on an error response", line,
                          2 * pair, 2 * pair + 1, requests[primary].status, requests[joined].status));
          check(dram_line_reads[line] == 1,
                $sformatf("line %h read %0d times, its reads joined one line read", line, dram_line_reads[line]));
        end
      end
    endtask

    // Every miss-table entry from 1 to MISS_DEPTH - 2 holds a read joined at CC behind a primary of the
    // entry below it, once with the pairs from entry 0 and once behind one held filler read in entry 0
    // (last_entry_joined covers the last entry). Each primary's line read returns an error, which reaches
    // the joined read only through the predecessor that its entry recorded. The lines are released one
    // pair at a time from the top entry down, and each pair must complete before the next line is
    // released, so a joined read whose entry recorded a predecessor above its own completes while its
    // line is still held, and one that recorded any other waits past its pair. With pairs sent back to back into all 24 entries, the last joined read was held at
    // ZR instead and read its line again, which the interface note allows for a request held at the
    // pipeline's entry, so the sweep stops one entry short.
    static task automatic joined_in_every_entry();
      bit [27:0]   line;
      bit [27:0]   filler;
      int unsigned first_pair;
      int unsigned pairs;
      int unsigned primary;
      int unsigned base;
      for (int offset = 0; offset < 2; offset++) begin
        base = 2300 + 16 * offset;
        pairs = (miss_depth - 1 - offset) / 2;
        filler = {12'd1, 16'(2290)};
        if (offset == 1) begin
          dram_held_lines[filler] = 1;
          send(OP_READ, NS_CONV, 14'd1, 18'(4 * 2290));
        end
        first_pair = next_id;
        for (int pair = 0; pair < int'(pairs); pair++) begin
          line = {12'd1, 16'(base + pair)};
          dram_held_lines[line] = 1;
          arm_error(line);
          send(OP_READ, NS_CONV, 14'd1, 18'(4 * (base + pair)));
          send(OP_READ, NS_CONV, 14'd1, 18'(4 * (base + pair) + 1));
        end
        wait_reads_in_flight(offset + pairs, "primaries of the held lines behind the filler");
        wait_cycles(40);
        for (int pair = int'(pairs) - 1; pair >= 0; pair--) begin
          line = {12'd1, 16'(base + pair)};
          primary = first_pair + 2 * pair;
          dram_held_lines.delete(line);
          wait_request(primary, "read whose line read returns an error");
          wait_request(primary + 1, "read joined behind it");
          check(requests[primary + 1].accept_cycle == requests[primary].accept_cycle + 1,
                $sformatf("the reads of line %h were not accepted in consecutive cycles", line));
          check(dram_last_ar_line[offset + 2 * pair] == line,
                $sformatf("the read of line %h took an ID other than %0d", line, offset + 2 * pair));
          check(requests[primary].status == ST_DRAM_ERROR && requests[primary + 1].status == ST_DRAM_ERROR,
                $sformatf("reads of line %h in entries %0d and %0d completed %0d and %0d on an error response",
                          line, offset + 2 * pair, offset + 2 * pair + 1, requests[primary].status,
                          requests[primary + 1].status));
          check(dram_line_reads[line] == 1,
                $sformatf("line %h read %0d times, its reads joined one line read", line, dram_line_reads[line]));
          for (int below = 0; below < pair; below++)
            check(!request_done(first_pair + 2 * below) && !request_done(first_pair + 2 * below + 1),
                  $sformatf("a read of line %h, still held, completed with the pair in entries %0d and %0d",
                            {12'd1, 16'(base + below)}, offset + 2 * pair, offset + 2 * pair + 1));
        end
        dram_held_lines.delete();
        wait_done();
      end
    endtask

    // MISS TABLE TEST
    static task automatic test_miss_table();
      int unsigned count_before;
      int unsigned ready_before;
      int unsigned first_pair;

      power_up(8, 1);
      be_ready_percent = 100;
      warm_lines(0, 32);

      section("R4: miss table full with misses in the pipeline");
      dram_hold_reads = 1;
      for (int index = 0; index < 40; index++) begin
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * (500 + index)));
        send_conv(OP_READ, index % 32, index % 4);
      end
      wait_cycles(400);
      $display("NOTE  [cycle %0d] %0d map-line reads outstanding with the miss table full", cycle,
               dram_reads_in_flight);
      check(dram_reads_in_flight == miss_depth - 1,
            $sformatf("%0d map-line reads outstanding with the table full, expected MISS_DEPTH - 1",
                      dram_reads_in_flight));
      ready_before = fe_ready_cycles;
      wait_cycles(50);
      check(fe_ready_cycles == ready_before, "fe_req_ready rose while the miss table was full");
      dram_hold_reads = 0;
      wait_done();
      section_end();

      section("R4, model trace: read and write of one uncached line behind held fills, then a conversion");
      dram_hold_reads = 1;
      for (int index = 0; index < miss_depth - 2; index++)
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * (600 + index)));
      while (dram_reads_in_flight < miss_depth - 2)
        clock_edge();
      send(OP_READ, NS_CONV, 14'd1, 18'(4 * 700));
      send(OP_WRITE, NS_CONV, 14'd1, 18'(4 * 700 + 1));
      start_reloc(11, 1, 14'h1600, 1);
      send(OP_READ, NS_RELOC, 14'd3, 18'd0);
      wait_cycles(200);
      dram_hold_reads = 0;
      finish_reloc();
      wait_done();
      section_end();

      section("S6, model trace: misses behind a full table, one on a line that has an entry");
      dram_hold_reads = 1;
      for (int index = 0; index < miss_depth - 1; index++)
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * (1000 + index)));
      for (int index = 0; index < 4; index++)
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * (1100 + index)));
      send(OP_READ, NS_CONV, 14'd1, 18'(4 * 1000 + 2));
      wait_cycles(300);
      dram_hold_reads = 0;
      wait_done();
      section_end();

      section("F5 and F6: a table full of requests to one line, replay order");
      dram_hold_reads = 1;
      for (int index = 0; index < 40; index++)
        send(index % 3 == 0 ? OP_WRITE : OP_READ, NS_CONV, 14'd1, 18'(4 * 1200 + index % 4));
      wait_cycles(200);
      dram_hold_reads = 0;
      wait_done();
      section_end();

      section("M1: read, write and read of one uncached line, gaps swept");
      for (int write_gap = 0; write_gap < 3; write_gap++)
        for (int read_gap = 0; read_gap < 3; read_gap++) begin
          send(OP_READ, NS_CONV, 14'd1, 18'(4 * (1300 + 3 * write_gap + read_gap)));
          send(OP_WRITE, NS_CONV, 14'd1, 18'(4 * (1300 + 3 * write_gap + read_gap) + 1), PH_NONE, write_gap);
          send(OP_READ, NS_CONV, 14'd1, 18'(4 * (1300 + 3 * write_gap + read_gap) + 1), PH_NONE, read_gap);
          wait_done();
        end
      section_end();

      section("M3: requests marked in ZR until their marking entry completes");
      dram_hold_reads = 1;
      send(OP_READ, NS_CONV, 14'd1, 18'(4 * 1400));
      for (int index = 0; index < 3; index++)
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * 1400 + index + 1));
      for (int index = 0; index < 10; index++)
        send_conv(OP_READ, index, 0);
      wait_cycles(50);
      dram_hold_reads = 0;
      wait_done();
      section_end();

      section("M3, model trace: two reads of one uncached line while other fills return");
      for (int trial = 0; trial < 8; trial++) begin
        dram_hold_reads = 1;
        for (int index = 0; index < 6; index++)
          send(OP_READ, NS_CONV, 14'd1, 18'(4 * (1500 + 8 * trial + index)));
        wait_cycles(30);
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * (1600 + trial)));
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * (1600 + trial) + 1), PH_NONE, trial % 2);
        wait_cycles(trial);
        dram_read_latency_min = 0;
        dram_read_latency_max = 0;
        dram_hold_reads = 0;
        wait_done();
      end
      dram_read_latency_min = 3;
      dram_read_latency_max = 30;
      section_end();

      section("error responses, and requests that arrive after one");
      count_before = status_seen[ST_DRAM_ERROR];
      arm_error({12'd1, 16'd1700});
      for (int page = 0; page < 4; page++)
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * 1700 + page));
      send(OP_WRITE, NS_CONV, 14'd1, 18'(4 * 1700 + 1));
      send(OP_READ, NS_CONV, 14'd1, 18'(4 * 1700 + 1), PH_NONE, 30);
      send(OP_READ, NS_CONV, 14'd1, 18'(4 * 1700 + 2), PH_NONE, 30);
      wait_done();
      check(status_seen[ST_DRAM_ERROR] > count_before, "a fill with an error response gave no DRAM_ERROR");
      reg_expect(REG_ERROR, 32'h2, 32'h2, "ERROR.AXI after a read error response");
      reg_write(REG_ERROR, 32'h2);
      reg_expect(REG_ERROR, 32'h0, 32'h2, "ERROR.AXI after writing 1");
      section_end();

      section("drain of a claimed line with its read in each miss-table entry and lines one key bit away in the rest");
      claim_rounds();
      section_end();

      section("error responses in the upper miss-table entries while the lower ones wait, then on lines joined at CC");
      count_before = status_seen[ST_DRAM_ERROR];
      first_pair = next_id;
      for (int pair = 0; pair < 8; pair++) begin
        dram_held_lines[{12'd1, 16'(2000 + pair)}] = 1;
        if (pair % 2 == 1)
          arm_error({12'd1, 16'(2000 + pair)});
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * (2000 + pair)));
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * (2000 + pair) + 1));
      end
      wait_reads_in_flight(8, "primaries of the held lines");
      wait_cycles(40);
      for (int index = 16; index < miss_depth - 1; index++) begin
        arm_error({12'd1, 16'(2100 + index)});
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * (2100 + index)));
      end
      wait_cycles(300);
      check(status_seen[ST_DRAM_ERROR] == count_before + miss_depth - 17,
            $sformatf("%0d DRAM_ERROR completions for %0d fills with an error response",
                      status_seen[ST_DRAM_ERROR] - count_before, miss_depth - 17));
      dram_held_lines.delete();
      wait_done();
      joined_reads_failed(first_pair, 8, 2000);
      section_end();

      section("a read joined at CC in every entry, behind a primary whose line read returns an error");
      joined_in_every_entry();
      section_end();

      section("R4: conversion while the miss table is full");
      dram_hold_reads = 1;
      for (int index = 0; index < 30; index++)
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * (1800 + index)));
      wait_cycles(200);
      start_reloc(9, 1, 14'h1500, 4);
      wait_cycles(200);
      dram_hold_reads = 0;
      finish_reloc();
      wait_done();
      for (int page = 0; page < 20; page++)
        send(OP_READ, NS_RELOC, 14'd1, 18'(page));
      wait_idle();
      check_counters();
      section_end();

      section("replays of filled misses while be_ready is low and every credit is taken");
      replays_behind_stalled_back_end();
      section_end();
    endtask

    // FLUSH TEST
    static task automatic test_flush();
      int unsigned count_before;
      int unsigned ready_before;

      power_up(8, 1);
      be_ready_percent = 90;
      warm_lines(0, 32);

      section("R9: appends, FLUSH, reset, restore, append");
      for (int index = 0; index < 40; index++) begin
        send_append(0);
        send_append(1);
        send_conv(OP_WRITE, index % 32, index % 4);
      end
      wait_done();
      set_enable(0);
      wait_idle();
      count_before = dram_eviction_writes;
      run_flush();
      check(dram_eviction_writes - count_before == 32,
            $sformatf("FLUSH wrote %0d lines, 32 were dirty", dram_eviction_writes - count_before));
      check_dram_lines({12'd0, 18'd0}, 32, "after FLUSH");
      check_zone_desc(ZONE_SEQ_FIRST, make_desc(1'b1, ZS_OPEN, 14'h0800 + 14'(ZONE_SEQ_FIRST), 19'd40),
                      39'h1F_FFFF_FFF1, "open zone after FLUSH");
      check_zone_desc(ZONE_SEQ_FIRST + 1, make_desc(1'b1, ZS_OPEN, 14'h0800 + 14'(ZONE_SEQ_FIRST + 1), 19'd40),
                      39'h1F_FFFF_FFF1, "open zone after FLUSH");
      count_before = dram_eviction_writes;
      run_flush();
      check(dram_eviction_writes == count_before, "a second FLUSH wrote lines that were already clean");
      pulse_reset(1, 0, reset_minimum());
      configure(1, 0);
      restore_zones();
      set_enable(1);
      send_append(0);
      send_append(1);
      for (int line = 0; line < 32; line++)
        send_conv(OP_READ, line, line % 4);
      wait_done();
      section_end();

      section("R9: reset without FLUSH keeps fe_req_ready low until ENABLE");
      for (int index = 0; index < 10; index++) begin
        send_append(0);
        send_conv(OP_WRITE, index % 8, index % 4);
      end
      wait_done();
      pulse_reset(1, 0, reset_minimum());
      send_conv(OP_READ, 3, 2);
      fe_present_now();
      ready_before = fe_ready_cycles;
      configure(1, 0);
      wait_cycles(300);
      check(fe_ready_cycles == ready_before, "fe_req_ready rose before ENABLE was set");
      restore_zones();
      set_enable(1);
      send_append(0);
      for (int line = 0; line < 8; line++)
        send_conv(OP_READ, line, line % 4);
      wait_done();
      section_end();

      section("FLUSH while not idle sets ERROR.CFG");
      dram_hold_reads = 1;
      count_before = dram_reads_sent;
      send(OP_READ, NS_CONV, 14'd1, 18'd400);
      while (dram_reads_sent == count_before)
        clock_edge();
      set_enable(0);
      reg_write(REG_CTRL, 32'h2);
      reg_expect(REG_ERROR, 32'h1, 32'h1, "ERROR.CFG after FLUSH while not idle");
      reg_expect(REG_STATUS, 32'h0, 32'h4, "STATUS.FLUSH_BUSY after a refused FLUSH");
      reg_write(REG_ERROR, 32'h1);
      dram_hold_reads = 0;
      wait_idle();
      set_enable(1);
      section_end();

      section("FLUSH with the sets full of dirty lines");
      for (int index = 0; index < 300; index++)
        send_conv(OP_WRITE, urange(0, 4095), urange(0, 3));
      wait_done();
      set_enable(0);
      wait_idle();
      run_flush();
      check_dram_lines({12'd0, 18'd0}, 4096, "after FLUSH");
      set_enable(1);
      wait_idle();
      check_counters();
      section_end();

      section("ZONE_CMD write while FLUSH writes the open-zone pointers");
      zone_cmd_during_flush();
      wait_idle();
      check_counters();
      section_end();

      section("FLUSH writing each open-zone entry in the cycles after its zone fills");
      fills_under_flush();
      wait_idle();
      check_counters();
      section_end();
    endtask

    // FLUSH while the tag banks are swept, with every namespace invalid
    static task automatic flush_during_init_sweep();
      bit [31:0] status;
      reg_write(REG_CTRL, 32'h2);
      reg_read(REG_STATUS, status);
      if (status[0])
        fail("the init sweep ended before the check of FLUSH during it");
      reg_expect(REG_ERROR, 32'h1, 32'h1, "ERROR.CFG after FLUSH during the init sweep");
      reg_write(REG_ERROR, 32'h1);
      for (int nsid = 0; nsid < 16; nsid++)
        reg_expect(REG_NS_CFG + 16'(4 * nsid), 32'h0, 32'hFFFF_FFFF, "NS_CFG after a core reset");
    endtask

    // START while the tag banks are swept, with requests to namespaces not yet restored
    static task automatic start_during_init_sweep();
      bit [31:0] status;
      reg_write(REG_RELOC_ZONE, 32'h0001_0000 | 32'd11);
      reg_write(REG_RELOC_LINES, 32'd1);
      reg_write(REG_MAP_BASE_LO, map_base_value[31:0]);
      map_base = map_base_value;
      reloc_begin(12'd11, 1'b1, 14'd0, 1);
      dram_reloc_running = 1;
      fe_enable_low = 0;
      reg_write(REG_CTRL, 32'h1);
      reg_write(REG_RELOC_CTRL, 32'h1);
      reg_read(REG_STATUS, status);
      if (status[0])
        fail("the init sweep ended before the check of START during it");
      finish_reloc();
      set_enable(0);
    endtask

    // RESET TEST
    static task automatic test_resets(input bit core, input bit regs);
      string       kind;
      int unsigned iterations;
      bit [31:0]   value;
      bit [31:0]   old_dest;
      bit [31:0]   new_value;
      bit [15:0]   address;
      bit          acked;
      bit          after_acked;
      bit [31:0]   after_value;
      realtime     release_time;
      realtime     ack_time;
      int unsigned total_before;
      int unsigned total_after;

      kind = core && regs ? "both resets" : core ? "rst_n alone" : "reg_rst_n alone";
      map_base_value = 40'h00_5670_0000;
      iterations = 11;
      power_up(8, 1);
      be_ready_percent = 85;
      warm_lines(32, 16);
      traffic_writes = !regs || core;
      traffic_on = 1;
      fork
        background_traffic();
      join_none

      for (int step = 0; step < int'(iterations); step++) begin
        section($sformatf("R6 and R8: %s in reg_clk cycle %0d of a register transfer, in mid-traffic%s", kind, step,
                          core && !regs && step == 1 ? ", F7 and F8: FLUSH during the init sweep" :
                          core && !regs && step == 3 ? ", F7 and F8: START during the init sweep" : ""));
        wait_cycles(urange(40, 160));

        // The transfer under test
        if (step % 2 == 0) begin
          address = REG_FREE_SB;
          new_value = {18'b0, 14'h3000 + 14'(step)};
          reg_read(REG_STATUS, value);
          total_before = value[20:16];
          reg_read(REG_ALLOC_POS, value);
          total_before += value[31:18] != 14'h3FFF;
        end else if (core && !regs) begin
          address = REG_ID;
          new_value = 0;
        end else begin
          address = REG_RELOC_DEST;
          reg_read(REG_RELOC_DEST, old_dest);
          new_value = {18'b0, 14'(rand32())};
        end
        ack_time = 0;
        acked = 0;
        fork
          begin
            csr_access(address != REG_ID, address, new_value, value, acked);
            ack_time = csr_last_ack_time;
          end
          begin
            wait (csr_raised);
            repeat (step)
              reg_clock_edge();
            pulse_reset(core, regs, reset_minimum());
            release_time = $realtime;
            // A request on both ports in the first cycle after the reset ends
            send_conv(OP_READ, 40, 1);
            fe_present_now();
          end
        join
        if (regs) begin
          csr_access(0, REG_ID, 0, after_value, after_acked, 1);
          check(after_acked && after_value == ID_VALUE,
                $sformatf("ID reads %h in the first access after the reset", after_value));
        end
        if (!regs && address == REG_ID)
          check(acked && value == ID_VALUE, $sformatf("ID read across the core reset returned %h", value));
        if (core && !regs && step == 1)
          flush_during_init_sweep();
        if (core && !regs && step == 3)
          start_during_init_sweep();

        // Outcome of the transfer
        if (address == REG_FREE_SB) begin
          if (core)
            wait_init_done();
          reg_read(REG_STATUS, value);
          total_after = value[20:16];
          reg_read(REG_ALLOC_POS, value);
          total_after += value[31:18] != 14'h3FFF;
          if (core && regs)
            check(total_after == 0, $sformatf("FREE_SB write across both resets left %0d superblocks", total_after));
          else if (core)
            check(total_after == ((acked && ack_time > release_time) ? 1 : 0),
                  $sformatf("FREE_SB write across the core reset left %0d superblocks (acknowledged %0d)",
                            total_after, acked));
          else
            check(acked ? total_after == total_before + 1 : total_after <= total_before + 1,
                  $sformatf("FREE_SB write across the register reset: %0d superblocks before, %0d after",
                            total_before, total_after));
          if (total_after > total_before || (core && total_after == 1))
            push_free(new_value[13:0]);
        end else if (address == REG_RELOC_DEST) begin
          reg_read(REG_RELOC_DEST, value);
          if (core)
            check(value == 0 || value == new_value, $sformatf("RELOC_DEST %h after the resets", value));
          else if (acked)
            check(value == new_value, $sformatf("RELOC_DEST %h after an acknowledged write of %h", value, new_value));
          else
            check(value == old_dest || value == new_value,
                  $sformatf("RELOC_DEST %h after a write of %h lost its acknowledge, was %h", value, new_value, old_dest));
        end

        if (core) begin
          configure(1, 0);
          restore_zones();
          set_enable(1);
        end else begin
          reg_expect(REG_MAP_BASE_LO, map_base_value[31:0], 32'hFFFF_FFFF, "MAP_BASE_LO kept over the register reset");
          reg_expect(REG_CTRL, 32'h1, 32'h1, "ENABLE kept over the register reset");
        end
        wait_cycles(100);
        section_end();
      end

      traffic_on = 0;
      wait_done();
      wait_idle();
      check_counters();
    endtask

    // FAULTS OF THE NEIGHBOURS TEST
    // A DRAM controller that answers with IDs the block never issued, and a soft error in a descriptor
    // bank. The plusargs that make the faults are read here too, so the models and the checks agree.
    static task automatic test_faults();
      power_up(8, 1);
      be_ready_percent = 100;

      section("R and B beats with IDs that were never issued");
      stray_ids();
      section_end();

      section("DESC_PARITY from an upset word in each descriptor bank");
      desc_parity();
      section_end();

      section("Second B beats to writer IDs whose write was answered");
      second_write_responses();
      section_end();

      section("Second R beats to a miss-table entry whose fill was taken");
      second_read_responses();
      section_end();

      wait_idle();
      check_counters();
    endtask

    static function automatic void queue_stray_read(input bit [4:0] id, input bit [1:0] resp, input bit [127:0] line);
      dram_stray_r_id.push_back(id);
      dram_stray_r_resp.push_back(resp);
      dram_stray_r_line.push_back(line);
    endfunction

    static function automatic void queue_stray_write_response(input bit [4:0] id, input bit [1:0] resp);
      dram_stray_b_id.push_back(id);
      dram_stray_b_resp.push_back(resp);
    endfunction

    static task automatic wait_strays(input int unsigned count, input string what);
      int unsigned waited;
      waited = 0;
      while (dram_strays_sent < count && waited < 400) begin
        clock_edge();
        waited++;
      end
      check(dram_strays_sent >= count, $sformatf("%s: %0d of %0d beats taken", what, dram_strays_sent, count));
    endtask

    static task automatic stray_ids();
      int          first_id;
      int unsigned completions_before;
      int unsigned reads_before;
      int unsigned strays_before;
      bit [127:0]  line_data;

      if (!$value$plusargs("stray_rid=%d", first_id) || first_id < miss_depth || first_id > 31) begin
        fail($sformatf("this run needs +stray_rid=N with N from %0d to 31, an ID that the block never issues",
                       miss_depth));
        return;
      end

      // Error responses while every host entry of the miss table waits for its fill
      dram_hold_reads = 1;
      for (int index = 0; index < miss_depth - 1; index++)
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * (300 + index) + urange(0, 3)));
      wait_reads_in_flight(miss_depth - 1, "reads that fill the miss table");
      wait_cycles(20);
      completions_before = be_completions;
      strays_before = dram_strays_sent;
      for (int id = first_id; id < 32; id++)
        queue_stray_read(5'(id), 2'd2, {rand32(), rand32(), rand32(), rand32()});
      wait_strays(strays_before + 32 - first_id, "R beats with error responses and IDs never issued");
      wait_cycles(40);
      check(be_completions == completions_before,
            $sformatf("%0d requests completed on R beats whose ID was never issued", be_completions - completions_before));
      reg_expect(REG_ERROR, 32'h2, 32'h2, "ERROR.AXI after error responses with IDs never issued");
      reg_write(REG_ERROR, 32'h2);
      dram_hold_reads = 0;
      wait_done();

      // An OKAY beat leaves its line in the cache as the map line at MAP_BASE
      reads_before = dram_reads_sent;
      for (int page = 0; page < 4; page++)
        line_data[32*page +: 32] = {2'b01, 12'(rand32()), 18'(rand32())};
      strays_before = dram_strays_sent;
      queue_stray_read(5'(first_id), 2'd0, line_data);
      wait_strays(strays_before + 1, "R beat with an OKAY response and an ID never issued");
      wait_cycles(20);
      for (int page = 0; page < 4; page++) begin
        page_map[{28'd0, 2'(page)}] = value_ev(line_data[32*page +: 32]);
        send_conv(OP_READ, 0, page);
      end
      wait_done();
      check(dram_reads_sent == reads_before,
            $sformatf("reads of GPN 0 to 3 after an OKAY beat with ID %0d sent %0d map-line reads, expected none",
                      first_id, dram_reads_sent - reads_before));
      reg_expect(REG_ERROR, 32'h0, 32'h2, "ERROR.AXI after an OKAY beat with an ID never issued");

      // It leaves the cache as any clean line does, and the DRAM copy comes back
      for (int way = 1; way < 5; way++)
        send_conv(OP_READ, 256 * way, 0);
      wait_done();
      for (int page = 0; page < 4; page++)
        page_map.delete({28'd0, 2'(page)});
      send_conv(OP_READ, 0, 1);
      wait_done();
      check(dram_reads_sent == reads_before + 5,
            $sformatf("%0d map-line reads for four lines of set 0 and line 0 again, expected 5",
                      dram_reads_sent - reads_before));

      // B beats with IDs that no writer has, while an eviction write waits for its response
      for (int way = 0; way < 4; way++)
        send_conv(OP_WRITE, 200 + 256 * way, 0);
      wait_done();
      dram_hold_eviction_writes = 1;
      send_conv(OP_READ, 200 + 1024, 0);
      wait_done();
      while (dram_writes_open == 0)
        clock_edge();
      strays_before = dram_strays_sent;
      for (int id = 0; id < 32; id++)
        if (id < 16 || id > 18)
          queue_stray_write_response(5'(id), id % 2 == 0 ? 2'd0 : 2'd2);
      wait_strays(strays_before + 29, "B beats with IDs never issued");
      wait_cycles(20);
      check(dram_writes_open == 1, "the eviction write was answered while its response was held");

      // The evicted line is read again and must wait for its own write response
      for (int way = 0; way < 4; way++)
        send_conv(OP_READ, 200 + 256 * way, 1);
      wait_cycles(80);
      reg_expect(REG_ERROR, 32'h2, 32'h2, "ERROR.AXI after error write responses with IDs never issued");
      reg_write(REG_ERROR, 32'h2);
      dram_hold_eviction_writes = 0;
      wait_done();
      reg_expect(REG_ERROR, 32'h0, 32'h2, "ERROR.AXI after the held write response");
    endtask

    static function automatic bit request_done(input int unsigned id);
      if (!requests.exists(id))
        return 0;
      return requests[id].done;
    endfunction

    static task automatic wait_request(input int unsigned id, input string what);
      int unsigned waited;
      waited = 0;
      while (!request_done(id) && waited < 2000) begin
        clock_edge();
        waited++;
      end
      check(request_done(id), $sformatf("%s: request %0d did not complete", what, id));
    endtask

    static task automatic wait_outstanding(input int unsigned count, input string what);
      int unsigned waited;
      waited = 0;
      while (outstanding > count && waited < 2000) begin
        clock_edge();
        waited++;
      end
      check(outstanding == count, $sformatf("%s: %0d requests outstanding, expected %0d", what, outstanding, count));
    endtask

    static task automatic wait_writes(input string what);
      int unsigned waited;
      waited = 0;
      while (dram_writes_open != 0 && waited < 2000) begin
        clock_edge();
        waited++;
      end
      check(dram_writes_open == 0, $sformatf("%s: %0d map writes still without a response", what, dram_writes_open));
    endtask

    // Page 0 written in each of the four lines of a set that nothing has used yet, so every way is dirty
    static task automatic dirty_set(input int unsigned set, output bit [3:0][127:0] old_lines);
      for (int way = 0; way < 4; way++) begin
        old_lines[way] = dram_read(28'(set + 256 * way));
        send_conv(OP_WRITE, set + 256 * way, 0);
      end
      wait_done();
    endtask

    // A read of a fifth line of the set, whose fill evicts one of the dirty lines
    static task automatic evict_from(input int unsigned set);
      send_conv(OP_READ, set + 1024, 0);
      wait_done();
    endtask

    // A sequential zone of namespace 1 written up to page 3 and converted to conventional, one line
    static task automatic start_line_conversion(input int unsigned zone_in_ns);
      for (int page = 0; page < 3; page++)
        send_append(zone_in_ns);
      wait_done();
      start_reloc(ZONE_SEQ_FIRST + zone_in_ns, 1'b0, 14'd0, 1);
    endtask

    static task automatic second_write_response(input bit [4:0] id, input bit [1:0] resp);
      int unsigned strays_before;
      strays_before = dram_strays_sent;
      queue_stray_write_response(id, resp);
      wait_strays(strays_before + 1, $sformatf("second B beat with ID %0d", id));
      wait_cycles(20);
    endtask

    // After FLUSH exactly one line of the set is still in DRAM as it was before its write, and reads of
    // it return those older PPAs.
    static task automatic check_lost_line(input int unsigned set, input bit [3:0][127:0] old_lines, input string what);
      int         lost [$];
      bit [27:0]  line;
      bit [127:0] data;
      for (int way = 0; way < 4; way++) begin
        line = 28'(set + 256 * way);
        data = dram_read(line);
        for (int page = 0; page < 4; page++) begin
          if (data[32*page +: 32] != map_now({line, 2'(page)})) begin
            lost.push_back(way);
            break;
          end
        end
      end
      if (lost.size() != 1) begin
        fail($sformatf("%s: %0d lines of set %0d differ from the model in DRAM after FLUSH, expected one", what,
                       lost.size(), set));
        return;
      end
      line = 28'(set + 256 * lost[0]);
      check(dram_read(line) == old_lines[lost[0]],
            $sformatf("%s: DRAM holds %h for line %h, neither its old %h nor the model's", what, dram_read(line), line,
                      old_lines[lost[0]]));
      for (int page = 0; page < 4; page++) begin
        page_map.delete({line, 2'(page)});
        send_conv(OP_READ, set + 256 * lost[0], page);
      end
      wait_done();
    endtask

    // Each writer first has a write answered, then gets its B beat again with nothing outstanding, and
    // once more while it holds a newer write that waits for the write channels.
    static task automatic second_write_responses();
      int              first_id;
      int unsigned     completions_before;
      int unsigned     writes_before;
      int unsigned     ahead_before;
      bit [3:0][127:0] old_lines;

      if (!$value$plusargs("dup_bid=%d", first_id) || first_id < 16 || first_id > 18) begin
        fail("this run needs +dup_bid=N with N from 16 to 18, the first writer ID to answer twice");
        return;
      end

      for (int id = first_id; id < 19; id++) begin
        // The first write of the writer
        if (id == 16) begin
          dirty_set(140, old_lines);
          evict_from(140);
        end else if (id == 17) begin
          dirty_set(142, old_lines);
          dirty_set(143, old_lines);
          dram_hold_eviction_writes = 1;
          evict_from(142);
          evict_from(143);
          while (dram_writes_open < 2)
            clock_edge();
          dram_hold_eviction_writes = 0;
        end else begin
          start_line_conversion(6);
          finish_reloc();
        end
        wait_writes($sformatf("first write of writer %0d", id));
        check(dram_writes_of_id[id] != 0, $sformatf("no write was sent with ID %0d", id));

        // With nothing outstanding on the ID, only ERROR.AXI shows the beat
        completions_before = be_completions;
        writes_before = dram_eviction_writes + dram_reloc_writes;
        second_write_response(5'(id), 2'd2);
        check(be_completions == completions_before && dram_eviction_writes + dram_reloc_writes == writes_before &&
              dram_writes_open == 0,
              $sformatf("a second B beat with ID %0d and nothing outstanding moved a request or a write", id));
        reg_expect(REG_ERROR, 32'h2, 32'h2, $sformatf("ERROR.AXI after a second error B beat with ID %0d", id));
        reg_write(REG_ERROR, 32'h2);
        wait_idle();

        // The writer's next write is held behind another one on the write channels and is lost
        if (id == 16) begin
          dirty_set(141, old_lines);
          dram_aw_ready_percent = 0;
          start_line_conversion(5);
          wait_cycles(300);
          writes_before = dram_writes_of_id[16];
          ahead_before = dram_writes_of_id[18];
          evict_from(141);
          second_write_response(5'(id), 2'd0);
          dram_aw_ready_percent = 70;
          finish_reloc();
          wait_cycles(100);
          wait_writes("conversion after a lost eviction");
          check(dram_writes_of_id[16] == writes_before && dram_writes_of_id[18] == ahead_before + 1,
                $sformatf("%0d writes with ID 16 and %0d with ID 18 where a second B beat with ID 16 leaves 0 and 1",
                          dram_writes_of_id[16] - writes_before, dram_writes_of_id[18] - ahead_before));
        end else if (id == 17) begin
          dirty_set(144, old_lines);
          dirty_set(145, old_lines);
          dram_aw_ready_percent = 0;
          writes_before = dram_writes_of_id[17];
          ahead_before = dram_writes_of_id[16];
          evict_from(144);
          evict_from(145);
          second_write_response(5'(id), 2'd0);
          dram_aw_ready_percent = 70;
          wait_cycles(100);
          wait_writes("eviction ahead of a lost one");
          check(dram_writes_of_id[17] == writes_before && dram_writes_of_id[16] == ahead_before + 1,
                $sformatf("%0d writes with ID 17 and %0d with ID 16 where a second B beat with ID 17 leaves 0 and 1",
                          dram_writes_of_id[17] - writes_before, dram_writes_of_id[16] - ahead_before));
        end else begin
          dirty_set(146, old_lines);
          for (int page = 0; page < 3; page++)
            send_append(7);
          wait_done();
          dram_aw_ready_percent = 0;
          ahead_before = dram_writes_of_id[16];
          evict_from(146);
          writes_before = dram_writes_of_id[18];
          start_reloc(ZONE_SEQ_FIRST + 7, 1'b0, 14'd0, 1);
          wait_cycles(300);
          reg_expect(REG_RELOC_CURSOR, 0, 32'h1_FFFF, "RELOC_CURSOR while the map write waits");
          second_write_response(5'(id), 2'd0);
          finish_reloc();
          dram_aw_ready_percent = 70;
          wait_cycles(100);
          wait_writes("eviction ahead of a lost relocation write");
          check(dram_writes_of_id[18] == writes_before && dram_writes_of_id[16] == ahead_before + 1,
                $sformatf("%0d writes with ID 18 and %0d with ID 16 where a second B beat with ID 18 leaves 0 and 1",
                          dram_writes_of_id[18] - writes_before, dram_writes_of_id[16] - ahead_before));

          // The converted line keeps its unmapped page map in DRAM
          for (int page = 0; page < 4; page++) begin
            page_map.delete({12'(ZONE_SEQ_FIRST + 7), 18'(page)});
            send(OP_READ, NS_SEQ, 14'd7, 18'(page));
          end
          wait_done();
        end
        reg_expect(REG_ERROR, 32'h0, 32'h2, $sformatf("ERROR.AXI after a second OKAY B beat with ID %0d", id));
        if (id != 18) begin
          set_enable(0);
          wait_idle();
          run_flush();
          set_enable(1);
          check_lost_line(id == 16 ? 141 : 145, old_lines, $sformatf("eviction lost to a second B beat with ID %0d", id));
        end
      end
    endtask

    // The entries below N wait on held reads, so that each new miss takes entry N. A second beat to entry
    // N then completes a request again, or completes one of another line from the old beat.
    static task automatic second_read_responses();
      int          entry;
      bit [27:0]   held [$];
      bit [27:0]   line;
      int unsigned request_l;
      int unsigned request_m;
      int unsigned request_k;
      int unsigned page_m;
      int unsigned reads_before;
      int unsigned strays_before;

      if (!$value$plusargs("dup_rid=%d", entry) || entry < 0 || entry > miss_depth - 2) begin
        fail($sformatf("this run needs +dup_rid=N with N from 0 to %0d, a miss-table entry that host misses take",
                       miss_depth - 2));
        return;
      end

      for (int index = 0; index < entry; index++) begin
        line = 28'(ZONE_PAGES / 4 + 150 + index);
        held.push_back(line);
        dram_held_lines[line] = 1;
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * (150 + index)));
      end
      wait_reads_in_flight(entry, "reads held in the entries below the one under test");

      // Line 180 takes entry N, and its fill is taken
      request_l = next_id;
      send_conv(OP_READ, 180, urange(0, 3));
      wait_request(request_l, "read of line 180");
      check(dram_last_ar_line[entry] == 28'd180,
            $sformatf("the read of line 180 took an ID other than %0d", entry));

      // Line 182 takes entry N next, and the beat for line 180 answers its read first. Both lines are even,
      // so the block takes the same half of the beat.
      reads_before = dram_reads_sent;
      page_m = urange(0, 3);
      dram_held_lines[28'd182] = 1;
      page_map[{28'd182, 2'(page_m)}] = value_ev(dram_page({28'd180, 2'(page_m)}));
      request_m = next_id;
      send_conv(OP_READ, 182, page_m);
      wait_reads_in_flight(entry + 1, "read of line 182");
      check(dram_last_ar_line[entry] == 28'd182, $sformatf("the read of line 182 took an ID other than %0d", entry));
      strays_before = dram_strays_sent;
      dram_repeat_r_id.push_back(5'(entry));
      wait_strays(strays_before + 1, "second R beat of line 180");
      wait_request(request_m, "read of line 182 answered by the beat of line 180");

      // Its own beat comes later to a free entry, and the read completes once more
      expect_again(request_m, status_bit(ST_OK) | status_bit(ST_UNMAPPED));
      dram_held_lines.delete(28'd182);
      wait_outstanding(entry, "second completion of the read of line 182");
      check(dram_reads_sent == reads_before + 1,
            $sformatf("%0d map-line reads for line 182, expected its one", dram_reads_sent - reads_before));
      reg_expect(REG_ERROR, 32'h0, 32'h2, "ERROR.AXI after second OKAY R beats");

      // An error response answered twice fails its request twice
      arm_error(28'd184);
      request_k = next_id;
      send_conv(OP_READ, 184, urange(0, 3));
      wait_request(request_k, "read of line 184 with an error response");
      check(dram_last_ar_line[entry] == 28'd184, $sformatf("the read of line 184 took an ID other than %0d", entry));
      reg_expect(REG_ERROR, 32'h2, 32'h2, "ERROR.AXI after an error response");
      reg_write(REG_ERROR, 32'h2);
      expect_again(request_k, status_bit(ST_DRAM_ERROR));
      strays_before = dram_strays_sent;
      dram_repeat_r_id.push_back(5'(entry));
      wait_strays(strays_before + 1, "second R beat of line 184");
      wait_outstanding(entry, "second completion of the read of line 184");
      reg_expect(REG_ERROR, 32'h2, 32'h2, "ERROR.AXI after a second error response");
      reg_write(REG_ERROR, 32'h2);

      foreach (held[index])
        dram_held_lines.delete(held[index]);
      wait_done();

      // The miss table now counts two free entries too many, so IDLE stays low and FLUSH is refused
      set_enable(0);
      wait_cycles(200);
      check(dram_reads_in_flight == 0 && dram_writes_open == 0, "AXI transfers outstanding at rest");
      reg_expect(REG_STATUS, 32'h0, 32'h2, "STATUS.IDLE after second R beats to a free entry");
      reg_write(REG_CTRL, 32'h2);
      reg_expect(REG_CTRL, 32'h0, 32'h2, "CTRL.FLUSH written while IDLE is low");
      reg_expect(REG_ERROR, 32'h1, 32'h1, "ERROR.CFG after a FLUSH refused");
      reg_write(REG_ERROR, 32'h1);
      last_entry_joined();

      // A core reset clears the count and the line held twice
      pulse_reset(1, 0, reset_minimum());
      configure(1, 0);
      restore_zones();
      set_enable(1);
      wait_idle();
      send_conv(OP_READ, 182, page_m);
      wait_done();
    endtask

    // With two free entries counted too many, reads held in all entries but the last two let a pair of reads
    // of one line in, and the second one joins the first at CC in the last entry. An error response on their
    // line read fails both. No other request is sent until the held reads return, because the table then
    // has no free entry left while it counts two.
    static task automatic last_entry_joined();
      bit [27:0]   line;
      int unsigned primary;
      int unsigned joined;
      set_enable(1);
      for (int index = 0; index < miss_depth - 2; index++) begin
        line = 28'(ZONE_PAGES / 4 + 400 + index);
        dram_held_lines[line] = 1;
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * (400 + index)));
      end
      wait_reads_in_flight(miss_depth - 2, "reads held in all entries but the last two");
      line = 28'(ZONE_PAGES / 4 + 450);
      dram_held_lines[line] = 1;
      arm_error(line);
      primary = next_id;
      send(OP_READ, NS_CONV, 14'd1, 18'(4 * 450 + 1));
      joined = next_id;
      send(OP_READ, NS_CONV, 14'd1, 18'(4 * 450 + 2));
      wait_reads_in_flight(miss_depth - 1, "read of the line in the next to last entry");
      wait_cycles(20);
      check(dram_last_ar_line[miss_depth - 2] == line,
            $sformatf("the read of line %h took an ID other than %0d", line, miss_depth - 2));
      dram_held_lines.delete(line);
      wait_request(primary, "read whose line read returns an error");
      wait_request(joined, "read in the last entry behind it");
      check(requests[joined].accept_cycle == requests[primary].accept_cycle + 1,
            "the reads of the last two entries were not accepted in consecutive cycles");
      check(requests[primary].status == ST_DRAM_ERROR && requests[joined].status == ST_DRAM_ERROR,
            $sformatf("reads of line %h in the last two entries completed %0d and %0d on an error response", line,
                      requests[primary].status, requests[joined].status));
      check(dram_line_reads[line] == 1,
            $sformatf("line %h read %0d times, its reads joined one line read", line, dram_line_reads[line]));
      dram_held_lines.delete();
      wait_done();
    endtask

    // Word N of each bank is hit on its second write: the OPEN word that the first append writes for the
    // odd zone, and a second register write for the even one.
    static task automatic desc_parity();
      int          word;
      int          bit_index;
      int          nth;
      int          zones [2];
      bit [38:0]   intended [2];
      bit [38:0]   desc;
      bit [31:0]   low;
      bit [31:0]   high;
      bit [31:0]   position;
      int unsigned count_before;

      if (!$value$plusargs("desc_upset_word=%d", word) || !$value$plusargs("desc_upset_bit=%d", bit_index) ||
          !$value$plusargs("desc_upset_write=%d", nth) || word < 16 || word > 2047 || bit_index < 0 ||
          bit_index > 38 || nth != 2) begin
        fail("this run needs +desc_upset_word=N (16 to 2047), +desc_upset_bit=B (0 to 38) and +desc_upset_write=2");
        return;
      end
      zones[0] = 2 * word;
      zones[1] = 2 * word + 1;

      set_enable(0);
      write_zone(zones[0], 1'b0, ZS_EMPTY, 14'd0, 19'd0);
      write_zone(zones[1], 1'b1, ZS_EMPTY, 14'h2B00, 19'd0);
      set_enable(1);
      send(OP_APPEND, NS_ALL, 14'(zones[1]), 18'd0);
      wait_done();
      wait_cycles(20);
      set_enable(0);
      write_zone(zones[0], 1'b0, ZS_EMPTY, 14'd0, 19'd0);
      set_enable(1);
      for (int side = 0; side < 2; side++) begin
        desc_upset[zones[side]] = 1;
        intended[side] = stored_desc[zones[side]];
      end

      // The stored word and its parity are read back as they are
      for (int side = 0; side < 2; side++) begin
        reg_write(REG_ZONE_INDEX, zones[side]);
        reg_write(REG_ZONE_CMD, 32'h1);
        reg_read(REG_ZONE_DESC_LO, low);
        reg_read(REG_ZONE_DESC_HI, high);
        desc = {high[6:0], low};
        check(desc == (intended[side] ^ (39'd1 << bit_index)),
              $sformatf("zone %0d reads back %h, expected the written %h with bit %0d upset", zones[side], desc,
                        intended[side], bit_index));
      end
      desc_hi_known = 0;

      // Every request that reads the word completes DESC_PARITY and changes nothing
      count_before = status_seen[ST_DESC_PARITY];
      reg_read(REG_ALLOC_POS, position);
      send(OP_READ, NS_ALL, 14'(zones[0]), 18'd4);
      send(OP_WRITE, NS_ALL, 14'(zones[0]), 18'd5);
      send(OP_TRIM, NS_ALL, 14'(zones[0]), 18'd6);
      send(OP_APPEND, NS_ALL, 14'(zones[0]), 18'd0);
      send(OP_ZRESET, NS_ALL, 14'(zones[0]), 18'd0);
      send(OP_APPEND, NS_ALL, 14'(zones[1]), 18'd0);
      send(OP_WRITE, NS_ALL, 14'(zones[1]), 18'd1);
      send(OP_READ, NS_ALL, 14'(zones[1]), 18'd0);
      send(OP_ZRESET, NS_ALL, 14'(zones[1]), 18'd0);
      send(OP_FINISH, NS_ALL, 14'(zones[1]), 18'd0);
      send_raw(3'd6, NS_ALL, {2'b0, 12'(zones[0]), 18'd7});
      send_raw(OP_READ, NS_ALL, {14'h1000, 18'd0});
      wait_done();
      check(status_seen[ST_DESC_PARITY] == count_before + 10,
            $sformatf("%0d of 10 requests to the upset zones completed DESC_PARITY",
                      status_seen[ST_DESC_PARITY] - count_before));
      reg_expect(REG_ERROR, 32'h0, 32'h7, "ERROR after DESC_PARITY completions");
      reg_expect(REG_ALLOC_POS, position, 32'hFFFF_FFFF, "ALLOC_POS after a write that completed DESC_PARITY");
      check_open_zones("open zone whose descriptor is upset");

      // FLUSH writes the open zone's word again and a register write mends the other
      set_enable(0);
      wait_idle();
      run_flush();
      desc_upset[zones[1]] = 0;
      write_zone(zones[0], 1'b0, ZS_EMPTY, 14'd0, 19'd0);
      set_enable(1);
      send(OP_READ, NS_ALL, 14'(zones[0]), 18'd4);
      send(OP_WRITE, NS_ALL, 14'(zones[0]), 18'd5);
      send(OP_APPEND, NS_ALL, 14'(zones[1]), 18'd0);
      send(OP_READ, NS_ALL, 14'(zones[1]), 18'd0);
      send(OP_READ, NS_ALL, 14'(zones[1]), 18'd1);
      wait_done();
      check_zone_desc(zones[0], stored_desc[zones[0]], 39'h7F_FFFF_FFFF, "descriptor written again");
      check_zone_desc(zones[1], stored_desc[zones[1]], 39'h7F_FFFF_FFFF, "descriptor written again by FLUSH");
    endtask

    // A ZONE_CMD write raised right after the last write-back of the line sweep meets FLUSH writing one
    // open-zone pointer in every cycle, and must wait for a free slot of the queue.
    static task automatic zone_cmd_during_flush();
      bit [11:0]   zone;
      bit [38:0]   desc;
      bit [31:0]   value;
      bit [31:0]   unused;
      bit          acked;
      int unsigned writes_before;
      int unsigned needed;
      int unsigned waited;

      set_enable(0);
      needed = OPEN_MAX - open_count;
      for (int index = 0; index < int'(needed); index++)
        write_zone(12'h400 + 12'(index), 1'b1, ZS_EMPTY, 14'h2C00 + 14'(index), 19'd0);
      set_enable(1);
      for (int index = 0; index < int'(needed); index++)
        send(OP_APPEND, NS_ALL, 14'h400 + 14'(index), 18'd0);
      wait_done();
      check_open_zones("table filled before FLUSH");

      for (int attempt = 0; attempt < 4; attempt++) begin
        zone = 12'h500 + 12'(attempt);
        desc = make_desc(1'b1, ZS_CLOSED, 14'h2D00 + 14'(attempt), 19'(100 + attempt));

        // One dirty line, in the last set that the sweep visits
        send_conv(OP_WRITE, 255, attempt);
        wait_done();
        set_enable(0);
        wait_idle();
        reg_write(REG_ZONE_INDEX, zone);
        reg_write(REG_ZONE_DESC_LO, desc[31:0]);
        reg_write(REG_ZONE_DESC_HI, {27'b0, desc[36:32]});
        desc_hi_known = 0;

        writes_before = dram_eviction_writes;
        reg_write(REG_CTRL, 32'h2);
        waited = 0;
        while (dram_eviction_writes == writes_before && waited < 5000) begin
          clock_edge();
          waited++;
        end
        check(dram_eviction_writes == writes_before + 1, "FLUSH wrote back no line of the last set");
        wait_cycles(6 * attempt);
        csr_access(1, REG_ZONE_CMD, 32'h2, unused, acked, 1);
        check(acked, "ZONE_CMD write during FLUSH not acknowledged");
        set_zone(zone, 1'b1, ZS_CLOSED, 14'h2D00 + 14'(attempt), 19'(100 + attempt));

        waited = 0;
        do begin
          reg_read(REG_CTRL, value);
          waited++;
        end while (value[1] && waited < 400);
        check(!value[1], "FLUSH did not finish");
        flush_done();
        check_zone_desc(zone, stored_desc[zone], 39'h7F_FFFF_FFFF,
                        $sformatf("ZONE_CMD write raised %0d cycles after the last write-back of FLUSH", 6 * attempt));
        set_enable(1);
      end
      check_open_zones("after the FLUSH rounds");
    endtask

    // FILLS UNDER FLUSH
    // After its line sweep FLUSH writes one open-zone entry in each cycle in which ZL holds no request.
    // ENABLE is set during the line sweep, so RANGE requests pass ZR in the cycles that the line steps leave
    // and then in every cycle, which holds the pointer sweep at entry 1. Entry 0 is written in the sweep's
    // first cycle, before any of them reaches ZL, so its zone stays open. The zones of entries 1 to 31 then
    // fill one every eight cycles, with ZL free only at the given distance after each fill. A fill accepted
    // in cycle 0 looks at the table in cycle 5, its FULL word is written in cycle 7 and its entry stays up
    // to cycle 12, so distances 3 to 7 put the pointer write in every cycle after the FULL word.
    static task automatic fills_under_flush();
      be_ready_percent = 100;
      for (int zone = 0; zone < 4096; zone++)
        if (zone_open[zone])
          send(OP_FINISH, NS_ALL, 14'(zone), 18'd0);
      wait_done();
      set_enable(0);
      write_zone(12'h600, 1'b1, ZS_CLOSED, 14'h3600, 19'd1000);
      set_enable(1);
      send(OP_APPEND, NS_ALL, 14'h600, 18'd0);
      wait_done();
      for (int distance = 3; distance <= 7; distance++)
        fill_round_under_flush(distance);
      check_zone_desc(12'h600, stored_desc[12'h600], 39'h7F_FFFF_FFFF, "open zone of entry 0 after the FLUSH rounds");
    endtask

    static task automatic fill_round_under_flush(input int unsigned distance);
      bit [31:0]   value;
      int unsigned accepted;
      int unsigned run;
      int unsigned waits;
      int unsigned first;
      int unsigned gap;
      int unsigned tries;
      int unsigned slots [$];

      set_enable(0);
      for (int entry = 1; entry < OPEN_MAX; entry++)
        write_zone(12'h600 + 12'(entry), 1'b1, ZS_CLOSED, 14'h3600 + 14'(entry), 19'(ZONE_PAGES - 2));
      set_enable(1);
      for (int entry = 1; entry < OPEN_MAX; entry++)
        send(OP_APPEND, NS_ALL, 14'h600 + 14'(entry), 18'd0);
      wait_done();
      check_open_zones("every entry holds a zone one page short of full");
      set_enable(0);
      wait_idle();
      reg_write(REG_CTRL, 32'h2);
      set_enable(1);

      // RANGE requests until 16 pass in consecutive cycles
      accepted = fe_accepted;
      run = 0;
      waits = 0;
      while (run < 16) begin
        if (fe_pending() < 3)
          send(OP_READ, NS_ABSENT, 14'd0, 18'd0);
        clock_edge();
        if (fe_accepted != accepted) begin
          run++;
        end else begin
          run = 0;
          waits++;
        end
        accepted = fe_accepted;
      end
      check(waits > 8, "the requests ahead of the fills never waited for the line sweep of FLUSH");

      // One fill every eight cycles, RANGE requests around it
      first = next_id;
      gap = 0;
      for (int slot = 0; slot < 8 * (OPEN_MAX - 1); slot++) begin
        if (slot % 8 == int'(distance)) begin
          gap++;
          continue;
        end
        if (slot % 8 == 0)
          send(OP_APPEND, NS_ALL, 14'h600 + 14'(1 + slot / 8), 18'd0, PH_NONE, gap);
        else
          send(OP_READ, NS_ABSENT, 14'd0, 18'd0, PH_NONE, gap);
        slots.push_back(slot);
        gap = 0;
      end
      wait_done();
      foreach (slots[index])
        check(requests[first + index].accept_cycle == requests[first - 1].accept_cycle + 1 + slots[index],
              $sformatf("distance %0d: request %0d of the fills accepted %0d cycles after the one ahead, not %0d",
                        distance, index, requests[first + index].accept_cycle - requests[first - 1].accept_cycle,
                        1 + slots[index]));

      tries = 0;
      do begin
        reg_read(REG_CTRL, value);
        tries++;
      end while (value[1] && tries < 400);
      check(!value[1], "FLUSH did not finish");
      flush_done();
      for (int entry = 1; entry < OPEN_MAX; entry++)
        check_zone_desc(12'h600 + 12'(entry), make_desc(1'b1, ZS_FULL, 14'h3600 + 14'(entry), 19'(ZONE_PAGES)),
                        39'h7F_FFFF_FFFF,
                        $sformatf("zone of entry %0d filled %0d cycles before FLUSH wrote the entry", entry, distance));
      check_open_zones("after FLUSH over the filled zones");
    endtask

    // LONG RUNS, outside the bench of CI
    // Conventional writes over 64 cached lines, fed as fast as the front end takes them
    static task automatic stream_writes(input int unsigned count);
      int unsigned sent;
      sent = 0;
      while (sent < count) begin
        while (fe_pending() < 16 && sent < count) begin
          send_conv(OP_WRITE, (sent / 4) % 64, sent % 4);
          sent++;
        end
        clock_edge();
      end
      wait_done();
    endtask

    static task automatic test_rollover();
      bit [13:0]   superblocks [3];
      bit [31:0]   value;
      int unsigned count_before;

      power_up(8, 0);
      be_ready_percent = 100;
      warm_lines(0, 64);
      for (int index = 0; index < 2; index++) begin
        superblocks[index] = fresh_superblock();
        push_superblock(superblocks[index]);
      end

      section("superblock rollover after 2^18 pages, next superblock queued");
      stream_writes(ZONE_PAGES - 2);
      reg_expect(REG_ALLOC_POS, {superblocks[0], 18'h3FFFE}, 32'hFFFF_FFFF, "ALLOC_POS two pages before the end");
      reg_expect(REG_STATUS, 32'h1_0000, 32'h1F_0000, "STATUS free-queue entries before the rollover");
      stream_writes(3);
      reg_expect(REG_ALLOC_POS, {superblocks[1], 18'd1}, 32'hFFFF_FFFF, "ALLOC_POS after the rollover");
      reg_expect(REG_STATUS, 32'h0, 32'h1F_0000, "STATUS free-queue entries after the rollover");
      check_counters();
      section_end();

      section("superblock used up with the queue empty, then one pushed");
      stream_writes(ZONE_PAGES - 1);
      check_counters();
      count_before = status_seen[ST_NO_SPACE];
      send_conv(OP_WRITE, 7, 2);
      send_conv(OP_READ, 7, 2);
      wait_done();
      check(status_seen[ST_NO_SPACE] == count_before + 1,
            "the write after the last page of the last superblock did not complete NO_SPACE");
      reg_expect(REG_ERROR, 32'h4, 32'h4, "ERROR.NO_SPACE at the end of the last superblock");
      reg_write(REG_ERROR, 32'h4);
      superblocks[2] = fresh_superblock();
      push_superblock(superblocks[2]);
      space_short = 0;
      stream_writes(2);
      reg_expect(REG_ALLOC_POS, {superblocks[2], 18'd2}, 32'hFFFF_FFFF, "ALLOC_POS in the superblock pushed last");
      wait_idle();
      check_counters();
      section_end();
    endtask

    // Reads of the zone under conversion, one every few dozen cycles, until the engine stops
    static task automatic wait_long_conversion(input int zone, input int unsigned lines);
      bit [31:0]   status;
      bit [31:0]   cursor;
      int unsigned polls;
      polls = 0;
      do begin
        repeat (20) begin
          if (fe_pending() < 2)
            send(OP_READ, NS_ALL, 14'(zone), 18'(urange(0, 4 * lines - 1)));
          wait_cycles(urange(20, 60));
        end
        reg_read(REG_STATUS, status);
        polls++;
        if (polls % 500 == 0) begin
          reg_read(REG_RELOC_CURSOR, cursor);
          note($sformatf("conversion of zone %0d at line %0d of %0d", zone, cursor[16:0], lines));
        end
      end while (status[3] && polls < 20000);
      check(!status[3], $sformatf("conversion of zone %0d did not end", zone));
      wait_done();
    endtask

    static task automatic test_full_zone();
      int          zone;
      int unsigned lines;
      bit [13:0]   dest;
      int unsigned count_before;

      zone = 2;
      lines = ZONE_PAGES / 4;
      dest = 14'h3000;
      power_up(8, 1);
      be_ready_percent = 100;
      dram_read_latency_max = 12;
      dram_write_latency_max = 12;
      set_enable(0);
      write_zone(zone, 1'b0, ZS_EMPTY, 14'd0, 19'd0);
      set_enable(1);

      section("conversion of a whole conventional zone to sequential, 65,536 lines");
      start_reloc(zone, 1, dest, lines);
      wait_long_conversion(zone, lines);
      finish_reloc();
      check(copies_seen == 4 * lines, $sformatf("%0d copy commands for %0d lines", copies_seen, lines));
      check_zone_desc(zone, make_desc(1'b1, ZS_FULL, dest, 19'(ZONE_PAGES)), 39'h7F_FFFF_FFFF,
                      "zone converted whole to sequential");
      count_before = status_seen[ST_ZONE_STATE];
      send(OP_APPEND, NS_ALL, 14'(zone), 18'd0);
      send(OP_WRITE, NS_ALL, 14'(zone), 18'(ZONE_PAGES - 1));
      for (int index = 0; index < 2000; index++)
        send(OP_READ, NS_ALL, 14'(zone), 18'(index < 4 ? ZONE_PAGES - 1 - index : urange(0, ZONE_PAGES - 1)));
      wait_done();
      check(status_seen[ST_ZONE_STATE] == count_before + 2, "writes to the converted zone did not give ZONE_STATE");
      section_end();

      section("conversion of the whole sequential zone back to conventional");
      start_reloc(zone, 0, 14'd0, lines);
      wait_long_conversion(zone, lines);
      finish_reloc();
      wait_idle();
      check_zone_desc(zone, 39'h0, 39'h1, "zone converted whole to conventional");
      check_dram_lines({12'(zone), 18'd0}, lines, "lines written by the conversion");
      for (int index = 0; index < 2000; index++)
        send(OP_READ, NS_ALL, 14'(zone), 18'(index < 4 ? ZONE_PAGES - 1 - index : urange(0, ZONE_PAGES - 1)));
      wait_idle();
      check_counters();
      section_end();
    endtask

    // DRAIN OF A CLAIMED LINE WITH THE MISS TABLE FULL
    // A read of line 0 waits for its fill in one entry and reads of lines one key bit away in all the others.
    // Their fills return errors, so those lines are never cached and stay cold for the next round.
    static task automatic claim_rounds();
      bit [11:0]   zones [2];
      bit [27:0]   claim;
      bit [27:0]   filler;
      bit [27:0]   fillers [$];
      int unsigned round;
      int unsigned errors_before;

      zones[0] = 12'h0A5;
      zones[1] = 12'hF5A;
      set_enable(0);
      for (int side = 0; side < 2; side++) begin
        write_zone(zones[side], 1'b0, ZS_EMPTY, 14'd0, 19'd0);
        for (int bit_index = 0; bit_index < 12; bit_index++)
          write_zone(zones[side] ^ (12'd1 << bit_index), 1'b0, ZS_EMPTY, 14'd0, 19'd0);
      end
      set_enable(1);

      round = 0;
      for (int index = 0; index < miss_depth - 1; index++) begin
        for (int side = 0; side < 2; side++) begin
          claim = {zones[side], 16'd0};
          fillers.delete();
          for (int slot = 0; slot < miss_depth - 1; slot++) begin
            if (slot != index) begin
              filler = claim ^ (28'd1 << ((slot + round) % 28));
              fillers.push_back(filler);
              dram_held_lines[filler] = 1;
              arm_error(filler);
            end
          end
          dram_held_lines[claim] = 1;

          // Entries are taken lowest first, so the read of the claimed line lands in entry index
          for (int slot = 0; slot < index; slot++)
            send_gpn(OP_READ, {fillers[slot], 2'(urange(0, 3))});
          wait_reads_in_flight(index, "reads ahead of the claimed line");
          send_gpn(OP_READ, {claim, 2'(urange(0, 3))});
          wait_reads_in_flight(index + 1, "read of the line to be claimed");
          for (int slot = index; slot < fillers.size(); slot++)
            send_gpn(OP_READ, {fillers[slot], 2'(urange(0, 3))});
          wait_reads_in_flight(miss_depth - 1, "reads behind the claimed line");

          errors_before = status_seen[ST_DRAM_ERROR];
          start_reloc(zones[side], 1, 14'h2000 + 14'(round), 1);
          wait_cycles(60);
          reg_expect(REG_RELOC_CURSOR, 0, 32'h1_FFFF,
                     $sformatf("line converted while a read of it waits in miss-table entry %0d", index));
          dram_held_lines.delete(claim);
          wait_cursor(1, $sformatf("drain with reads one key bit away in the other entries (entry %0d)", index));
          dram_held_lines.delete();
          finish_reloc();
          wait_done();
          check(status_seen[ST_DRAM_ERROR] == errors_before + fillers.size(),
                $sformatf("%0d DRAM_ERROR completions for %0d fills with an error response",
                          status_seen[ST_DRAM_ERROR] - errors_before, fillers.size()));

          set_enable(0);
          write_zone(zones[side], 1'b0, ZS_EMPTY, 14'd0, 19'd0);
          set_enable(1);
          round++;
        end
      end
    endtask

    // Reads of line 0 sent in every cycle around START, so that one passes ZR just before the claim
    static task automatic claim_timing_sweep(input bit [11:0] zone, input int unsigned delays);
      set_enable(0);
      write_zone(zone, 1'b0, ZS_EMPTY, 14'd0, 19'd0);
      set_enable(1);
      for (int delay = 0; delay < int'(delays); delay++) begin
        fork
          start_reloc(zone, 1, 14'h2400 + 14'(delay), 1);
          begin
            wait (csr_raised && csr_raised_address == REG_RELOC_CTRL);
            wait_cycles(delay);
            send_gpn(OP_READ, {zone, 16'd0, 2'(delay)});
            send_gpn(OP_READ, {zone, 16'd0, 2'(delay + 1)});
            fe_present_now();
          end
        join
        finish_reloc();
        wait_done();
        set_enable(0);
        write_zone(zone, 1'b0, ZS_EMPTY, 14'd0, 19'd0);
        set_enable(1);
      end
    endtask

    // STALE FIRST LINE
    // Page 0 is written while the zone is conventional, and the zone is then declared an empty sequential
    // zone with ENABLE low. Its first line stays cached and dirty with a mapping that the zone no longer has.
    static task automatic stale_first_line(input bit [11:0] zone, input bit [13:0] base);
      send_gpn(OP_WRITE, {zone, 18'd0});
      wait_done();
      set_enable(0);
      write_zone(zone, 1'b1, ZS_EMPTY, base, 19'd0);
      set_enable(1);
    endtask

    static function automatic int unsigned line_reads(input bit [27:0] line);
      return dram_line_reads.exists(line) ? dram_line_reads[line] : 0;
    endfunction

    static function automatic int unsigned line_writes(input bit [27:0] line);
      return dram_line_writes.exists(line) ? dram_line_writes[line] : 0;
    endfunction

    // The invalidate drops the stale copy, so the read after the conversion misses and FLUSH finds
    // nothing of the line to write back.
    static task automatic stale_line_dropped(input bit [11:0] zone);
      bit [27:0]   line;
      int unsigned read;
      int unsigned reads_before;
      line = {zone, 16'd0};
      stale_first_line(zone, 14'h2B00);
      start_reloc(zone, 0, 14'd0, 1);
      finish_reloc();
      reads_before = line_reads(line);
      read = next_id;
      send_gpn(OP_READ, {zone, 18'd0});
      wait_done();
      set_enable(0);
      wait_idle();
      run_flush();
      set_enable(1);
      check(requests[read].status == ST_UNMAPPED,
            $sformatf("page 0 of the converted empty zone read with status %0d", requests[read].status));
      check(line_reads(line) == reads_before + 1,
            $sformatf("%0d map-line reads of the converted first line, expected one", line_reads(line) - reads_before));
      check(line_writes(line) == 1,
            $sformatf("%0d map-line writes of the converted first line, expected only the conversion's own",
                      line_writes(line)));
      check_dram_lines({zone, 18'd0}, 1, "converted first line after FLUSH");
    endtask

    // An append accepted in each cycle from six before the core takes START to twelve after it. One that
    // passes ZD ahead of START is converted as a mapped page, one behind it completes ZONE_BUSY, and one
    // held on the claim of the only line replays after the end and finds a conventional zone (INVALID).
    // The crossing hides when the core takes START, so only the order of the three outcomes is fixed.
    static task automatic append_over_start(input bit [11:0] zone, input int unsigned delays);
      int unsigned append;
      int unsigned read;
      int unsigned passed;
      int unsigned refused;
      int unsigned held;
      passed = 0;
      refused = 0;
      held = 0;
      for (int delay = 0; delay < int'(delays); delay++) begin
        stale_first_line(zone, 14'h2C00 + 14'(delay));
        append = next_id;
        fork
          start_reloc(zone, 0, 14'd0, 1);
          begin
            wait (csr_raised && csr_raised_address == REG_RELOC_CTRL);
            wait_cycles(delay);
            send(OP_APPEND, NS_ALL, {2'b0, zone}, 18'd0);
            fe_present_now();
          end
        join
        finish_reloc();
        wait_done();
        read = next_id;
        send_gpn(OP_READ, {zone, 18'd0});
        wait_done();
        if (requests[append].status == ST_OK) begin
          passed++;
          check(refused == 0 && held == 0,
                $sformatf("append %0d cycles after the START write completed OK after a later outcome", delay));
          check(requests[read].status == ST_OK,
                $sformatf("append %0d cycles after the START write completed OK, but page 0 read with status %0d",
                          delay, requests[read].status));
        end else begin
          if (requests[append].status == ST_INVALID) begin
            held++;
          end else begin
            refused++;
            check(held == 0, $sformatf("append %0d cycles after the START write completed ZONE_BUSY after INVALID",
                                       delay));
          end
          check(requests[append].status == ST_ZONE_BUSY || requests[append].status == ST_INVALID,
                $sformatf("append %0d cycles after the START write completed with status %0d", delay,
                          requests[append].status));
          check(requests[read].status == ST_UNMAPPED,
                $sformatf("append %0d cycles after the START write was refused, but page 0 read with status %0d",
                          delay, requests[read].status));
        end
        if (delay == int'(delays) - 1) begin
          note($sformatf("appends around START: %0d passed ahead of it, %0d refused, %0d held on the claim", passed,
                         refused, held));
          check(passed != 0 && refused != 0 && held != 0,
                $sformatf("%0d appends passed, %0d were refused and %0d held, so the sweep missed an outcome", passed,
                          refused, held));
        end
      end
    endtask

    // LAST LINE AGAINST THE MAP-WRITE RESPONSE
    // A one-line conversion to conventional whose map write is answered late. A write of page 0 and an
    // append go in around the response, and each outcome is fixed by its distance from the B beat:
    // held on the claim up to the beat (the conventional outcome), ZONE_BUSY one cycle after it, and the
    // converted zone from two cycles on.
    static task automatic last_line_over_response(input bit [11:0] zone, input int unsigned delays);
      int unsigned request;
      int unsigned read;
      int unsigned writes_before;
      int          distance;
      bit [2:0]    opcode;
      bit [3:0]    expected;
      bit [31:0]   mapped;
      int unsigned outcomes [3];
      for (int index = 0; index < 3; index++)
        outcomes[index] = 0;
      for (int delay = 0; delay < 2 * int'(delays); delay++) begin
        opcode = delay < int'(delays) ? OP_WRITE : OP_APPEND;
        set_enable(0);
        write_zone(zone, 1'b1, ZS_CLOSED, 14'h2E00 + 14'(delay), 19'd2);
        set_enable(1);
        mapped = {14'h2E00 + 14'(delay), 18'd0};
        dram_hold_reloc_writes = 1;
        writes_before = line_writes({zone, 16'd0});
        start_reloc(zone, 0, 14'd0, 1);
        wait (line_writes({zone, 16'd0}) != writes_before);
        wait_cycles(20);
        request = next_id;
        fork
          begin
            dram_hold_reloc_writes = 0;
          end
          begin
            wait_cycles(delay % int'(delays));
            send(opcode, NS_ALL, {2'b0, zone}, 18'd0);
            fe_present_now();
          end
        join
        wait_done();
        finish_reloc();
        read = next_id;
        send_gpn(OP_READ, {zone, 18'd0});
        wait_done();

        distance = int'(requests[request].accept_cycle) - int'(reloc_last_b);
        if (distance == 1)
          expected = ST_ZONE_BUSY;
        else
          expected = opcode == OP_WRITE ? ST_OK : ST_INVALID;
        outcomes[distance < 1 ? 0 : distance == 1 ? 1 : 2]++;
        check(requests[request].status == expected,
              $sformatf("opcode %0d accepted %0d cycles after the last map-write response completed with status %0d, expected %0d",
                        opcode, distance, requests[request].status, expected));
        if (requests[request].status == ST_OK)
          check(requests[read].status == ST_OK && requests[read].ppa == requests[request].ppa &&
                requests[request].aux == mapped,
                $sformatf("conventional write of page 0 gave PPA %h aux %h, and page 0 then read %h", requests[request].ppa,
                          requests[request].aux, requests[read].ppa));
        else
          check(requests[read].status == ST_OK && requests[read].ppa == mapped,
                $sformatf("page 0 read %h with status %0d after a refused change, expected %h", requests[read].ppa,
                          requests[read].status, mapped));
        if (delay == 2 * int'(delays) - 1)
          check(outcomes[0] != 0 && outcomes[1] != 0 && outcomes[2] != 0,
                $sformatf("distances from the response: %0d up to it, %0d one after, %0d later, so the sweep missed one",
                          outcomes[0], outcomes[1], outcomes[2]));
      end
    endtask

    // The stale first line becomes the PLRU victim of set 0, and the fill of another line of the set takes
    // its R beat in each cycle around the claim. Eviction writes get their response late, so a map write
    // that did not wait for them would be answered first and then overwritten by the stale line.
    static task automatic victim_over_claim(input bit [11:0] zone, input bit [11:0] filler_zone,
                                            input int unsigned first_delay, input int unsigned last_delay);
      bit [27:0]   line;
      bit [27:0]   fill_line;
      int unsigned next_line;
      int unsigned writes_before;
      int unsigned read;
      int unsigned evicted;
      int unsigned waited;
      line = {zone, 16'd0};
      next_line = 0;
      evicted = 0;
      for (int delay = first_delay; delay <= int'(last_delay); delay++) begin
        // Four new lines leave no way of the set invalid. The first line is then touched, and three more
        // new lines take the other ways, which leaves the tree PLRU pointing at it.
        for (int index = 0; index < 4; index++) begin
          send_gpn(OP_READ, {filler_zone, 16'(256 * next_line), 2'd0});
          next_line++;
          wait_done();
        end
        stale_first_line(zone, 14'h2D00 + 14'(delay));
        for (int index = 0; index < 3; index++) begin
          send_gpn(OP_READ, {filler_zone, 16'(256 * next_line), 2'd0});
          next_line++;
          wait_done();
        end

        fill_line = {filler_zone, 16'(256 * next_line)};
        next_line++;
        dram_held_lines[fill_line] = 1;
        send_gpn(OP_READ, {fill_line, 2'd0});
        waited = 0;
        while (line_reads(fill_line) == 0 && waited < 200) begin
          clock_edge();
          waited++;
        end
        check(line_reads(fill_line) != 0, $sformatf("no map-line read of line %h", fill_line));
        dram_hold_eviction_writes = 1;
        writes_before = line_writes(line);
        fork
          start_reloc(zone, 0, 14'd0, 1);
          begin
            wait (csr_raised && csr_raised_address == REG_RELOC_CTRL);
            wait_cycles(delay);
            dram_held_lines.delete(fill_line);
          end
        join
        wait_cycles(40);
        dram_hold_eviction_writes = 0;
        finish_reloc();
        wait_done();
        if (line_writes(line) == writes_before + 2)
          evicted++;
        else
          check(line_writes(line) == writes_before + 1,
                $sformatf("%0d writes of the first line in a conversion", line_writes(line) - writes_before));

        read = next_id;
        send_gpn(OP_READ, {zone, 18'd0});
        wait_done();
        check(requests[read].status == ST_UNMAPPED,
              $sformatf("page 0 read with status %0d after the conversion, R beat %0d cycles after the START write",
                        requests[read].status, delay));
        check_dram_lines({zone, 18'd0}, 1, "converted first line");
      end
      note($sformatf("the fill evicted the stale first line in %0d of %0d conversions", evicted,
                     last_delay - first_delay + 1));
      check(evicted != 0 && evicted != last_delay - first_delay + 1,
            $sformatf("the fill evicted the stale line in %0d of %0d conversions, so the sweep missed one side",
                      evicted, last_delay - first_delay + 1));
    endtask

    // Map type on each side of the cursor of a conversion to conventional, seen on AR
    static task automatic cursor_sides();
      int          zone;
      int unsigned lines;
      int unsigned reads_before [int unsigned];
      bit [31:0]   value;
      bit [31:0]   again;
      int unsigned cursor;
      int unsigned seen;

      zone = ZONE_SEQ_FIRST + 5;
      lines = 16;
      for (int index = 0; index < 60; index++)
        send_append(5);
      wait_done();
      dram_write_latency_min = 40;
      dram_write_latency_max = 60;
      start_reloc(zone, 0, 14'd0, lines);
      do
        reg_read(REG_RELOC_CURSOR, value);
      while (value[16:0] < 3 && reloc_active);
      dram_hold_reloc_writes = 1;
      do begin
        wait_cycles(80);
        reg_read(REG_RELOC_CURSOR, value);
        wait_cycles(80);
        reg_read(REG_RELOC_CURSOR, again);
      end while (value != again);
      cursor = value[16:0];
      check(cursor >= 3 && cursor < lines - 1, $sformatf("cursor stopped at %0d, outside the lines under test", cursor));
      for (int unsigned line = 0; line < lines; line++)
        reads_before[line] = dram_line_reads.exists({12'(zone), 16'(line)}) ? dram_line_reads[{12'(zone), 16'(line)}] : 0;
      for (int unsigned line = 0; line < lines; line++)
        if (line != cursor)
          send(OP_READ, NS_SEQ, 14'd5, 18'(4 * line + urange(0, 3)));
      wait_done();
      for (int unsigned line = 0; line < lines; line++) begin
        seen = dram_line_reads.exists({12'(zone), 16'(line)}) ? dram_line_reads[{12'(zone), 16'(line)}] : 0;
        if (line < cursor)
          check(seen == reads_before[line] + 1,
                $sformatf("read of line %0d below cursor %0d sent %0d map-line reads, expected one", line, cursor,
                          seen - reads_before[line]));
        else if (line > cursor)
          check(seen == reads_before[line],
                $sformatf("read of line %0d above cursor %0d sent %0d map-line reads, expected none", line, cursor,
                          seen - reads_before[line]));
      end
      dram_hold_reloc_writes = 0;
      finish_reloc();
      wait_done();
      dram_write_latency_min = 3;
      dram_write_latency_max = 30;
    endtask

    // Reads of the line under conversion fill the miss table while its map write is held. A hold takes the
    // highest free entry but never the last free one, so the reads land in entries 23 down to 1, and the
    // claim flag of each must clear at the release.
    static task automatic claimed_line_in_every_entry();
      int          zone;
      int unsigned lines;
      int unsigned first;
      int unsigned cursor;
      bit [31:0]   value;
      bit [31:0]   again;

      zone = ZONE_SEQ_FIRST + 6;
      lines = 16;
      for (int index = 0; index < 60; index++)
        send_append(6);
      wait_done();
      dram_write_latency_min = 40;
      dram_write_latency_max = 60;
      start_reloc(zone, 0, 14'd0, lines);
      do
        reg_read(REG_RELOC_CURSOR, value);
      while (value[16:0] < 3 && reloc_active);
      dram_hold_reloc_writes = 1;
      do begin
        wait_cycles(80);
        reg_read(REG_RELOC_CURSOR, value);
        wait_cycles(80);
        reg_read(REG_RELOC_CURSOR, again);
      end while (value != again);
      cursor = value[16:0];
      check(cursor >= 3 && cursor < 15, $sformatf("cursor stopped at %0d, outside the appended lines", cursor));

      first = next_id;
      for (int index = 0; index < miss_depth - 1; index++)
        send(OP_READ, NS_SEQ, 14'd6, 18'(4 * cursor + urange(0, 3)));
      wait_cycles(200);
      for (int index = 0; index < miss_depth - 1; index++)
        check(!request_done(first + index),
              $sformatf("read %0d of claimed line %0d completed while the line's map write was held", index, cursor));
      reg_expect(REG_RELOC_CURSOR, cursor, 32'h1_FFFF, "RELOC_CURSOR while the claimed line's map write is held");

      dram_hold_reloc_writes = 0;
      finish_reloc();
      wait_done();
      for (int index = 0; index < miss_depth - 1; index++)
        check(request_done(first + index),
              $sformatf("read %0d of claimed line %0d did not complete after the release", index, cursor));
      dram_write_latency_min = 3;
      dram_write_latency_max = 30;
    endtask

    // BACK-END STALL WITH EVERY CREDIT TAKEN
    // Lines 0 to 7 are warmed first. With be_ready low, twelve read hits of them are sent: six take the six
    // egress credits and fill the be_* register and the five FIFO entries, and the other six wait at ZR. An
    // operation from the side register that makes a result must then wait too, because its result has no
    // place. Both tasks hold be_ready low for 300 cycles with such operations waiting, then raise it and check
    // that every result arrives once, as the reference model expects.
    static task automatic stall_with_credits_taken(output int unsigned first_hit);
      be_ready_percent = 0;
      first_hit = next_id;
      for (int index = 0; index < 12; index++)
        send_conv(OP_READ, index % 8, index / 8);
      wait_cycles(40);
    endtask

    static task automatic check_stall_results(input int unsigned first, input int unsigned count,
                                              input string what);
      for (int index = 0; index < int'(count); index++)
        check(request_done(first + index), $sformatf("%s %0d did not complete after be_ready rose", what, index));
    endtask

    // Eight held misses, each with a second read of its line that joins it at CC. Their line reads return
    // during the stall, so sixteen replays wait at ZR for a credit.
    static task automatic replays_behind_stalled_back_end();
      int unsigned first_miss;
      int unsigned first_hit;
      warm_lines(0, 8);
      dram_hold_reads = 1;
      first_miss = next_id;
      for (int index = 0; index < 8; index++) begin
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * (2340 + index)));
        send(OP_READ, NS_CONV, 14'd1, 18'(4 * (2340 + index) + 1));
      end
      wait_reads_in_flight(8, "misses before the stall");
      stall_with_credits_taken(first_hit);
      dram_hold_reads = 0;
      wait_cycles(300);
      be_ready_percent = 100;
      wait_done();
      check_stall_results(first_miss, 16, "read miss");
      check_stall_results(first_hit, 12, "read hit");
      wait_idle();
      check_counters();
    endtask

    // A conversion to sequential of four written lines of zone 18 starts during the stall, so its sixteen
    // copy commands wait at ZR for a credit and the conversion cannot end until be_ready rises.
    static task automatic copies_behind_stalled_back_end();
      int unsigned first_hit;
      bit [31:0]   status;
      be_ready_percent = 100;
      for (int page = 0; page < 16; page++)
        send(OP_WRITE, NS_SPARE, 14'd4, 18'(page));
      warm_lines(0, 8);
      stall_with_credits_taken(first_hit);
      start_reloc(18, 1, 14'h1C00, 4);
      wait_cycles(300);
      reg_read(REG_STATUS, status);
      check(status[3], "the conversion ended while none of its copy commands could leave");
      be_ready_percent = 100;
      finish_reloc();
      wait_done();
      check(copies_seen == 16, $sformatf("%0d copy commands for 4 lines", copies_seen));
      check_stall_results(first_hit, 12, "read hit");
      check_zone_desc(18, make_desc(1'b1, ZS_CLOSED, 14'h1C00, 19'd16), 39'h7F_FFFF_FFFF, "zone converted to sequential");
      for (int page = 0; page < 20; page++)
        send(OP_READ, NS_SPARE, 14'd4, 18'(page));
      wait_idle();
      check_counters();
    endtask

    // OPEN-ZONE TABLE
    // Two sets of 32 zones, each the bitwise complement of the other, are opened in the same order and
    // appended to, so every table entry holds a zone with each bit at 0 and at 1.
    static function automatic bit [11:0] table_zone(input int unsigned set, input int unsigned index);
      bit [11:0] zone;
      zone = 12'(index * 1361) ^ 12'h3C5;
      return set == 0 ? zone : ~zone;
    endfunction

    static task automatic open_zone_sets();
      bit [11:0] zone;

      set_enable(0);
      for (int set = 0; set < 2; set++)
        for (int index = 0; index < OPEN_MAX; index++) begin
          zone = table_zone(set, index);
          write_zone(zone, 1'b1, ZS_EMPTY, 14'h2000 + 14'(zone), 19'd0);
        end
      for (int index = 0; index < OPEN_MAX; index++)
        write_zone(12'h100 + 12'(index), 1'b1, ZS_CLOSED, 14'h2100 + 14'(index), 19'(ZONE_PAGES - 2));
      set_enable(1);

      for (int set = 0; set < 2; set++) begin
        for (int index = 0; index < OPEN_MAX; index++)
          send(OP_APPEND, NS_ALL, {2'b0, table_zone(set, index)}, 18'd0);
        wait_done();
        check_open_zones("table filled");
        for (int round = 0; round < 2; round++)
          for (int index = 0; index < OPEN_MAX; index++) begin
            zone = table_zone(set, index);
            send(OP_APPEND, NS_ALL, {2'b0, zone}, 18'd0);
            send(OP_WRITE, NS_ALL, {2'b0, zone}, 18'(planned_wp[zone] + 1));
            send(OP_READ, NS_ALL, {2'b0, zone}, 18'(urange(0, 2)));
            planned_wp[zone] += 2;
          end
        wait_done();

        // A release followed at once by appends to the released zone and to the zone of the first entry
        for (int index = OPEN_MAX - 1; index > 0; index--) begin
          zone = table_zone(set, index);
          send(index % 2 == 0 ? OP_FINISH : OP_ZRESET, NS_ALL, {2'b0, zone}, 18'd0);
          send(OP_APPEND, NS_ALL, {2'b0, zone}, 18'd0);
          send(OP_APPEND, NS_ALL, {2'b0, table_zone(set, 0)}, 18'd0);
          send(OP_READ, NS_ALL, {2'b0, zone}, 18'd0);
          if (index % 2 != 0)
            send(OP_FINISH, NS_ALL, {2'b0, zone}, 18'd0);
        end
        wait_done();
        check_open_zones("after the releases");
        send(OP_FINISH, NS_ALL, {2'b0, table_zone(set, 0)}, 18'd0);
        wait_done();
        check_open_zones("table emptied");
      end

      // Every entry holds a zone that fills up and retires, then a reset zone opened in its place
      for (int index = 0; index < OPEN_MAX; index++)
        send(OP_APPEND, NS_ALL, 14'h100 + 14'(index), 18'd0);
      wait_done();
      for (int index = 0; index < OPEN_MAX; index++)
        send(OP_APPEND, NS_ALL, 14'h100 + 14'(index), 18'd0);
      wait_done();
      wait_cycles(20);
      check_open_zones("every entry retired");
      for (int index = 0; index < OPEN_MAX; index++)
        send(OP_ZRESET, NS_ALL, {2'b0, table_zone(0, index)}, 18'd0);
      for (int round = 0; round < 3; round++)
        for (int index = 0; index < OPEN_MAX; index++)
          send(OP_APPEND, NS_ALL, {2'b0, table_zone(0, index)}, 18'd0, PH_NONE, round == 1 && index == 0 ? 10 : 0);
      wait_done();
      check_open_zones("every entry taken again");
      for (int index = 0; index < OPEN_MAX; index++)
        send(OP_FINISH, NS_ALL, {2'b0, table_zone(0, index)}, 18'd0);
      wait_done();
      check_open_zones("table emptied again");
      retire_in_every_entry();
    endtask

    // Each open-zone entry in turn holds a zone that fills up while the entries below it hold open zones.
    // Appends and writes to the filled zone follow the filling append every other cycle, each behind a
    // read of another zone so that none takes the same-zone bypass of ZL, and they look the zone up in the
    // table through its FULL word and the four cycles after it. All complete with ZONE_STATE. An open zone then
    // takes the entry back, and the next entry is tried.
    static task automatic retire_in_every_entry();
      bit [11:0]   filled;
      bit [11:0]   opened;
      int unsigned first;
      set_enable(0);
      for (int index = 0; index < OPEN_MAX; index++) begin
        write_zone(12'h440 + 12'(index), 1'b1, ZS_CLOSED, 14'h3200 + 14'(index), 19'(ZONE_PAGES - 1));
        write_zone(12'h460 + 12'(index), 1'b1, ZS_EMPTY, 14'h3280 + 14'(index), 19'd0);
      end
      set_enable(1);
      for (int index = 0; index < OPEN_MAX; index++) begin
        filled = 12'h440 + 12'(index);
        opened = 12'h460 + 12'(index);
        send(OP_APPEND, NS_ALL, {2'b0, filled}, 18'd0);
        first = next_id;
        for (int follower = 0; follower < 10; follower++) begin
          send(OP_READ, NS_ALL, {2'b0, opened}, 18'd0);
          if (follower % 2 == 0)
            send(OP_APPEND, NS_ALL, {2'b0, filled}, 18'd0);
          else
            send(OP_WRITE, NS_ALL, {2'b0, filled}, 18'(follower));
        end
        wait_done();
        for (int follower = 0; follower < 10; follower++)
          check(requests[first + 2 * follower + 1].status == ST_ZONE_STATE,
                $sformatf("request %0d behind the append that filled zone %h in entry %0d completed with status %0d",
                          follower, filled, index, requests[first + 2 * follower + 1].status));
        wait_cycles(10);
        send(OP_APPEND, NS_ALL, {2'b0, opened}, 18'd0);
        wait_done();
      end
      check_open_zones("every entry retired once more and taken by an open zone");
      for (int index = 0; index < OPEN_MAX; index++)
        send(OP_ZRESET, NS_ALL, 14'h460 + 14'(index), 18'd0);
      wait_done();
      check_open_zones("table emptied after the retirements");
    endtask

    // RETIRE WINDOW
    // With 31 zones open, an append opens and fills zone 0x300, and an append that opens zone 0x301 follows
    // it in each cycle from the next one on. The two zones lie in different descriptor banks, so no read of
    // the second delays the first one's FULL word.
    static task automatic retire_window(input int unsigned last_gap);
      bit [11:0]   filled;
      bit [11:0]   opened;
      int unsigned fill;
      int unsigned opener;
      int unsigned distance;
      int unsigned refused;
      int unsigned taken;
      filled = 12'h300;
      opened = 12'h301;
      refused = 0;
      taken = 0;
      for (int gap = 0; gap <= int'(last_gap); gap++) begin
        set_enable(0);
        write_zone(filled, 1'b1, ZS_CLOSED, 14'h3000, 19'(ZONE_PAGES - 1));
        write_zone(opened, 1'b1, ZS_EMPTY, 14'h3100, 19'd0);
        set_enable(1);
        check_open_zones("before the zone fills");
        fill = next_id;
        send(OP_APPEND, NS_ALL, {2'b0, filled}, 18'd0);
        opener = next_id;
        send(OP_APPEND, NS_ALL, {2'b0, opened}, 18'd0, PH_NONE, gap);
        wait_done();
        distance = int'(requests[opener].accept_cycle - requests[fill].accept_cycle);
        check(requests[fill].status == ST_OK,
              $sformatf("the append that fills zone %h completed with status %0d", filled, requests[fill].status));
        if (distance < RETIRE_CYCLES) begin
          refused++;
          check(requests[opener].status == ST_TOO_MANY_OPEN,
                $sformatf("append opening a zone %0d cycles after the fill completed with status %0d, not TOO_MANY_OPEN",
                          distance, requests[opener].status));
        end else begin
          taken++;
          check(requests[opener].status == ST_OK,
                $sformatf("append opening a zone %0d cycles after the fill completed with status %0d, not OK",
                          distance, requests[opener].status));
          send(OP_ZRESET, NS_ALL, {2'b0, opened}, 18'd0);
          wait_done();
        end
        wait_cycles(10);
        if (gap == int'(last_gap))
          check(refused == RETIRE_CYCLES - 1 && taken != 0,
                $sformatf("%0d appends refused and %0d taken in the sweep, expected %0d refused", refused, taken,
                          RETIRE_CYCLES - 1));
      end

      // A zone reset or finish frees the entry for the very next request
      set_enable(0);
      write_zone(filled, 1'b1, ZS_CLOSED, 14'h3000, 19'd100);
      write_zone(opened, 1'b1, ZS_EMPTY, 14'h3100, 19'd0);
      set_enable(1);
      for (int round = 0; round < 2; round++) begin
        send(OP_APPEND, NS_ALL, {2'b0, filled}, 18'd0);
        wait_done();
        check_open_zones("table full again");
        send(round == 0 ? OP_ZRESET : OP_FINISH, NS_ALL, {2'b0, filled}, 18'd0);
        opener = next_id;
        send(OP_APPEND, NS_ALL, {2'b0, opened}, 18'd0);
        wait_done();
        check(requests[opener].status == ST_OK,
              $sformatf("append right behind a zone %s completed with status %0d, not OK",
                        round == 0 ? "reset" : "finish", requests[opener].status));
        send(OP_ZRESET, NS_ALL, {2'b0, opened}, 18'd0);
        wait_done();
      end
    endtask

    // AXI HANDSHAKES TEST
    // Run with +dram_write_both=1, so that the map DRAM raises AWREADY and WREADY only in a cycle in which
    // AWVALID and WVALID are both high. The map DRAM model checks the three valids at every edge of a
    // core reset.
    static task automatic test_handshakes();
      power_up(8, 1);
      be_ready_percent = 100;
      check(dram_write_both, "this run needs +dram_write_both=1");

      section("core resets with an AR, and with an AW and its W, waiting on the channels");
      resets_over_waiting_transfers();
      section_end();

      section("dirty evictions, a conversion and FLUSH with AWREADY and WREADY raised only together");
      writes_taken_whole();
      section_end();

      wait_idle();
      check_counters();
    endtask

    // Each round holds a transfer on its channel with the ready low and resets the core at a random
    // point. A miss's AR waits in even rounds, a dirty eviction's AW and W in odd ones.
    static task automatic resets_over_waiting_transfers();
      bit [3:0][127:0] old_lines;
      int unsigned     waited;
      int unsigned     reads_before;

      for (int round = 0; round < 4; round++) begin
        if (round % 2 == 0) begin
          dram_ar_ready_percent = 0;
          send_conv(OP_READ, 700 + round, 0);
        end else begin
          dirty_set(170 + round, old_lines);
          dram_aw_ready_percent = 0;
          dram_w_ready_percent = 0;
          send_conv(OP_READ, 170 + round + 1024, 0);
        end
        waited = 0;
        while (!(round % 2 == 0 ? dram_ar_waiting : dram_aw_waiting && dram_w_waiting) && waited < 400) begin
          clock_edge();
          waited++;
        end
        check(round % 2 == 0 ? dram_ar_waiting : dram_aw_waiting && dram_w_waiting,
              $sformatf("test set-up: no %s waiting on the channel", round % 2 == 0 ? "AR" : "AW and W"));
        wait_cycles(urange(0, 20));
        pulse_reset(1, 0, reset_minimum());
        dram_ar_ready_percent = 70;
        dram_aw_ready_percent = 70;
        dram_w_ready_percent = 70;
        configure(1, 0);
        restore_zones();
        set_enable(1);

        // The lines behind the cut transfers are read again from DRAM
        reads_before = dram_reads_sent;
        send_conv(OP_READ, round % 2 == 0 ? 700 + round : 170 + round, 0);
        wait_done();
        check(dram_reads_sent == reads_before + 1, "test set-up: the read after the reset hit a line");
      end
    endtask

    // Three sets of four dirty lines each lose a way to the fill of a fifth line, then a conversion to
    // conventional writes its map line and FLUSH writes back the dirty lines left.
    static task automatic writes_taken_whole();
      bit [3:0][127:0] old_lines;
      int unsigned     writes_before;
      int unsigned     joined_before;
      int unsigned     writes;

      writes_before = dram_eviction_writes + dram_reloc_writes;
      joined_before = dram_writes_joined;
      for (int set = 180; set < 183; set++)
        dirty_set(set, old_lines);
      for (int set = 180; set < 183; set++)
        send_conv(OP_READ, set + 1024, 0);
      wait_done();
      wait_writes("evictions");
      check(dram_eviction_writes - writes_before == 3,
            $sformatf("%0d eviction writes for three fills that each evict a dirty way",
                      dram_eviction_writes - writes_before));

      start_line_conversion(4);
      finish_reloc();
      wait_writes("map write of the conversion");
      set_enable(0);
      wait_idle();
      run_flush();
      set_enable(1);
      for (int set = 180; set < 183; set++)
        for (int way = 0; way < 5; way++)
          compare_dram(28'(set + 256 * way), 1, $sformatf("set %0d after FLUSH", set));
      compare_dram({12'(ZONE_SEQ_FIRST + 4), 16'd0}, 1, "line of the conversion");

      writes = dram_eviction_writes + dram_reloc_writes - writes_before;
      note($sformatf("%0d writes, %0d with AW and W taken at one edge", writes, dram_writes_joined - joined_before));
      check(writes > 10 && dram_writes_joined - joined_before == writes,
            "test set-up: not every write had its AW and W taken at one edge");
    endtask

    // RETIRE WINDOW TEST
    // For the bench with tb/ftl_bound_checks.sv, whose assertions follow each filled zone's entry from its
    // FULL word until it leaves the table.
    static task automatic test_retire();
      power_up(8, 1);
      be_ready_percent = 100;

      section("zone reset or finish accepted one and two cycles behind the write or append that fills its zone");
      release_behind_fill();
      section_end();

      section("FLUSH writing open-zone pointers two and three cycles after appends that fill their zones");
      pointer_words_after_fills();
      section_end();

      wait_idle();
      check_counters();
    endtask

    // ZL keeps the operation of the last request when it empties, and FLUSH writes an open-zone pointer
    // in a cycle in which ZL is empty. Entry 0 holds an open zone, the odd entries up to 15 are free and
    // the even ones from 2 hold zones one page short of full. RANGE requests hold the pointer sweep at
    // entry 1, then the appends that fill the zones of entries 2 to 10 follow one every eight cycles,
    // each with three cycles free behind it. The sweep passes a free entry in one of them, so the pointer
    // words that follow the fills come two or three cycles after them, while the filled entries wait
    // for the end of their retire windows. ENABLE is set during the flush. The revisions before the flush
    // fix ask for ENABLE 0 then because of dirty map lines (design review, L6), and only RANGE reads and
    // appends are sent here, so the run holds for them too.
    static task automatic pointer_words_after_fills();
      bit [11:0]   zone;
      int unsigned accepted;
      int unsigned run;
      int unsigned gap;
      int unsigned tries;
      bit [31:0]   value;

      set_enable(0);
      write_zone(12'h340, 1'b1, ZS_EMPTY, 14'h3400, 19'd0);
      for (int entry = 1; entry < 16; entry++)
        write_zone(12'h340 + 12'(entry), 1'b1, ZS_CLOSED, 14'h3400 + 14'(entry),
                   entry % 2 == 0 ? 19'(ZONE_PAGES - 2) : 19'd100);
      set_enable(1);
      for (int entry = 0; entry < 16; entry++)
        send(OP_APPEND, NS_ALL, 14'h340 + 14'(entry), 18'd0);
      wait_done();
      for (int entry = 1; entry < 16; entry += 2)
        send(OP_ZRESET, NS_ALL, 14'h340 + 14'(entry), 18'd0);
      wait_done();
      check_open_zones("open zones in entry 0 and the even entries up to 14");

      set_enable(0);
      wait_idle();
      reg_write(REG_CTRL, 32'h2);
      set_enable(1);
      accepted = fe_accepted;
      run = 0;
      while (run < 16) begin
        if (fe_pending() < 3)
          send(OP_READ, NS_ABSENT, 14'd0, 18'd0);
        clock_edge();
        run = fe_accepted != accepted ? run + 1 : 0;
        accepted = fe_accepted;
      end
      gap = 0;
      for (int slot = 0; slot < 40; slot++) begin
        if (slot % 8 >= 1 && slot % 8 <= 3) begin
          gap++;
          continue;
        end
        if (slot % 8 == 0)
          send(OP_APPEND, NS_ALL, 14'h342 + 14'(2 * (slot / 8)), 18'd0, PH_NONE, gap);
        else
          send(OP_READ, NS_ABSENT, 14'd0, 18'd0, PH_NONE, gap);
        gap = 0;
      end
      wait_done();

      tries = 0;
      do begin
        reg_read(REG_CTRL, value);
        tries++;
      end while (value[1] && tries < 400);
      check(!value[1], "FLUSH did not finish");
      flush_done();
      for (int entry = 0; entry < 16; entry++) begin
        zone = 12'h340 + 12'(entry);
        check_zone_desc(zone, stored_desc[zone], 39'h7F_FFFF_FFFF,
                        $sformatf("zone of entry %0d after FLUSH over the fills", entry));
      end
      for (int entry = 0; entry < 16; entry += 2)
        send(OP_FINISH, NS_ALL, 14'h340 + 14'(entry), 18'd0);
      wait_done();
      check_open_zones("after the zones were finished");
    endtask

    // The zone is one page short of full, CLOSED or OPEN, and the pipeline is otherwise idle
    static task automatic release_behind_fill();
      bit [11:0]   zone;
      bit          opened;
      bit          by_append;
      bit          finish;
      int unsigned distance;
      int unsigned fill;
      int unsigned released;

      zone = 12'h320;
      for (int variant = 0; variant < 16; variant++) begin
        opened = variant[0];
        by_append = variant[1];
        finish = variant[2];
        distance = 1 + variant[3];
        set_enable(0);
        write_zone(zone, 1'b1, ZS_CLOSED, 14'h3200, 19'(ZONE_PAGES - (opened ? 2 : 1)));
        set_enable(1);
        if (opened) begin
          send(OP_APPEND, NS_ALL, {2'b0, zone}, 18'd0);
          wait_done();
        end
        fill = next_id;
        if (by_append)
          send(OP_APPEND, NS_ALL, {2'b0, zone}, 18'd0);
        else
          send(OP_WRITE, NS_ALL, {2'b0, zone}, 18'(ZONE_PAGES - 1));
        released = next_id;
        send(finish ? OP_FINISH : OP_ZRESET, NS_ALL, {2'b0, zone}, 18'd0, PH_NONE, distance - 1);
        wait_done();
        check(requests[released].accept_cycle == requests[fill].accept_cycle + distance,
              $sformatf("test set-up: the release was accepted %0d cycles after the fill, not %0d",
                        requests[released].accept_cycle - requests[fill].accept_cycle, distance));
        check(requests[fill].status == ST_OK && requests[released].status == ST_OK,
              $sformatf("fill and %s %0d cycles behind it completed with statuses %0d and %0d",
                        finish ? "finish" : "reset", distance, requests[fill].status, requests[released].status));
        check_open_zones("after a release behind a fill");
        check_zone_desc(zone, stored_desc[zone], 39'h7F_FFFF_FFFF, "zone released behind its fill");
      end
    endtask

    // Every namespace register written with its own value, read back, then restored
    static task automatic namespace_registers();
      bit [31:0] value;
      for (int nsid = 0; nsid < 16; nsid++)
        reg_write(REG_NS_CFG + 16'(4 * nsid), {1'b1, 6'b0, 13'(nsid + 1), 12'(16 * nsid + 1)});
      reg_write(REG_RELOC_DEST, 32'hFFFF_FFFF);
      for (int nsid = 0; nsid < 16; nsid++)
        reg_expect(REG_NS_CFG + 16'(4 * nsid), {1'b1, 6'b0, 13'(nsid + 1), 12'(16 * nsid + 1)}, 32'hFFFF_FFFF,
                   $sformatf("NS_CFG[%0d] after writes to every namespace", nsid));
      for (int nsid = 0; nsid < 16; nsid++) begin
        value = ns_valid[nsid] ? {1'b1, 6'b0, ns_count[nsid], ns_first[nsid]} : 32'h0;
        reg_write(REG_NS_CFG + 16'(4 * nsid), value);
      end
      for (int nsid = 0; nsid < 16; nsid++)
        reg_expect(REG_NS_CFG + 16'(4 * nsid), ns_valid[nsid] ? {1'b1, 6'b0, ns_count[nsid], ns_first[nsid]} : 32'h0,
                   32'hFFFF_FFFF, $sformatf("NS_CFG[%0d] restored", nsid));
    endtask

    // RUN ONE TEST
    static task automatic run(input string test_name, input string reset_kind);
      case (test_name)
        "workload":   test_workload();
        "cache":      test_cache();
        "miss_table": test_miss_table();
        "reloc":      test_reloc();
        "zone":       test_zones();
        "flush":      test_flush();
        "reset":      test_resets(reset_kind != "reg", reset_kind != "core");
        "faults":     test_faults();
        "handshakes": test_handshakes();
        "retire":     test_retire();
        "rollover":   test_rollover();
        "full_zone":  test_full_zone();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase
      if (outstanding != 0)
        fail($sformatf("%0d requests never completed", outstanding));
      if (dram_eviction_writes + dram_reloc_writes != 0)
        note($sformatf("%0d map writes had their W beat taken ahead of the AW, %0d at the same edge",
                       dram_writes_data_first, dram_writes_joined));
      $display("SUMMARY %0d checks, %0d errors, %0d requests, %0d completions, %0d map-line reads",
               checks, errors, fe_accepted, be_completions, dram_reads_sent);
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

  endclass

endpackage
