// Reference model and scoreboard of the translator, written from the interface.
package ftl_ref_model;

  timeunit 1ns;
  timeprecision 1ps;

  // OPCODES, STATUS CODES, ZONE STATES
  localparam bit [2:0] OP_READ   = 3'd0;
  localparam bit [2:0] OP_WRITE  = 3'd1;
  localparam bit [2:0] OP_APPEND = 3'd2;
  localparam bit [2:0] OP_TRIM   = 3'd3;
  localparam bit [2:0] OP_ZRESET = 3'd4;
  localparam bit [2:0] OP_FINISH = 3'd5;

  localparam bit [3:0] KIND_COPY = 4'd8;

  localparam int ST_OK            = 0;
  localparam int ST_UNMAPPED      = 1;
  localparam int ST_RANGE         = 2;
  localparam int ST_INVALID       = 3;
  localparam int ST_ZONE_STATE    = 4;
  localparam int ST_WRITE_POINTER = 5;
  localparam int ST_TOO_MANY_OPEN = 6;
  localparam int ST_ZONE_BUSY     = 7;
  localparam int ST_NO_SPACE      = 8;
  localparam int ST_DESC_PARITY   = 9;
  localparam int ST_DRAM_ERROR    = 10;

  localparam bit [2:0] ZS_EMPTY     = 3'd0;
  localparam bit [2:0] ZS_OPEN      = 3'd1;
  localparam bit [2:0] ZS_CLOSED    = 3'd2;
  localparam bit [2:0] ZS_FULL      = 3'd3;
  localparam bit [2:0] ZS_READ_ONLY = 3'd4;
  localparam bit [2:0] ZS_OFFLINE   = 3'd5;

  localparam bit [31:0] UNMAPPED   = 32'hFFFF_FFFF;
  localparam bit [13:0] RESERVED_SUPERBLOCK = 14'h3FFF;   // its last page would be the unmapped PPA
  localparam int        ZONE_PAGES = 1 << 18;
  localparam int        OPEN_MAX   = 32;
  localparam int        RETIRE_CYCLES = 8;   // a filled zone's entry still counts for requests this much later

  // KINDS OF EXPECTED VALUE
  // A constant, the mapping that an earlier request leaves, a fresh allocation, or any value.
  localparam bit [1:0] EV_VALUE = 2'd0;
  localparam bit [1:0] EV_AFTER = 2'd1;
  localparam bit [1:0] EV_NEW   = 2'd2;
  localparam bit [1:0] EV_ANY   = 2'd3;

  // A status of 15 in an outcome means OK or UNMAPPED after the value
  localparam bit [3:0] ST_BY_VALUE = 4'hF;

  typedef struct packed {
    bit [1:0]  kind;
    bit [31:0] value;
  } ev_t;

  typedef struct packed {
    bit [127:0] data;
    bit [63:0]  accept_cycle;
    bit [7:0]   phase;
    bit [15:0]  err_mask;          // error statuses accepted
    bit         ok_valid;          // a translated outcome is accepted
    bit [3:0]   ok_status;
    ev_t        ok_ppa;
    ev_t        ok_aux;
    bit         alt_valid;         // new map type of a zone under conversion
    bit [3:0]   alt_status;
    ev_t        alt_ppa;
    bit         in_line_order;
    bit [31:0]  prev_line;         // earlier request on the same line, 0 if none
    bit         in_zone_order;
    bit [31:0]  prev_zone;
    bit         maps_page;         // success changes the page map
    bit [29:0]  gpn;
    ev_t        map_old;
    bit         map_new_alloc;     // new mapping is the allocated PPA, else all ones
    bit         moves_wp;          // success changes the write pointer
    bit [11:0]  zone;
    bit [18:0]  wp_after;
    bit         reloc_read;
    bit         start_race;        // may pass ZD ahead of START, so its effect waits for its completion
    bit         done;
    bit         must_fail;         // a later request of its line completed as if it had failed
    bit         succeeded;
    bit [3:0]   status;            // of its first completion
    bit [31:0]  ppa;
    bit [31:0]  aux;
    bit [31:0]  final_map;
  } req_t;

  // RUN STATE
  longint unsigned cycle;
  int unsigned     errors;
  int unsigned     checks;

  // PRNG
  bit [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  // DEVICE CONFIGURATION SEEN BY THE MODEL
  bit [39:0] map_base;
  int        miss_depth = 16;
  bit        config_refused;    // the last FREE_SB push, descriptor write or START was refused with ERROR.CFG

  bit        ns_valid [16];
  bit [11:0] ns_first [16];
  bit [12:0] ns_count [16];

  // ZONES, LIVE AND STORED
  bit        zone_written [4096];
  bit        zone_type    [4096];
  bit [2:0]  zone_state   [4096];
  bit [13:0] zone_base    [4096];
  bit [18:0] zone_wp      [4096];
  bit        zone_open    [4096];
  bit [18:0] zone_wp_done [4096];
  bit [38:0] stored_desc  [4096];
  bit        desc_upset   [4096];  // the stored word has a parity error
  int        open_count;
  longint unsigned retire_write [int];   // cycle in which a filled zone's FULL word is written

  // MAP DRAM
  // Lines that the block wrote, over factory contents.
  bit [127:0] dram_line [bit [27:0]];
  bit [11:0]  preload_zone_low  = 12'd0;
  bit [11:0]  preload_zone_high = 12'd7;

  // PAGE MAP
  // Changes since the last core reset, over the DRAM contents.
  ev_t page_map [bit [29:0]];

  // REQUESTS
  req_t        requests [int unsigned];
  int unsigned next_id = 1;
  int unsigned outstanding;
  int unsigned last_on_line [bit [27:0]];
  int unsigned last_on_zone [int unsigned];
  bit [15:0]   again_statuses [int unsigned];   // done requests that a second DRAM response completes again

  // ALLOCATOR
  bit [13:0]   free_pushed [$];
  int unsigned free_index [bit [13:0]];
  bit          allocated [longint unsigned];
  longint      alloc_top;
  int unsigned alloc_count;
  bit          space_short;

  // RELOCATION
  bit          reloc_active;
  bit          reloc_starting;     // START is on its way through the register crossing
  bit [11:0]   reloc_zone;
  bit          reloc_to_seq;
  bit [13:0]   reloc_dest;
  int unsigned reloc_lines;
  bit [13:0]   reloc_base;
  bit [18:0]   reloc_wp;
  int unsigned reloc_lines_written; // map-write responses of a conversion to conventional
  longint unsigned reloc_last_b;    // cycle of the last line's response, 0 before it
  ev_t         copy_expected [bit [31:0]];
  bit          line_converted [bit [27:0]];
  int unsigned copies_seen;
  int unsigned copies_failed;

  // DRAM ERROR INJECTION
  bit          error_armed [bit [27:0]];
  bit          error_possible [bit [27:0]];

  // FIGURES
  longint unsigned phase_first [8];
  longint unsigned phase_last  [8];
  int unsigned     phase_done  [8];
  int unsigned     phase_latency_max [8];
  int unsigned     status_seen [16];

  // PHASES OF REQUESTS FOR THE FIGURES
  localparam bit [7:0] PH_NONE       = 8'd0;
  localparam bit [7:0] PH_HIT        = 8'd1;
  localparam bit [7:0] PH_ZONE       = 8'd2;
  localparam bit [7:0] PH_APPEND     = 8'd3;
  localparam bit [7:0] PH_CONV_WRITE = 8'd4;
  localparam bit [7:0] PH_MISS       = 8'd5;

  // MODEL FUNCTIONS
  // They sit in a class so that a simulator compiles each once rather than at every call.
  class ref_model;

    // PRNG
    static function automatic void seed_rng(input int unsigned seed);
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ {seed, ~seed};
      if (rng_state == 0)
        rng_state = 1;
      repeat (4) void'(rand32());
    endfunction

    static function automatic bit [31:0] rand32();
      bit [63:0] product;
      rng_state = rng_state ^ (rng_state >> 12);
      rng_state = rng_state ^ (rng_state << 25);
      rng_state = rng_state ^ (rng_state >> 27);
      product = rng_state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    static function automatic int unsigned urange(input int unsigned low, input int unsigned high);
      if (high <= low)
        return low;
      return low + (rand32() % (high - low + 1));
    endfunction

    static function automatic bit chance(input int unsigned percent);
      return (rand32() % 100) < percent;
    endfunction

    // REPORTING
    static function automatic void fail(input string message);
      errors++;
      if (errors <= 40)
        $display("ERROR [cycle %0d] %s", cycle, message);
      if (errors == 40)
        $display("ERROR further errors are counted but not printed");
    endfunction

    static function automatic void check(input bit condition, input string message);
      checks++;
      if (!condition)
        fail(message);
    endfunction

    static function automatic void note(input string message);
      $display("NOTE  [cycle %0d] %s", cycle, message);
    endfunction

    // EXPECTED VALUES
    static function automatic ev_t value_ev(input bit [31:0] value);
      ev_t result;
      result.kind = EV_VALUE;
      result.value = value;
      return result;
    endfunction

    static function automatic ev_t after_ev(input int unsigned id);
      ev_t result;
      result.kind = EV_AFTER;
      result.value = id;
      return result;
    endfunction

    static function automatic ev_t new_ev();
      ev_t result;
      result.kind = EV_NEW;
      result.value = 0;
      return result;
    endfunction

    static function automatic ev_t any_ev();
      ev_t result;
      result.kind = EV_ANY;
      result.value = 0;
      return result;
    endfunction

    static function automatic bit [15:0] status_bit(input int status);
      return 16'd1 << status;
    endfunction

    static function automatic bit [1:0] parity_of(input bit [36:0] fields);
      return {^fields[36:19], ^fields[18:0]};
    endfunction

    static function automatic bit [38:0] make_desc(input bit type_bit, input bit [2:0] state,
                                                   input bit [13:0] base, input bit [18:0] wp);
      bit [36:0] fields;
      fields = {wp, base, state, type_bit};
      return {^fields[36:19], ^fields[18:0], fields};
    endfunction

    // DRAM CONTENTS
    static function automatic bit [31:0] mix32(input bit [31:0] value);
      bit [31:0] x;
      x = value ^ 32'h5bd1_e995;
      x = x ^ (x >> 15);
      x = x * 32'h2c1b_3c6d;
      x = x ^ (x >> 12);
      x = x * 32'h297a_2d39;
      x = x ^ (x >> 15);
      return x;
    endfunction

    static function automatic bit [31:0] factory_page(input bit [29:0] gpn);
      bit [31:0] hash;
      if (gpn[29:18] < preload_zone_low || gpn[29:18] > preload_zone_high)
        return UNMAPPED;
      hash = mix32({2'b0, gpn});
      if (hash[2:0] == 3'd0)
        return UNMAPPED;
      return {2'b10, hash[30:19], gpn[17:0] ^ hash[17:0]};
    endfunction

    static function automatic bit [127:0] dram_read(input bit [27:0] line);
      bit [127:0] result;
      if (dram_line.exists(line))
        return dram_line[line];
      for (int page = 0; page < 4; page++)
        result[32*page +: 32] = factory_page({line, 2'(page)});
      return result;
    endfunction

    static function automatic void dram_write(input bit [27:0] line, input bit [127:0] data);
      dram_line[line] = data;
    endfunction

    static function automatic bit [31:0] dram_page(input bit [29:0] gpn);
      bit [127:0] line_data;
      line_data = dram_read(gpn[29:2]);
      return line_data[32*gpn[1:0] +: 32];
    endfunction

    // RESOLUTION OF EXPECTED VALUES
    static function automatic bit resolve(input ev_t expected, output bit [31:0] value);
      value = expected.value;
      if (expected.kind == EV_VALUE)
        return 1;
      if (expected.kind == EV_AFTER) begin
        if (!requests.exists(expected.value))
          return 0;
        if (requests[expected.value].done) begin
          value = requests[expected.value].final_map;
          return 1;
        end
        // An error completion is not ordered, so a request that may still fail counts as failed
        if (requests[expected.value].err_mask == 0)
          return 0;
        requests[expected.value].must_fail = 1;
        return resolve(requests[expected.value].map_old, value);
      end
      return 1;
    endfunction

    static function automatic ev_t map_of(input bit [29:0] gpn);
      if (page_map.exists(gpn))
        return page_map[gpn];
      return value_ev(dram_page(gpn));
    endfunction

    // Page value once every request accepted so far is done, for checks at rest
    static function automatic bit [31:0] map_now(input bit [29:0] gpn);
      bit [31:0] value;
      if (!resolve(map_of(gpn), value))
        fail($sformatf("page %h still waits on request %0d", gpn, map_of(gpn).value));
      return value;
    endfunction

    // CONFIGURATION WRITTEN BY THE BENCH AS FIRMWARE
    static function automatic void set_namespace(input int nsid, input bit valid,
                                                 input bit [11:0] first, input bit [12:0] count);
      ns_valid[nsid] = valid;
      ns_first[nsid] = first;
      ns_count[nsid] = count;
    endfunction

    static function automatic void set_zone(input int zone, input bit type_bit, input bit [2:0] state,
                                            input bit [13:0] base, input bit [18:0] wp);
      config_refused = type_bit && base == RESERVED_SUPERBLOCK;
      if (config_refused)
        return;
      if (zone_open[zone])
        open_count--;
      zone_written[zone] = 1;
      zone_type[zone] = type_bit;
      zone_state[zone] = state;
      zone_base[zone] = base;
      zone_wp[zone] = wp;
      zone_wp_done[zone] = wp;
      zone_open[zone] = 0;
      stored_desc[zone] = make_desc(type_bit, state, base, wp);
      desc_upset[zone] = 0;
    endfunction

    static function automatic void push_free(input bit [13:0] superblock);
      config_refused = superblock == RESERVED_SUPERBLOCK;
      if (config_refused)
        return;
      if (!free_index.exists(superblock))
        free_index[superblock] = free_pushed.size();
      free_pushed.push_back(superblock);
    endfunction

    static function automatic int unsigned free_remaining();
      return free_pushed.size() * ZONE_PAGES - alloc_count;
    endfunction

    // ACCEPTANCE
    // The outcome of a request is fixed in arrival order.
    static function automatic void link_line(inout req_t request, input int unsigned id, input bit [27:0] line);
      request.in_line_order = 1;
      request.prev_line = last_on_line.exists(line) ? last_on_line[line] : 0;
      last_on_line[line] = id;
    endfunction

    static function automatic void link_zone(inout req_t request, input int unsigned id, input bit [11:0] zone);
      request.in_zone_order = 1;
      request.prev_zone = last_on_zone.exists(zone) ? last_on_zone[zone] : 0;
      last_on_zone[zone] = id;
    endfunction

    static function automatic void open_zone_if_needed(input int zone);
      if (!zone_open[zone]) begin
        zone_open[zone] = 1;
        open_count++;
        stored_desc[zone] = make_desc(1'b1, ZS_OPEN, zone_base[zone], zone_wp[zone]);
      end
      zone_state[zone] = ZS_OPEN;
    endfunction

    static function automatic void close_zone_table(input int zone);
      if (zone_open[zone]) begin
        zone_open[zone] = 0;
        open_count--;
      end
      retire_write.delete(zone);
    endfunction

    // Entries of filled zones that a request accepted now still finds in the table. Each leaves it five
    // cycles after its FULL word is written, and a request sees the table five cycles after acceptance.
    static function automatic int retiring_entries();
      int count;
      count = 0;
      foreach (retire_write[zone]) begin
        if (cycle <= retire_write[zone])
          count++;
      end
      return count;
    endfunction

    // A request reads its descriptor two cycles after acceptance, and that read keeps a FULL word of the
    // same bank out of the bank for the cycle.
    static function automatic void descriptor_read(input bit [11:0] zone);
      foreach (retire_write[filled]) begin
        if (filled % 2 == zone % 2 && cycle + 2 == retire_write[filled])
          retire_write[filled]++;
      end
    endfunction

    // A successful write or append of a sequential zone
    static function automatic void advance_zone(input int zone, input longint unsigned accepted);
      open_zone_if_needed(zone);
      zone_wp[zone] = zone_wp[zone] + 1;
      if (zone_wp[zone] == 19'(ZONE_PAGES)) begin
        zone_state[zone] = ZS_FULL;
        close_zone_table(zone);
        retire_write[zone] = accepted + RETIRE_CYCLES - 1;
        stored_desc[zone] = make_desc(1'b1, ZS_FULL, zone_base[zone], zone_wp[zone]);
      end
    endfunction

    // A write or append that passed ZD just ahead of START of a conversion to conventional. The zone
    // query came behind it, so the engine writes its page as mapped.
    static function automatic void race_won(input req_t request);
      advance_zone(request.zone, request.accept_cycle);
      if (reloc_active && !reloc_to_seq && reloc_zone == request.zone) begin
        reloc_wp = zone_wp[request.zone];
        if ({14'b0, request.gpn[17:0]} < 4 * reloc_lines)
          page_map[request.gpn] = value_ev({reloc_base, request.gpn[17:0]});
      end
    endfunction

    // A write or trim of a conventional page
    static function automatic void conventional_change(inout req_t request, input int unsigned id,
                                                       input bit [2:0] opcode, input bit [29:0] gpn);
      ev_t current;
      current = map_of(gpn);
      request.ok_valid = 1;
      request.ok_status = ST_OK;
      request.ok_ppa = opcode == OP_WRITE ? new_ev() : value_ev(UNMAPPED);
      request.ok_aux = current;
      request.maps_page = 1;
      request.map_old = current;
      request.map_new_alloc = opcode == OP_WRITE;
      page_map[gpn] = after_ev(id);
      link_line(request, id, gpn[29:2]);
      if (opcode == OP_WRITE && (space_short || free_remaining() == 0))
        request.err_mask |= status_bit(ST_NO_SPACE);
      if (error_armed.exists(gpn[29:2]) || error_possible.exists(gpn[29:2]))
        request.err_mask |= status_bit(ST_DRAM_ERROR);
    endfunction

    static function automatic int unsigned accept(input bit [127:0] data, input bit [7:0] phase);
      req_t        request;
      int unsigned id;
      bit [2:0]    opcode;
      bit [3:0]    nsid;
      bit [31:0]   lpage;
      bit [29:0]   gpn;
      bit [11:0]   zone;
      bit [17:0]   offset;
      bit          converting;
      bit          raced;
      bit          late;
      bit [15:0]   errs;
      ev_t         current;

      id = data[87:56];
      if (id == 0 || requests.exists(id))
        fail($sformatf("bench reused request handle %0d", id));
      outstanding++;
      request = '0;
      request.data = data;
      request.accept_cycle = cycle;
      request.phase = phase;
      opcode = data[2:0];
      nsid = data[7:4];
      lpage = data[39:8];

      if (!ns_valid[nsid] || {1'b0, lpage[31:18]} >= {1'b0, ns_count[nsid]}) begin
        request.err_mask = status_bit(ST_RANGE);
        requests[id] = request;
        return id;
      end

      gpn = {ns_first[nsid] + lpage[29:18], lpage[17:0]};
      zone = gpn[29:18];
      offset = gpn[17:0];
      request.gpn = gpn;
      request.zone = zone;
      if (!zone_written[zone])
        fail($sformatf("bench sent a request to zone %0d, whose descriptor it never wrote", zone));

      if (opcode >= 3'd6) begin
        request.err_mask = status_bit(ST_INVALID);
        requests[id] = request;
        return id;
      end

      if (desc_upset[zone]) begin
        request.err_mask = status_bit(ST_DESC_PARITY);
        requests[id] = request;
        return id;
      end

      // Two cycles after the last line's map-write response the block stops new requests until the
      // conversion has ended, so they see the converted zone.
      if (reloc_active && !reloc_to_seq && reloc_last_b != 0 && cycle >= reloc_last_b + 2)
        reloc_switch();
      converting = reloc_active && reloc_zone == zone;
      errs = 0;
      descriptor_read(zone);

      // A change to the last line of a conversion to conventional that is held on the line's claim
      // replays after the end and is taken as a change to a conventional zone.
      late = converting && !reloc_to_seq && zone_type[zone] && int'(gpn[17:2]) == int'(reloc_lines) - 1 &&
             (reloc_last_b == 0 || cycle <= reloc_last_b);
      if (late && !reloc_starting && (opcode == OP_WRITE || opcode == OP_TRIM)) begin
        conventional_change(request, id, opcode, gpn);
        request.err_mask |= status_bit(ST_ZONE_BUSY);
        requests[id] = request;
        return id;
      end

      if (!zone_type[zone]) begin
        // Conventional zone
        current = map_of(gpn);
        case (opcode)
          OP_READ: begin
            request.ok_valid = 1;
            request.ok_status = ST_BY_VALUE;
            request.ok_ppa = current;
            request.ok_aux = value_ev(UNMAPPED);
            link_line(request, id, gpn[29:2]);
            if (converting) begin
              request.reloc_read = 1;
              request.alt_valid = 1;
              if ({14'b0, offset} < 4 * reloc_lines) begin
                request.alt_status = ST_OK;
                request.alt_ppa = value_ev({reloc_dest, offset});
              end else begin
                request.alt_status = ST_UNMAPPED;
                request.alt_ppa = value_ev(UNMAPPED);
              end
            end
            if (error_armed.exists(gpn[29:2]) || error_possible.exists(gpn[29:2]))
              request.err_mask |= status_bit(ST_DRAM_ERROR);
          end
          OP_WRITE, OP_TRIM: begin
            if (converting)
              request.err_mask = status_bit(ST_ZONE_BUSY);
            else
              conventional_change(request, id, opcode, gpn);
          end
          default: begin
            request.err_mask = status_bit(converting ? ST_ZONE_BUSY : ST_INVALID);
          end
        endcase
      end else begin
        // Sequential zone
        case (opcode)
          OP_READ: begin
            if (zone_state[zone] == ZS_OFFLINE) begin
              request.err_mask = status_bit(ST_ZONE_STATE);
            end else begin
              request.ok_valid = 1;
              request.ok_aux = value_ev(UNMAPPED);
              if ({1'b0, offset} < zone_wp[zone]) begin
                request.ok_status = ST_OK;
                request.ok_ppa = value_ev({zone_base[zone], offset});
              end else begin
                request.ok_status = ST_UNMAPPED;
                request.ok_ppa = value_ev(UNMAPPED);
              end
              link_line(request, id, gpn[29:2]);
              request.reloc_read = converting;
            end
          end
          OP_WRITE, OP_APPEND: begin
            // Statuses in the order in which the pipeline decides them. While START crosses into the
            // core the request may still pass ahead of it.
            raced = converting && reloc_starting;
            if (converting && !raced && late)
              errs = status_bit(ST_ZONE_BUSY) | status_bit(ST_INVALID);
            else if (converting && !raced)
              errs = status_bit(ST_ZONE_BUSY);
            else if (opcode == OP_APPEND && offset != 0)
              errs = status_bit(ST_INVALID);
            else if (zone_state[zone] == ZS_FULL || zone_state[zone] == ZS_READ_ONLY ||
                     zone_state[zone] == ZS_OFFLINE || zone_wp[zone] >= 19'(ZONE_PAGES))
              errs = status_bit(ST_ZONE_STATE);
            else if (opcode == OP_WRITE && {1'b0, offset} != zone_wp[zone])
              errs = status_bit(ST_WRITE_POINTER);
            else if (!zone_open[zone] && open_count + retiring_entries() >= OPEN_MAX)
              errs = status_bit(ST_TOO_MANY_OPEN);
            if (raced)
              errs |= status_bit(ST_ZONE_BUSY);
            if (errs != 0 && !(raced && errs == status_bit(ST_ZONE_BUSY))) begin
              request.err_mask = errs;
            end else begin
              request.ok_valid = 1;
              request.ok_status = ST_OK;
              request.ok_ppa = value_ev({zone_base[zone], zone_wp[zone][17:0]});
              if (opcode == OP_APPEND)
                request.ok_aux = value_ev({lpage[31:18], zone_wp[zone][17:0]});
              else
                request.ok_aux = value_ev(UNMAPPED);
              request.moves_wp = 1;
              request.wp_after = zone_wp[zone] + 1;
              if (raced) begin
                request.err_mask = errs;
                if (late && opcode == OP_APPEND)
                  request.err_mask |= status_bit(ST_INVALID);
                request.start_race = 1;
              end else begin
                advance_zone(zone, cycle);
              end
              link_zone(request, id, zone);
              if (opcode == OP_WRITE)
                link_line(request, id, gpn[29:2]);
            end
          end
          OP_TRIM: begin
            request.err_mask = status_bit(converting ? ST_ZONE_BUSY : ST_INVALID);
          end
          default: begin
            // A zone reset or finish waits behind a request of its zone held on the claim
            if (converting && !reloc_to_seq && (reloc_last_b == 0 || cycle <= reloc_last_b + 1))
              errs = status_bit(ST_ZONE_BUSY) | status_bit(ST_INVALID);
            else if (converting)
              errs = status_bit(ST_ZONE_BUSY);
            else if (zone_state[zone] == ZS_READ_ONLY || zone_state[zone] == ZS_OFFLINE)
              errs = status_bit(ST_ZONE_STATE);
            if (errs != 0) begin
              request.err_mask = errs;
            end else begin
              request.ok_valid = 1;
              request.ok_status = ST_OK;
              request.ok_ppa = any_ev();
              request.ok_aux = value_ev(UNMAPPED);
              close_zone_table(zone);
              if (opcode == OP_ZRESET) begin
                zone_state[zone] = ZS_EMPTY;
                zone_wp[zone] = 0;
              end else begin
                zone_state[zone] = ZS_FULL;
                zone_wp[zone] = 19'(ZONE_PAGES);
              end
              stored_desc[zone] = make_desc(1'b1, zone_state[zone], zone_base[zone], zone_wp[zone]);
              request.moves_wp = 1;
              request.wp_after = zone_wp[zone];
              link_zone(request, id, zone);
            end
          end
        endcase
      end
      requests[id] = request;
      return id;
    endfunction

    // REQUEST WORDS
    // The handle carries the request number.
    static function automatic bit [127:0] make_request(input bit [2:0] opcode, input bit [3:0] nsid,
                                                       input bit [31:0] lpage);
      bit [127:0] data;
      data = '0;
      data[2:0] = opcode;
      data[3] = rand32() & 1;
      data[7:4] = nsid;
      data[39:8] = lpage;
      data[55:40] = rand32();
      data[95:56] = {8'(rand32()), next_id};
      data[127:96] = rand32();
      next_id++;
      return data;
    endfunction

    // COMPLETION
    static function automatic bit [31:0] id_of_handle(input bit [39:0] handle);
      return handle[31:0];
    endfunction

    static function automatic void record_allocation(input int unsigned id, input bit [31:0] ppa);
      longint position;
      if (!free_index.exists(ppa[31:18])) begin
        fail($sformatf("request %0d: write got PPA %h from superblock %h, which was never pushed",
                       id, ppa, ppa[31:18]));
        return;
      end
      position = longint'(free_index[ppa[31:18]]) * ZONE_PAGES + ppa[17:0];
      if (allocated.exists(position)) begin
        fail($sformatf("request %0d: PPA %h was handed out twice", id, ppa));
        return;
      end
      allocated[position] = 1;
      alloc_count++;
      if (position > alloc_top)
        alloc_top = position;
    endfunction

    static function automatic bit value_matches(input ev_t expected, input bit [31:0] seen,
                                                input int unsigned id, input string field);
      bit [31:0] value;
      if (expected.kind == EV_ANY || expected.kind == EV_NEW)
        return 1;
      if (!resolve(expected, value)) begin
        fail($sformatf("request %0d: %s depends on request %0d, which has not completed (order)",
                       id, field, expected.value));
        return 0;
      end
      return value == seen;
    endfunction

    static function automatic string describe(input bit [127:0] data);
      return $sformatf("op %0d ns %0d lpage %h tag %h", data[2:0], data[7:4], data[39:8], data[55:40]);
    endfunction

    static function automatic void complete(input bit [127:0] be_data, input longint unsigned first_seen);
      bit [3:0]    kind;
      bit [3:0]    status;
      bit [31:0]   ppa;
      bit [31:0]   aux;
      int unsigned id;
      req_t        request;
      bit          matched;
      bit [31:0]   expected_value;
      bit [31:0]   earlier;
      bit          main_ok;
      bit          alt_ok;
      int unsigned latency;

      kind = be_data[3:0];
      status = be_data[7:4];
      ppa = be_data[55:24];
      aux = be_data[87:56];

      if (kind == KIND_COPY) begin
        complete_copy(be_data);
        return;
      end

      id = id_of_handle(be_data[127:88]);
      if (requests.exists(id) && requests[id].done && again_statuses.exists(id)) begin
        complete_again(be_data, id);
        return;
      end
      if (!requests.exists(id) || requests[id].done) begin
        fail($sformatf("completion for no outstanding request: kind %0d status %0d tag %h handle %h",
                       kind, status, be_data[23:8], be_data[127:88]));
        return;
      end
      request = requests[id];
      checks++;
      status_seen[status]++;

      if (kind != {1'b0, request.data[2:0]} || be_data[23:8] != request.data[55:40] ||
          be_data[127:88] != request.data[95:56])
        fail($sformatf("request %0d (%s): kind %0d tag %h handle %h returned changed",
                       id, describe(request.data), kind, be_data[23:8], be_data[127:88]));

      // Order within a line and a sequential zone, which error completions do not keep
      if (status == ST_OK || status == ST_UNMAPPED) begin
        earlier = request.in_line_order ? request.prev_line : 0;
        while (earlier != 0 && requests.exists(earlier) && !requests[earlier].done &&
               requests[earlier].err_mask != 0) begin
          requests[earlier].must_fail = 1;
          earlier = requests[earlier].prev_line;
        end
        if (earlier != 0 && requests.exists(earlier) && !requests[earlier].done)
          fail($sformatf("request %0d (%s) completed before earlier request %0d on the same map line",
                         id, describe(request.data), earlier));
        if (request.in_zone_order && request.prev_zone != 0 && requests.exists(request.prev_zone) &&
            !requests[request.prev_zone].done)
          fail($sformatf("request %0d (%s) completed before earlier request %0d on the same zone",
                         id, describe(request.data), request.prev_zone));
      end

      matched = 0;
      main_ok = 0;
      if (status != ST_OK && status != ST_UNMAPPED) begin
        if (request.err_mask[status]) begin
          matched = 1;
          if (ppa != UNMAPPED || aux != UNMAPPED)
            fail($sformatf("request %0d (%s): status %0d with ppa %h aux %h, not all ones",
                           id, describe(request.data), status, ppa, aux));
        end
      end else if (request.ok_valid) begin
        // Main outcome
        main_ok = value_matches(request.ok_ppa, ppa, id, "ppa") &&
                  value_matches(request.ok_aux, aux, id, "aux");
        if (main_ok) begin
          if (request.ok_status == ST_BY_VALUE)
            main_ok = status == (ppa == UNMAPPED ? ST_UNMAPPED : ST_OK);
          else
            main_ok = status == request.ok_status;
        end
        if (main_ok && request.ok_ppa.kind == EV_NEW && (ppa == UNMAPPED || status != ST_OK))
          main_ok = 0;
        alt_ok = 0;
        if (!main_ok && request.alt_valid)
          alt_ok = value_matches(request.alt_ppa, ppa, id, "ppa") && status == request.alt_status &&
                   aux == UNMAPPED;
        matched = main_ok || alt_ok;
        if (request.reloc_read && matched) begin
          if (alt_ok && !main_ok)
            line_converted[request.gpn[29:2]] = 1;
          else if (main_ok && !alt_ok && request.alt_valid && line_converted.exists(request.gpn[29:2]))
            fail($sformatf("request %0d (%s): read gave the old map type after a later-accepted read had the new one",
                           id, describe(request.data)));
        end
      end

      if (!matched) begin
        if (request.ok_valid && request.ok_ppa.kind != EV_ANY && resolve(request.ok_ppa, expected_value))
          fail($sformatf("request %0d (%s) zone %0d: seen status %0d ppa %h aux %h, expected status %0d ppa %h%s (errors accepted %h)",
                         id, describe(request.data), request.zone, status, ppa, aux,
                         request.ok_status == ST_BY_VALUE ? (expected_value == UNMAPPED ? 1 : 0) : request.ok_status,
                         expected_value,
                         request.alt_valid ? $sformatf(" or %h", request.alt_ppa.value) : "",
                         request.err_mask));
        else
          fail($sformatf("request %0d (%s) zone %0d: seen status %0d ppa %h aux %h, accepted errors %h%s",
                         id, describe(request.data), request.zone, status, ppa, aux, request.err_mask,
                         request.ok_valid ? " or a translation" : ""));
      end

      // Effects of the request once done
      request = requests[id];
      request.done = 1;
      request.succeeded = matched && status == ST_OK;
      request.status = status;
      request.ppa = ppa;
      request.aux = aux;
      if (request.must_fail && request.maps_page && request.succeeded)
        fail($sformatf("request %0d (%s) succeeded after a later request of its line completed without its effect",
                       id, describe(request.data)));
      if (request.maps_page) begin
        if (request.succeeded) begin
          request.final_map = request.map_new_alloc ? ppa : UNMAPPED;
          if (request.map_new_alloc)
            record_allocation(id, ppa);
        end else if (!resolve(request.map_old, request.final_map)) begin
          request.final_map = UNMAPPED;
        end
        if (status == ST_NO_SPACE)
          space_short = 1;
      end
      if (request.start_race && request.succeeded)
        race_won(request);
      if (request.moves_wp && request.succeeded)
        zone_wp_done[request.zone] = request.wp_after;
      requests[id] = request;
      outstanding--;

      // Figures
      if (request.phase != PH_NONE && request.phase < 8) begin
        if (phase_done[request.phase] == 0)
          phase_first[request.phase] = cycle;
        phase_last[request.phase] = cycle;
        phase_done[request.phase]++;
        latency = int'(first_seen - request.accept_cycle);
        if (latency > phase_latency_max[request.phase])
          phase_latency_max[request.phase] = latency;
      end
    endfunction

    // A request performed a second time, because the DRAM answered its map-line read twice. Its
    // translation may come from a line that the cache holds twice, so its PPA is not checked.
    static function automatic void expect_again(input int unsigned id, input bit [15:0] statuses);
      if (!requests.exists(id) || !requests[id].done) begin
        fail($sformatf("request %0d is expected to complete again before its first completion", id));
        return;
      end
      again_statuses[id] = statuses;
      outstanding++;
    endfunction

    static function automatic void complete_again(input bit [127:0] be_data, input int unsigned id);
      bit [3:0]  status;
      bit [31:0] ppa;
      bit [31:0] aux;
      status = be_data[7:4];
      ppa = be_data[55:24];
      aux = be_data[87:56];
      checks++;
      status_seen[status]++;
      if (be_data[3:0] != {1'b0, requests[id].data[2:0]} || be_data[23:8] != requests[id].data[55:40] ||
          be_data[127:88] != requests[id].data[95:56])
        fail($sformatf("request %0d (%s): second completion with kind %0d tag %h handle %h changed", id,
                       describe(requests[id].data), be_data[3:0], be_data[23:8], be_data[127:88]));
      if (!again_statuses[id][status])
        fail($sformatf("request %0d (%s): second completion with status %0d, expected one of %h", id,
                       describe(requests[id].data), status, again_statuses[id]));
      else if ((status == ST_OK || status == ST_UNMAPPED) && (status == ST_UNMAPPED) != (ppa == UNMAPPED))
        fail($sformatf("request %0d (%s): second completion with status %0d and ppa %h", id,
                       describe(requests[id].data), status, ppa));
      else if (status != ST_OK && status != ST_UNMAPPED && (ppa != UNMAPPED || aux != UNMAPPED))
        fail($sformatf("request %0d (%s): second completion with status %0d, ppa %h and aux %h", id,
                       describe(requests[id].data), status, ppa, aux));
      again_statuses.delete(id);
      outstanding--;
    endfunction

    // Copy commands of a conversion to sequential
    static function automatic void complete_copy(input bit [127:0] be_data);
      bit [31:0] ppa;
      bit [31:0] aux;
      ppa = be_data[55:24];
      aux = be_data[87:56];
      checks++;
      copies_seen++;
      if (be_data[23:8] != 0 || be_data[127:88] != 0)
        fail($sformatf("copy command with tag %h handle %h", be_data[23:8], be_data[127:88]));
      if (!copy_expected.exists(ppa)) begin
        fail($sformatf("unexpected copy command to %h from %h", ppa, aux));
        return;
      end
      if (be_data[7:4] == ST_DRAM_ERROR) begin
        // The old line could not be read, which only a line with an injected error may cause
        if (aux != UNMAPPED || !error_possible.exists({reloc_zone, ppa[17:2]}))
          fail($sformatf("copy command to %h with DRAM_ERROR, aux %h", ppa, aux));
        copies_failed++;
      end else if (be_data[7:4] != ST_OK) begin
        fail($sformatf("copy command to %h with status %0d", ppa, be_data[7:4]));
      end else if (!value_matches(copy_expected[ppa], aux, 0, "copy source"))
        fail($sformatf("copy command to %h has source %h, expected %h", ppa, aux, copy_expected[ppa].value));
      copy_expected.delete(ppa);
    endfunction

    // RELOCATION, as firmware starts and ends it
    static function automatic void reloc_begin(input bit [11:0] zone, input bit to_seq, input bit [13:0] dest,
                                               input int unsigned lines);
      bit [29:0] gpn;
      config_refused = to_seq && dest == RESERVED_SUPERBLOCK;
      if (config_refused)
        return;
      reloc_active = 1;
      reloc_zone = zone;
      reloc_to_seq = to_seq;
      reloc_dest = dest;
      reloc_lines = lines;
      reloc_base = zone_base[zone];
      reloc_wp = zone_wp[zone];
      reloc_lines_written = 0;
      reloc_last_b = 0;
      line_converted.delete();
      copy_expected.delete();
      copies_seen = 0;

      // Reads of the zone still in flight may be translated either way, and writes may be refused
      if (to_seq) begin
        foreach (requests[id]) begin
          if (!requests[id].done && requests[id].ok_valid && requests[id].data[2:0] == OP_READ &&
              requests[id].zone == zone) begin
            requests[id].reloc_read = 1;
            requests[id].alt_valid = 1;
            if (requests[id].gpn[17:0] < 4 * lines) begin
              requests[id].alt_status = ST_OK;
              requests[id].alt_ppa = value_ev({dest, requests[id].gpn[17:0]});
            end else begin
              requests[id].alt_status = ST_UNMAPPED;
              requests[id].alt_ppa = value_ev(UNMAPPED);
            end
          end
          if (!requests[id].done && requests[id].maps_page && requests[id].zone == zone)
            requests[id].err_mask |= status_bit(ST_ZONE_BUSY);
        end
      end

      if (to_seq) begin
        for (int unsigned page = 0; page < 4 * lines; page++) begin
          gpn = {zone, 18'(page)};
          copy_expected[{dest, 18'(page)}] = map_of(gpn);
        end
      end else begin
        // Both map types give the same answer, so the page map takes it at once
        for (int unsigned page = 0; page < 4 * lines; page++) begin
          gpn = {zone, 18'(page)};
          page_map[gpn] = value_ev(page < reloc_wp ? {reloc_base, 18'(page)} : UNMAPPED);
        end
      end
    endfunction

    // Map-write response of a conversion to conventional, seen on B
    static function automatic void reloc_write_answered();
      if (!reloc_active || reloc_to_seq)
        return;
      reloc_lines_written++;
      if (reloc_lines_written == reloc_lines)
        reloc_last_b = cycle;
    endfunction

    static function automatic void reloc_end();
      if (copy_expected.size() != 0)
        fail($sformatf("conversion of zone %0d ended with %0d copy commands missing", reloc_zone,
                       copy_expected.size()));
      if (reloc_active)
        reloc_switch();
    endfunction

    // The zone takes its new map type
    static function automatic void reloc_switch();
      bit [11:0] zone;
      zone = reloc_zone;
      reloc_active = 0;
      if (reloc_to_seq) begin
        zone_type[zone] = 1;
        zone_base[zone] = reloc_dest;
        zone_wp[zone] = 19'(4 * reloc_lines);
        zone_wp_done[zone] = zone_wp[zone];
        zone_state[zone] = zone_wp[zone] == 19'(ZONE_PAGES) ? ZS_FULL : ZS_CLOSED;
        stored_desc[zone] = make_desc(1'b1, zone_state[zone], reloc_dest, zone_wp[zone]);
      end else begin
        close_zone_table(zone);
        zone_type[zone] = 0;
        zone_state[zone] = ZS_EMPTY;
        zone_base[zone] = 0;
        zone_wp[zone] = 0;
        zone_wp_done[zone] = 0;
        stored_desc[zone] = make_desc(1'b0, ZS_EMPTY, 14'd0, 19'd0);
      end
    endfunction

    // CORE RESET
    // Dirty lines, open-zone pointers and the allocator are lost.
    static function automatic void core_reset();
      requests.delete();
      again_statuses.delete();
      outstanding = 0;
      last_on_line.delete();
      last_on_zone.delete();
      page_map.delete();
      free_pushed.delete();
      free_index.delete();
      allocated.delete();
      alloc_top = -1;
      alloc_count = 0;
      space_short = 0;
      reloc_active = 0;
      reloc_starting = 0;
      copy_expected.delete();
      error_armed.delete();
      error_possible.delete();
      open_count = 0;
      retire_write.delete();
      for (int zone = 0; zone < 4096; zone++) begin
        if (zone_written[zone]) begin
          zone_open[zone] = 0;
          zone_type[zone] = stored_desc[zone][0];
          zone_state[zone] = stored_desc[zone][3:1];
          zone_base[zone] = stored_desc[zone][17:4];
          zone_wp[zone] = stored_desc[zone][36:18];
        end
      end
      for (int nsid = 0; nsid < 16; nsid++)
        ns_valid[nsid] = 0;
    endfunction

    // FLUSH
    static function automatic void flush_done();
      for (int zone = 0; zone < 4096; zone++) begin
        if (zone_written[zone] && zone_open[zone]) begin
          stored_desc[zone] = make_desc(zone_type[zone], ZS_OPEN, zone_base[zone], zone_wp[zone]);
        end
      end
    endfunction

    // State of an open zone as firmware restores it after a core reset
    static function automatic bit [2:0] restore_state(input int zone);
      return zone_wp_done[zone] == 19'(ZONE_PAGES) ? ZS_FULL :
             zone_wp_done[zone] == 0 ? ZS_EMPTY : ZS_CLOSED;
    endfunction

    // INITIAL STATE
    static function automatic void init_model();
      cycle = 0;
      errors = 0;
      checks = 0;
      copies_failed = 0;
      next_id = 1;
      alloc_top = -1;
      open_count = 0;
      retire_write.delete();
      reloc_active = 0;
      config_refused = 0;
      for (int zone = 0; zone < 4096; zone++) begin
        zone_written[zone] = 0;
        zone_type[zone] = 0;
        zone_state[zone] = 0;
        zone_base[zone] = 0;
        zone_wp[zone] = 0;
        zone_open[zone] = 0;
        zone_wp_done[zone] = 0;
        stored_desc[zone] = 0;
        desc_upset[zone] = 0;
      end
      for (int nsid = 0; nsid < 16; nsid++) begin
        ns_valid[nsid] = 0;
        ns_first[nsid] = 0;
        ns_count[nsid] = 0;
      end
      for (int code = 0; code < 16; code++)
        status_seen[code] = 0;
      for (int phase = 0; phase < 8; phase++) begin
        phase_first[phase] = 0;
        phase_last[phase] = 0;
        phase_done[phase] = 0;
        phase_latency_max[phase] = 0;
      end
      core_reset();
      dram_line.delete();
    endfunction

    // The next fill of a line returns an error response
    static function automatic void arm_error(input bit [27:0] line);
      error_armed[line] = 1;
      error_possible[line] = 1;
    endfunction

    // Map DRAM against the model for a range of lines, at rest
    static function automatic void compare_dram(input bit [27:0] first_line, input int unsigned lines,
                                                input string what);
      bit [127:0]  line_data;
      bit [31:0]   expected;
      bit [29:0]   gpn;
      int unsigned wrong;
      wrong = 0;
      for (int unsigned line = 0; line < lines; line++) begin
        line_data = dram_read(first_line + 28'(line));
        for (int page = 0; page < 4; page++) begin
          gpn = {first_line + 28'(line), 2'(page)};
          expected = map_now(gpn);
          if (line_data[32*page +: 32] != expected) begin
            wrong++;
            if (wrong <= 4)
              fail($sformatf("%s: DRAM holds %h for page %h, expected %h", what, line_data[32*page +: 32],
                             gpn, expected));
          end
        end
      end
      checks++;
      if (wrong > 4)
        fail($sformatf("%s: %0d pages differ in DRAM", what, wrong));
    endfunction

    // Requests still waiting, for a hang report
    static function automatic void show_waiting();
      int unsigned shown;
      shown = 0;
      foreach (requests[id])
        if (!requests[id].done && shown < 6) begin
          $display("      waiting: request %0d (%s) accepted at cycle %0d", id, describe(requests[id].data),
                   requests[id].accept_cycle);
          shown++;
        end
    endfunction

  endclass

  // CALLS INTO THE MODEL

  function automatic void arm_error(input bit [27:0] line);
    ref_model::arm_error(line);
  endfunction

  function automatic void compare_dram(input bit [27:0] first_line, input int unsigned lines, input string what);
    ref_model::compare_dram(first_line, lines, what);
  endfunction

  function automatic void show_waiting();
    ref_model::show_waiting();
  endfunction

  function automatic void seed_rng(input int unsigned seed);
    ref_model::seed_rng(seed);
  endfunction

  function automatic bit [31:0] rand32();
    return ref_model::rand32();
  endfunction

  function automatic int unsigned urange(input int unsigned low, input int unsigned high);
    return ref_model::urange(low, high);
  endfunction

  function automatic bit chance(input int unsigned percent);
    return ref_model::chance(percent);
  endfunction

  function automatic void fail(input string message);
    ref_model::fail(message);
  endfunction

  function automatic void check(input bit condition, input string message);
    ref_model::check(condition, message);
  endfunction

  function automatic void note(input string message);
    ref_model::note(message);
  endfunction

  function automatic ev_t value_ev(input bit [31:0] value);
    return ref_model::value_ev(value);
  endfunction

  function automatic ev_t after_ev(input int unsigned id);
    return ref_model::after_ev(id);
  endfunction

  function automatic ev_t new_ev();
    return ref_model::new_ev();
  endfunction

  function automatic ev_t any_ev();
    return ref_model::any_ev();
  endfunction

  function automatic bit [15:0] status_bit(input int status);
    return ref_model::status_bit(status);
  endfunction

  function automatic bit [1:0] parity_of(input bit [36:0] fields);
    return ref_model::parity_of(fields);
  endfunction

  function automatic bit [38:0] make_desc(input bit type_bit, input bit [2:0] state,
                                          input bit [13:0] base, input bit [18:0] wp);
    return ref_model::make_desc(type_bit, state, base, wp);
  endfunction

  function automatic bit [31:0] mix32(input bit [31:0] value);
    return ref_model::mix32(value);
  endfunction

  function automatic bit [31:0] factory_page(input bit [29:0] gpn);
    return ref_model::factory_page(gpn);
  endfunction

  function automatic bit [127:0] dram_read(input bit [27:0] line);
    return ref_model::dram_read(line);
  endfunction

  function automatic void dram_write(input bit [27:0] line, input bit [127:0] data);
    ref_model::dram_write(line, data);
  endfunction

  function automatic bit [31:0] dram_page(input bit [29:0] gpn);
    return ref_model::dram_page(gpn);
  endfunction

  function automatic bit resolve(input ev_t expected, output bit [31:0] value);
    return ref_model::resolve(expected, value);
  endfunction

  function automatic ev_t map_of(input bit [29:0] gpn);
    return ref_model::map_of(gpn);
  endfunction

  function automatic bit [31:0] map_now(input bit [29:0] gpn);
    return ref_model::map_now(gpn);
  endfunction

  function automatic void set_namespace(input int nsid, input bit valid,
                                        input bit [11:0] first, input bit [12:0] count);
    ref_model::set_namespace(nsid, valid, first, count);
  endfunction

  function automatic void set_zone(input int zone, input bit type_bit, input bit [2:0] state,
                                   input bit [13:0] base, input bit [18:0] wp);
    ref_model::set_zone(zone, type_bit, state, base, wp);
  endfunction

  function automatic void push_free(input bit [13:0] superblock);
    ref_model::push_free(superblock);
  endfunction

  function automatic int unsigned free_remaining();
    return ref_model::free_remaining();
  endfunction

  function automatic void link_line(inout req_t request, input int unsigned id, input bit [27:0] line);
    ref_model::link_line(request, id, line);
  endfunction

  function automatic void link_zone(inout req_t request, input int unsigned id, input bit [11:0] zone);
    ref_model::link_zone(request, id, zone);
  endfunction

  function automatic void open_zone_if_needed(input int zone);
    ref_model::open_zone_if_needed(zone);
  endfunction

  function automatic void close_zone_table(input int zone);
    ref_model::close_zone_table(zone);
  endfunction

  function automatic int unsigned accept(input bit [127:0] data, input bit [7:0] phase);
    return ref_model::accept(data, phase);
  endfunction

  function automatic bit [127:0] make_request(input bit [2:0] opcode, input bit [3:0] nsid,
                                              input bit [31:0] lpage);
    return ref_model::make_request(opcode, nsid, lpage);
  endfunction

  function automatic bit [31:0] id_of_handle(input bit [39:0] handle);
    return ref_model::id_of_handle(handle);
  endfunction

  function automatic void record_allocation(input int unsigned id, input bit [31:0] ppa);
    ref_model::record_allocation(id, ppa);
  endfunction

  function automatic bit value_matches(input ev_t expected, input bit [31:0] seen,
                                       input int unsigned id, input string field);
    return ref_model::value_matches(expected, seen, id, field);
  endfunction

  function automatic string describe(input bit [127:0] data);
    return ref_model::describe(data);
  endfunction

  function automatic void complete(input bit [127:0] be_data, input longint unsigned first_seen);
    ref_model::complete(be_data, first_seen);
  endfunction

  function automatic void complete_copy(input bit [127:0] be_data);
    ref_model::complete_copy(be_data);
  endfunction

  function automatic void expect_again(input int unsigned id, input bit [15:0] statuses);
    ref_model::expect_again(id, statuses);
  endfunction

  function automatic void reloc_begin(input bit [11:0] zone, input bit to_seq, input bit [13:0] dest,
                                      input int unsigned lines);
    ref_model::reloc_begin(zone, to_seq, dest, lines);
  endfunction

  function automatic void reloc_end();
    ref_model::reloc_end();
  endfunction

  function automatic void reloc_write_answered();
    ref_model::reloc_write_answered();
  endfunction

  function automatic void core_reset();
    ref_model::core_reset();
  endfunction

  function automatic void flush_done();
    ref_model::flush_done();
  endfunction

  function automatic bit [2:0] restore_state(input int zone);
    return ref_model::restore_state(zone);
  endfunction

  function automatic void init_model();
    ref_model::init_model();
  endfunction

endpackage
