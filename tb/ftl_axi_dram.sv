// Map DRAM behind an AXI4 subordinate with random delays and out-of-order reads.
module ftl_axi_dram (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [4:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,

  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [4:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [4:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,

  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,

  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [4:0]   axi_bid,
  output logic [1:0]   axi_bresp
);

  timeunit 1ns;
  timeprecision 1ps;

  import ftl_ref_model::*;
  import ftl_bench::*;

  // The DRAM controller is reset with the core and drops its handshakes at once
  logic arready_q;
  logic rvalid_q;
  logic awready_q;
  logic wready_q;
  logic bvalid_q;

  // Outputs are computed at the rising edge and driven at the falling one, clear of any clock skew in the netlist
  logic         arready_next;
  logic         rvalid_next;
  logic         awready_next;
  logic         wready_next;
  logic         bvalid_next;
  logic [4:0]   rid_next;
  logic [255:0] rdata_next;
  logic [1:0]   rresp_next;
  logic         rlast_next;
  logic [4:0]   bid_next;
  logic [1:0]   bresp_next;
  bit           r_stray_next;
  bit           b_stray_next;
  bit           r_stray;                   // the beat on R answers no read in flight
  bit           b_stray;

  always @(negedge clk) begin
    arready_q = arready_next;
    rvalid_q = rvalid_next;
    awready_q = awready_next;
    wready_q = wready_next;
    // A controller that takes a write only whole raises both readies in a cycle with both valids high
    if (dram_write_both) begin
      awready_q = awready_next && axi_awvalid && axi_wvalid;
      wready_q = awready_q;
    end
    bvalid_q = bvalid_next;
    axi_rid = rid_next;
    axi_rdata = rdata_next;
    axi_rresp = rresp_next;
    axi_rlast = rlast_next;
    axi_bid = bid_next;
    axi_bresp = bresp_next;
    r_stray = r_stray_next;
    b_stray = b_stray_next;
  end

  assign axi_arready = arready_q && rst_n;
  assign axi_rvalid = rvalid_q && rst_n;
  assign axi_awready = awready_q && rst_n;
  assign axi_wready = wready_q && rst_n;
  assign axi_bvalid = bvalid_q && rst_n;

  // READS IN FLIGHT, by ID
  bit              read_busy  [32];
  bit [27:0]       read_line  [32];
  bit              read_upper [32];
  longint unsigned read_due   [32];

  // WRITES IN FLIGHT, by ID (16 to 18)
  bit              write_busy   [32];
  bit              write_data_in [32];
  bit [27:0]       write_line   [32];
  bit              write_upper  [32];
  bit [127:0]      write_data   [32];
  longint unsigned write_due    [32];
  bit [4:0]        write_order  [$];       // AWs taken that still wait for their W beat
  longint unsigned aw_edge      [$];
  bit [288:0]      w_ahead      [$];       // W beats taken ahead of their AW
  longint unsigned w_edge       [$];

  // COUNTS
  int unsigned reset_cycles;
  int unsigned writes_done;

  // PREVIOUS CYCLE, for the stability checks
  bit          ar_waiting;
  bit [49:0]   ar_held;
  bit          aw_waiting;
  bit [49:0]   aw_held;
  bit          w_waiting;
  bit [288:0]  w_held;
  longint unsigned edges;

  initial begin
    writes_done = 0;
    reset_cycles = 0;
    edges = 0;
    clear_state();
    arready_q = 0;
    rvalid_q = 0;
    axi_rid = 0;
    axi_rdata = 0;
    axi_rresp = 0;
    axi_rlast = 0;
    awready_q = 0;
    wready_q = 0;
    bvalid_q = 0;
    axi_bid = 0;
    axi_bresp = 0;
    arready_next = 0;
    rvalid_next = 0;
    rid_next = 0;
    rdata_next = 0;
    rresp_next = 0;
    rlast_next = 0;
    awready_next = 0;
    wready_next = 0;
    bvalid_next = 0;
    bid_next = 0;
    bresp_next = 0;
    r_stray_next = 0;
    b_stray_next = 0;
    r_stray = 0;
    b_stray = 0;
  end

  function automatic void clear_state();
    for (int id = 0; id < 32; id++) begin
      read_busy[id] = 0;
      read_line[id] = 0;
      read_upper[id] = 0;
      read_due[id] = 0;
      write_busy[id] = 0;
      write_data_in[id] = 0;
      write_line[id] = 0;
      write_upper[id] = 0;
      write_data[id] = 0;
      write_due[id] = 0;
    end
    write_order.delete();
    aw_edge.delete();
    w_ahead.delete();
    w_edge.delete();
    dram_reads_in_flight = 0;
    dram_writes_open = 0;
    ar_waiting = 0;
    ar_held = 0;
    aw_waiting = 0;
    aw_held = 0;
    w_waiting = 0;
    w_held = 0;
    dram_ar_waiting = 0;
    dram_aw_waiting = 0;
    dram_w_waiting = 0;
  endfunction

  function automatic bit [27:0] line_of(input bit [39:0] address);
    bit [39:0] offset;
    offset = address - map_base;
    return offset[31:4];
  endfunction

  function automatic bit address_ok(input bit [39:0] address);
    bit [39:0] offset;
    offset = address - map_base;
    return address >= map_base && offset[39:32] == 0 && offset[3:0] == 0;
  endfunction

  function automatic bit line_being_written(input bit [27:0] line);
    for (int id = 16; id < 19; id++)
      if (write_busy[id] && write_line[id] == line)
        return 1;
    return 0;
  endfunction

  function automatic bit line_being_read(input bit [27:0] line);
    for (int id = 0; id < 32; id++)
      if (read_busy[id] && read_line[id] == line)
        return 1;
    return 0;
  endfunction

  function automatic bit read_held(input int id);
    return dram_hold_reads || (dram_hold_zone_reads && read_line[id][27:16] == dram_held_zone) ||
           dram_held_lines.exists(read_line[id]);
  endfunction

  function automatic bit write_held(input int id);
    return (id == 18 && dram_hold_reloc_writes) || (id != 18 && dram_hold_eviction_writes);
  endfunction

  // A relocation write carries {base, offset}, or all ones at and above the write pointer
  function automatic void check_reloc_line(input bit [27:0] line, input bit [127:0] data);
    bit [31:0] expected;
    if (!reloc_active || reloc_to_seq || line[27:16] != reloc_zone) begin
      fail($sformatf("relocation write of line %h while no conversion to conventional of its zone runs", line));
      return;
    end
    for (int page = 0; page < 4; page++) begin
      expected = map_now({line, 2'(page)});
      if (data[32*page +: 32] != expected)
        fail($sformatf("relocation write of line %h carries %h for page %0d, expected %h", line,
                       data[32*page +: 32], page, expected));
    end
  endfunction

  // A W beat meets its AW, whichever of the two was taken first
  function automatic void pair_write(input bit [4:0] id, input bit [288:0] beat, input longint unsigned aw_at,
                                     input longint unsigned w_at);
    bit [255:0] data;
    bit [31:0]  strobes;
    data = beat[288:33];
    strobes = beat[32:1];
    check(beat[0], "W beat without WLAST");
    check(data[127:0] == data[255:128], "W beat does not carry the line on both halves");
    check(strobes == (write_upper[id] ? 32'hFFFF_0000 : 32'h0000_FFFF),
          $sformatf("WSTRB %h for a line at address bit 4 = %0d", strobes, write_upper[id]));
    write_data[id] = write_upper[id] ? data[255:128] : data[127:0];
    if (id == 18)
      check_reloc_line(write_line[id], write_data[id]);
    write_data_in[id] = 1;
    write_due[id] = cycle + urange(dram_write_latency_min, dram_write_latency_max);
    if (aw_at == w_at)
      dram_writes_joined++;
    else if (w_at < aw_at)
      dram_writes_data_first++;
  endfunction

  // AXI4 asks a manager to hold ARVALID, AWVALID and WVALID low while it is in reset, from the
  // assertion on
  function automatic void check_valids_in_reset(input string when);
    check(axi_arvalid === 1'b0 && axi_awvalid === 1'b0 && axi_wvalid === 1'b0,
          $sformatf("axi_arvalid %b, axi_awvalid %b, axi_wvalid %b %s", axi_arvalid, axi_awvalid, axi_wvalid, when));
  endfunction

  always @(negedge rst_n) begin
    #0.01;
    if (!rst_n)
      check_valids_in_reset("just after rst_n fell");
  end

  always @(posedge clk) begin : channel
    bit [27:0] line;
    int        choices [$];
    int        pick;
    bit [127:0] data;

    edges++;
    if (!rst_n) begin
      reset_cycles++;
      check_valids_in_reset($sformatf("at clk edge %0d after rst_n fell", reset_cycles));
      if (reset_cycles > 3)
        check(!axi_rready && !axi_bready, "AXI ready raised while the core is in reset");
      clear_state();
      arready_next = 0;
      rvalid_next = 0;
      awready_next = 0;
      wready_next = 0;
      bvalid_next = 0;
    end else begin
      reset_cycles = 0;

      // READ ADDRESS
      if (ar_waiting)
        check(axi_arvalid && {axi_arid, axi_araddr, axi_arlen[0], axi_arsize, axi_arburst[0]} == ar_held,
              "AR dropped or changed before it was accepted");
      if (axi_arvalid && axi_arready) begin
        line = line_of(axi_araddr);
        check(address_ok(axi_araddr),
              $sformatf("AR address %h outside the map or not 16-byte aligned", axi_araddr));
        check(axi_arlen == 0 && axi_arsize == 3'd4 && axi_arburst == 2'd1,
              $sformatf("AR len %0d size %0d burst %0d", axi_arlen, axi_arsize, axi_arburst));
        check(int'(axi_arid) < miss_depth,
              $sformatf("ARID %0d outside the miss table", axi_arid));
        check(!read_busy[axi_arid],
              $sformatf("ARID %0d reused while its read is in flight", axi_arid));
        check(!line_being_read(line),
              $sformatf("second read of line %h while one is in flight", line));
        check(!line_being_written(line) && !(axi_awvalid && line_of(axi_awaddr) == line),
              $sformatf("read of line %h sent while its write is outstanding (S1)", line));
        read_busy[axi_arid] = 1;
        read_line[axi_arid] = line;
        dram_last_ar_line[axi_arid] = line;
        read_upper[axi_arid] = axi_araddr[4];
        read_due[axi_arid] = cycle + urange(dram_read_latency_min, dram_read_latency_max);
        dram_reads_in_flight++;
        dram_reads_sent++;
        dram_line_reads[line]++;
        if (dram_reads_in_flight > dram_reads_in_flight_max)
          dram_reads_in_flight_max = dram_reads_in_flight;
        check(dram_reads_in_flight <= miss_depth - (dram_reloc_running ? 0 : 1),
              $sformatf("%0d map-line reads outstanding, more than the miss table allows", dram_reads_in_flight));
      end
      ar_waiting = axi_arvalid && !axi_arready;
      dram_ar_waiting = ar_waiting;
      ar_held = {axi_arid, axi_araddr, axi_arlen[0], axi_arsize, axi_arburst[0]};

      // READ DATA
      if (axi_rvalid && axi_rready) begin
        if (r_stray) begin
          dram_strays_sent++;
        end else begin
          read_busy[axi_rid] = 0;
          dram_reads_in_flight--;
        end
        rvalid_next = 0;
      end
      // A beat with an ID that was never issued goes ahead of the reads in flight. Its line stands on the
      // half of the beat that the line at MAP_BASE would take.
      if ((!axi_rvalid || axi_rready) && dram_stray_r_id.size() != 0) begin
        data = dram_stray_r_line.pop_front();
        rvalid_next = 1;
        rid_next = dram_stray_r_id.pop_front();
        rresp_next = dram_stray_r_resp.pop_front();
        rlast_next = 1;
        r_stray_next = 1;
        if (map_base[4])
          rdata_next = {data, rand32(), rand32(), rand32(), rand32()};
        else
          rdata_next = {rand32(), rand32(), rand32(), rand32(), data};
      end else if ((!axi_rvalid || axi_rready) && dram_repeat_r_id.size() != 0) begin
        // A second answer to a read already answered repeats its beat exactly
        pick = dram_repeat_r_id.pop_front();
        rvalid_next = 1;
        rid_next = 5'(pick);
        rdata_next = dram_last_r_data[pick];
        rresp_next = dram_last_r_resp[pick];
        rlast_next = 1;
        r_stray_next = 1;
      end else if (!axi_rvalid || axi_rready) begin
        choices.delete();
        for (int id = 0; id < 32; id++)
          if (read_busy[id] && read_due[id] <= cycle && !read_held(id) && !(axi_rvalid && axi_rid == 5'(id)))
            choices.push_back(id);
        if (choices.size() != 0) begin
          pick = choices[urange(0, choices.size() - 1)];
          data = dram_read(read_line[pick]);
          rvalid_next = 1;
          rid_next = 5'(pick);
          rlast_next = 1;
          r_stray_next = 0;
          // An error response carries no line, so a block that caches it returns wrong PPAs
          if (error_armed.exists(read_line[pick])) begin
            data = {rand32(), rand32(), rand32(), rand32()};
            rresp_next = 2'd2;
            error_armed.delete(read_line[pick]);
          end else begin
            rresp_next = 2'd0;
          end
          if (read_upper[pick])
            rdata_next = {data, rand32(), rand32(), rand32(), rand32()};
          else
            rdata_next = {rand32(), rand32(), rand32(), rand32(), data};
          dram_last_r_data[pick] = rdata_next;
          dram_last_r_resp[pick] = rresp_next;
          // Only one response per ID, so the entry is retired at its handshake
          read_due[pick] = 64'hFFFF_FFFF_FFFF_FFFF;
        end
      end

      // WRITE ADDRESS
      if (aw_waiting)
        check(axi_awvalid && {axi_awid, axi_awaddr, axi_awlen[0], axi_awsize, axi_awburst[0]} == aw_held,
              "AW dropped or changed before it was accepted");
      if (axi_awvalid && axi_awready) begin
        line = line_of(axi_awaddr);
        check(address_ok(axi_awaddr),
              $sformatf("AW address %h outside the map or not 16-byte aligned", axi_awaddr));
        check(axi_awlen == 0 && axi_awsize == 3'd4 && axi_awburst == 2'd1,
              $sformatf("AW len %0d size %0d burst %0d", axi_awlen, axi_awsize, axi_awburst));
        check(axi_awid >= 16 && axi_awid <= 18,
              $sformatf("AWID %0d is not a writer", axi_awid));
        check(!write_busy[axi_awid],
              $sformatf("AWID %0d reused before its response", axi_awid));
        check(!line_being_read(line),
              $sformatf("write of line %h while its read is in flight", line));
        check(!line_being_written(line),
              $sformatf("second write of line %h while the first has no response (F9)", line));
        write_busy[axi_awid] = 1;
        dram_writes_open++;
        write_data_in[axi_awid] = 0;
        write_line[axi_awid] = line;
        write_upper[axi_awid] = axi_awaddr[4];
        if (w_ahead.size() != 0) begin
          pair_write(axi_awid, w_ahead.pop_front(), edges, w_edge.pop_front());
        end else begin
          write_order.push_back(axi_awid);
          aw_edge.push_back(edges);
        end
        dram_writes_of_id[axi_awid]++;
        dram_line_writes[line]++;
        if (axi_awid == 18)
          dram_reloc_writes++;
        else
          dram_eviction_writes++;
      end
      aw_waiting = axi_awvalid && !axi_awready;
      dram_aw_waiting = aw_waiting;
      aw_held = {axi_awid, axi_awaddr, axi_awlen[0], axi_awsize, axi_awburst[0]};

      // WRITE DATA
      // A W beat may come before, with or after its AW, and the beats pair with the AWs in their order.
      if (w_waiting)
        check(axi_wvalid && {axi_wdata, axi_wstrb, axi_wlast} == w_held,
              "W dropped or changed before it was accepted");
      if (axi_wvalid && axi_wready) begin
        if (write_order.size() != 0) begin
          pick = write_order.pop_front();
          pair_write(5'(pick), {axi_wdata, axi_wstrb, axi_wlast}, aw_edge.pop_front(), edges);
        end else begin
          w_ahead.push_back({axi_wdata, axi_wstrb, axi_wlast});
          w_edge.push_back(edges);
        end
      end
      w_waiting = axi_wvalid && !axi_wready;
      dram_w_waiting = w_waiting;
      w_held = {axi_wdata, axi_wstrb, axi_wlast};

      // WRITE RESPONSE
      // The line reaches memory with its response, which waits for both the AW and the W of the write.
      if (axi_bvalid && axi_bready) begin
        if (b_stray) begin
          dram_strays_sent++;
        end else begin
          dram_write(write_line[axi_bid], write_data[axi_bid]);
          if (axi_bid == 18)
            reloc_write_answered();
          write_busy[axi_bid] = 0;
          dram_writes_open--;
          write_data_in[axi_bid] = 0;
          writes_done++;
        end
        bvalid_next = 0;
      end
      if ((!axi_bvalid || axi_bready) && dram_stray_b_id.size() != 0) begin
        bvalid_next = 1;
        bid_next = dram_stray_b_id.pop_front();
        bresp_next = dram_stray_b_resp.pop_front();
        b_stray_next = 1;
      end else if (!axi_bvalid || axi_bready) begin
        choices.delete();
        for (int id = 16; id < 19; id++)
          if (write_busy[id] && write_data_in[id] && write_due[id] <= cycle && !write_held(id) &&
              !(axi_bvalid && axi_bid == 5'(id)))
            choices.push_back(id);
        if (choices.size() != 0) begin
          pick = choices[urange(0, choices.size() - 1)];
          bvalid_next = 1;
          bid_next = 5'(pick);
          b_stray_next = 0;
          bresp_next = dram_bresp_next;
          dram_bresp_next = 2'd0;
          write_due[pick] = 64'hFFFF_FFFF_FFFF_FFFF;
        end
      end

      arready_next = chance(dram_ar_ready_percent);
      awready_next = chance(dram_aw_ready_percent);
      wready_next = chance(dram_w_ready_percent);
    end
  end

endmodule
