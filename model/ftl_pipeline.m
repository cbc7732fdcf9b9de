-- SIZE
const
  REQUESTS: 3;
  LINES: 3;                     -- one set, line 0 in the zone under conversion
  WAYS: 2;
  MISS_DEPTH: 3;

  -- FIXES
  FIX_R1: true;                 -- CC takes line and tag from the write in WB
  FIX_R2: true;                 -- miss at CC joins an outstanding fill of its line
  FIX_R3: true;                 -- fill victim excludes ways written from OUT or WB
  FIX_R4: true;                 -- reservation at ZR, one entry kept for relocation
  FIX_R5: true;                 -- engine claims and drains a line before reading it
  FIX_S1: true;                 -- miss at CC waits for a write-back of its line
  DRAIN_RULE: 2;                -- 0 every entry, 1 all but those held on the claim, 2 pipeline and fills
  FIX_S4: true;                 -- CC takes line and tag from the write in OUT
  FIX_S5: true;                 -- held and waiting requests replay through ZR
  FIX_S6: true;                 -- a hold at ZR obeys the reservation
  FIX_M1: true;                 -- hold at ZR waits for same-line requests in ZD to CC
  FIX_M2: true;                 -- a replayed request keeps its entry and age until CC
  FIX_M3: true;                 -- hit at CC waits behind an older entry on its line

type
  RequestId: 0..REQUESTS-1;
  MissId: 0..REQUESTS;          -- fill slot REQUESTS belongs to the relocation lookup
  Line: 0..LINES-1;
  Way: 0..WAYS-1;
  Count: 0..REQUESTS;
  EntryCount: 0..MISS_DEPTH+REQUESTS+1;

  -- data behind a mapping: 0 initial, r+1 written by request r
  Data: 0..REQUESTS;

  Opcode: enum {READ, WRITE};
  Progress: enum {NOT_ARRIVED, AT_IN, IN_PIPE, WAITING, DONE};
  Path: enum {CACHE_PATH, ZONE_PATH, REJECTED};
  EntryKind: enum {PRIMARY, WAITER, HELD};
  FillState: enum {FILL_NONE, FILL_AR, FILL_REGISTER, FILL_BANK, FILL_WRITTEN};
  EvictState: enum {EVICT_FREE, EVICT_RESERVED, EVICT_WRITING};
  OpKind: enum {NO_OP, HOST_OP, FILL_OP, LOOKUP_OP};
  RelocPhase: enum {RELOC_OFF, RELOC_DRAIN, RELOC_LOOKUP, RELOC_IN_BANK, RELOC_WAIT_FILL, RELOC_DONE};
  HostInput: 0..2*LINES;        -- 0 none, else opcode and line

  Request: record
    progress: Progress;
    op: Opcode;
    line: Line;
    path: Path;
    has_entry: boolean;
    kind: EntryKind;
    on_claim: boolean;          -- held while the claim of its line was active
    success: boolean;
    result: Data;
  end;

  CacheWay: record
    valid: boolean;
    line: Line;
    dirty: boolean;
    data: Data;
  end;

  Op: record
    kind: OpKind;
    request: RequestId;         -- host request
    fill: MissId;               -- fill slot
    line: Line;                 -- line of a fill or lookup
    writes: boolean;            -- writes the bank in WB
    way: Way;
    new_valid: boolean;
    new_line: Line;
    new_dirty: boolean;
    new_data: Data;
  end;

  ZdSlot: record
    valid: boolean;
    request: RequestId;
  end;

var
  request: array [RequestId] of Request;
  arrivals: Count;
  age_older: array [RequestId] of array [RequestId] of boolean;

  in_slot: ZdSlot;              -- IN register, compared in ZR
  zd: ZdSlot;
  cr: Op;
  cc: Op;
  out: Op;
  wb: Op;

  bank: array [Way] of CacheWay;
  dram: array [Line] of Data;

  fill_state: array [MissId] of FillState;
  fill_line: array [MissId] of Line;
  fill_data: array [MissId] of Data;
  fill_register_valid: boolean;
  fill_register_slot: MissId;

  evict_state: EvictState;
  evict_line: Line;
  evict_data: Data;

  reloc_phase: RelocPhase;
  claimed: boolean;
  converted: boolean;           -- cursor passed line 0, which is now sequential
  dest_data: Data;              -- data at {destination, 0}
  reloc_entry: boolean;         -- the kept entry is in use

  idle_toggle: boolean;

-- FUNCTIONS

function op_writes(o: Op): boolean;
begin
  return o.kind != NO_OP & o.writes;
end;

-- way contents at CC, OUT before WB before bank
function use_out(w: Way): boolean;
begin
  return FIX_S4 & op_writes(out) & out.way = w;
end;

function use_wb(w: Way): boolean;
begin
  return FIX_R1 & op_writes(wb) & wb.way = w & !use_out(w);
end;

function seen_valid(w: Way): boolean;
begin
  if use_out(w) then return out.new_valid; endif;
  if use_wb(w) then return wb.new_valid; endif;
  return bank[w].valid;
end;

function seen_line(w: Way): Line;
begin
  if use_out(w) then return out.new_line; endif;
  if use_wb(w) then return wb.new_line; endif;
  return bank[w].line;
end;

function seen_data(w: Way): Data;
begin
  if use_out(w) then return out.new_data; endif;
  if use_wb(w) then return wb.new_data; endif;
  return bank[w].data;
end;

function seen_hit(w: Way; line: Line): boolean;
begin
  return seen_valid(w) & seen_line(w) = line;
end;

function fill_outstanding(line: Line): boolean;
begin
  return exists m: MissId do
    (fill_state[m] = FILL_AR | fill_state[m] = FILL_REGISTER | fill_state[m] = FILL_BANK)
    & fill_line[m] = line
  endexists;
end;

function eviction_pending(line: Line): boolean;
begin
  return evict_state = EVICT_WRITING & evict_line = line;
end;

function line_claimed(line: Line): boolean;
begin
  return claimed & line = 0;
end;

function pending_update(line: Line): boolean;
begin
  return fill_outstanding(line) | eviction_pending(line) | line_claimed(line);
end;

function entry_on_line(line: Line): boolean;
begin
  return exists r: RequestId do request[r].has_entry & request[r].line = line endexists;
end;

function waiting(r: RequestId): boolean;
begin
  return request[r].progress = WAITING;
end;

function older_waiting(r: RequestId): boolean;
begin
  return exists o: RequestId do
    o != r & waiting(o) & request[o].line = request[r].line & age_older[o][r]
  endexists;
end;

-- A request without an entry is younger than every entry.
function older_entry(r: RequestId): boolean;
begin
  return exists o: RequestId do
    o != r & request[o].has_entry & request[o].line = request[r].line
    & (age_older[o][r] | !request[r].has_entry)
  endexists;
end;

function ready(r: RequestId): boolean;
var line: Line;
begin
  if !waiting(r) then
    return false;
  endif;
  if older_waiting(r) then
    return false;
  endif;
  line := request[r].line;
  switch request[r].kind
  case PRIMARY:
    return fill_state[r] = FILL_WRITTEN;
  case WAITER:
    return !fill_outstanding(line);
  else
    return !fill_outstanding(line) & !eviction_pending(line) & !(request[r].on_claim & line_claimed(line));
  endswitch;
end;

function oldest_ready(r: RequestId): boolean;
begin
  return ready(r) & !(exists o: RequestId do o != r & ready(o) & age_older[o][r] endexists);
end;

function entries_used(): EntryCount;
var count: EntryCount;
begin
  count := 0;
  for r: RequestId do
    if request[r].has_entry then
      count := count + 1;
    endif;
  endfor;
  if reloc_entry then
    count := count + 1;
  endif;
  return count;
end;

function free_entries(): EntryCount;
begin
  if entries_used() >= MISS_DEPTH then
    return 0;
  endif;
  return MISS_DEPTH - entries_used();
end;

-- The entry kept for the relocation lookup is free unless the lookup holds it.
function kept_entries(): EntryCount;
begin
  if FIX_R4 & !reloc_entry then
    return 1;
  endif;
  return 0;
end;

function needs_entry_at_cc(r: RequestId): boolean;
begin
  return !request[r].has_entry & request[r].path = CACHE_PATH;
end;

-- requests in ZD to CC that may need an entry, as registered for next cycle
function reserved_entries(z: ZdSlot; c1: Op; c2: Op): EntryCount;
var count: EntryCount;
begin
  count := 0;
  if z.valid then
    if needs_entry_at_cc(z.request) then
      count := count + 1;
    endif;
  endif;
  if c1.kind = HOST_OP then
    if needs_entry_at_cc(c1.request) then
      count := count + 1;
    endif;
  endif;
  if c2.kind = HOST_OP then
    if needs_entry_at_cc(c2.request) then
      count := count + 1;
    endif;
  endif;
  return count;
end;

function cache_request_on(line: Line; r: RequestId): boolean;
begin
  return request[r].line = line & request[r].path = CACHE_PATH;
end;

function cache_request_before_cc(line: Line; z: ZdSlot; c1: Op; c2: Op): boolean;
begin
  if z.valid then
    if cache_request_on(line, z.request) then
      return true;
    endif;
  endif;
  if c1.kind = HOST_OP then
    if cache_request_on(line, c1.request) then
      return true;
    endif;
  endif;
  if c2.kind = HOST_OP then
    if cache_request_on(line, c2.request) then
      return true;
    endif;
  endif;
  return false;
end;

function latest_before(line: Line; limit: Count): Data;
var latest: Data;
begin
  latest := 0;
  for o: RequestId do
    if o < limit & request[o].progress = DONE & request[o].line = line
       & request[o].op = WRITE & request[o].success then
      latest := o + 1;
    endif;
  endfor;
  return latest;
end;

function mapped_data(line: Line): Data;
begin
  if line = 0 & converted then
    return dest_data;
  endif;
  for w: Way do
    if bank[w].valid & bank[w].line = line then
      return bank[w].data;
    endif;
  endfor;
  if eviction_pending(line) then
    return evict_data;
  endif;
  return dram[line];
end;

function quiescent(): boolean;
begin
  return arrivals = REQUESTS
       & (forall r: RequestId do request[r].progress = DONE endforall)
       & !in_slot.valid & !zd.valid
       & cr.kind = NO_OP & cc.kind = NO_OP & out.kind = NO_OP & wb.kind = NO_OP
       & !fill_register_valid
       & (forall m: MissId do fill_state[m] = FILL_NONE endforall)
       & evict_state = EVICT_FREE
       & (reloc_phase = RELOC_OFF | reloc_phase = RELOC_DONE);
end;

function drain_waits(r: RequestId): boolean;
begin
  if request[r].progress = NOT_ARRIVED | request[r].progress = AT_IN | request[r].progress = DONE then
    return false;
  endif;
  if request[r].line != 0 then
    return false;
  endif;
  switch DRAIN_RULE
  case 0:
    return true;
  case 1:
    return !(waiting(r) & request[r].kind = HELD & request[r].on_claim);
  else
    return request[r].progress = IN_PIPE | fill_state[r] = FILL_AR | fill_state[r] = FILL_REGISTER
           | fill_state[r] = FILL_BANK;
  endswitch;
end;

function drained(): boolean;
begin
  if wb.kind = HOST_OP then
    if request[wb.request].line = 0 then
      return false;
    endif;
  endif;
  return !(exists r: RequestId do drain_waits(r) endexists);
end;

-- ZD path of a request
function choose_path(r: RequestId): Path;
begin
  if request[r].line = 0 & (claimed | converted | reloc_phase != RELOC_OFF) then
    if request[r].op = WRITE then
      return REJECTED;
    endif;
    if converted then
      return ZONE_PATH;
    endif;
  endif;
  return CACHE_PATH;
end;

procedure clear_op(var o: Op);
begin
  o.kind := NO_OP;
  undefine o.request;
  undefine o.fill;
  undefine o.line;
  undefine o.writes;
  undefine o.way;
  undefine o.new_valid;
  undefine o.new_line;
  undefine o.new_dirty;
  undefine o.new_data;
end;

procedure clear_slot(var s: ZdSlot);
begin
  s.valid := false;
  undefine s.request;
end;

procedure free_entry(r: RequestId);
begin
  for o: RequestId do
    age_older[r][o] := false;
    age_older[o][r] := false;
  endfor;
  request[r].has_entry := false;
  undefine request[r].kind;
  undefine request[r].on_claim;
end;

procedure wait_in_table(r: RequestId; kind: EntryKind);
begin
  if !request[r].has_entry then
    for o: RequestId do
      if o != r & request[o].has_entry then
        age_older[o][r] := true;
      endif;
    endfor;
    request[r].has_entry := true;
  endif;
  request[r].progress := WAITING;
  request[r].kind := kind;
  request[r].on_claim := kind = HELD & line_claimed(request[r].line);
end;

-- Error completions change no mapping and are not ordered with the rest.
procedure complete(r: RequestId);
begin
  if request[r].path != REJECTED then
    for o: RequestId do
      if o > r & request[o].progress = DONE & request[o].line = request[r].line
         & request[o].path != REJECTED then
        error "same-line completion out of arrival order";
      endif;
    endfor;
  endif;
  request[r].progress := DONE;
  if request[r].op = READ then
    if request[r].result != latest_before(request[r].line, r) then
      error "read returned a superseded mapping";
    endif;
  endif;
end;

procedure write_bank(o: Op);
begin
  if o.new_valid then
    bank[o.way].valid := true;
    bank[o.way].line := o.new_line;
    bank[o.way].dirty := o.new_dirty;
    bank[o.way].data := o.new_data;
  else
    bank[o.way].valid := false;
    undefine bank[o.way].line;
    undefine bank[o.way].dirty;
    undefine bank[o.way].data;
  endif;
end;

-- CC for a host request
procedure host_cc(var o: Op; var stall: boolean);
var r: RequestId;
    line: Line;
    hit: boolean;
    way: Way;
begin
  r := o.request;
  line := request[r].line;
  stall := false;

  if request[r].path = ZONE_PATH then
    request[r].result := dest_data;
    o.writes := false;
    if request[r].has_entry then
      free_entry(r);
    endif;
    return;
  endif;
  if request[r].path = REJECTED then
    o.writes := false;
    if request[r].has_entry then
      free_entry(r);
    endif;
    return;
  endif;

  hit := false;
  for w: Way do
    if seen_hit(w, line) then
      if hit then
        error "line hits in two ways";
      endif;
      hit := true;
      way := w;
    endif;
  endfor;

  if hit & !(FIX_M3 & older_entry(r)) then
    if request[r].has_entry then
      free_entry(r);
    endif;
    if request[r].op = READ then
      request[r].result := seen_data(way);
      o.writes := false;
    else
      o.writes := true;
      o.way := way;
      o.new_valid := true;
      o.new_line := line;
      o.new_dirty := true;
      o.new_data := r + 1;
    endif;
    return;
  endif;

  -- into the miss table
  if !request[r].has_entry & free_entries() <= kept_entries() then
    if FIX_R4 then
      error "miss at CC found no free entry";
    endif;
    stall := true;
    return;
  endif;
  clear_op(o);
  if hit then
    wait_in_table(r, HELD);
  elsif FIX_R2 & fill_outstanding(line) then
    wait_in_table(r, WAITER);
  elsif FIX_S1 & eviction_pending(line) then
    wait_in_table(r, HELD);
  else
    if fill_state[r] != FILL_NONE then
      error "AR from an entry whose fill is outstanding";
    endif;
    wait_in_table(r, PRIMARY);
    fill_state[r] := FILL_AR;
    fill_line[r] := line;
  endif;
  if FIX_S5 then
    undefine request[r].path;
  endif;
end;

-- CC for a fill: the victim is read from the bank, which is current for every
-- way that no write in OUT or WB targets. An invalid way is taken first.
function victim_allowed(w: Way): boolean;
begin
  if FIX_R3 & ((op_writes(out) & out.way = w) | (op_writes(wb) & wb.way = w)) then
    return false;
  endif;
  return true;
end;

function victim_ok(w: Way): boolean;
begin
  if !victim_allowed(w) then
    return false;
  endif;
  if !bank[w].valid then
    return true;
  endif;
  return !(exists v: Way do victim_allowed(v) & !bank[v].valid endexists);
end;

function some_victim(): boolean;
begin
  return exists w: Way do victim_ok(w) endexists;
end;

-- victim input matters only for a fill in CC
function victim_input_ok(victim: Way): boolean;
begin
  if cc.kind = FILL_OP then
    if some_victim() then
      return victim_ok(victim);
    endif;
  endif;
  return victim = 0;
end;

-- START

-- line 2, and with cached = 2 line 1, start clean in the cache
ruleset cached: 1..2 do
startstate "after the init sweep"
begin
  for r: RequestId do
    request[r].progress := NOT_ARRIVED;
    request[r].has_entry := false;
    undefine request[r].op;
    undefine request[r].line;
    undefine request[r].path;
    undefine request[r].kind;
    undefine request[r].on_claim;
    undefine request[r].success;
    undefine request[r].result;
    for o: RequestId do
      age_older[r][o] := false;
    endfor;
  endfor;
  arrivals := 0;

  clear_slot(in_slot);
  clear_slot(zd);
  clear_op(cr);
  clear_op(cc);
  clear_op(out);
  clear_op(wb);

  for w: Way do
    if w + cached >= WAYS then
      bank[w].valid := true;
      bank[w].line := w + 1;
      bank[w].dirty := false;
      bank[w].data := 0;
    else
      bank[w].valid := false;
      undefine bank[w].line;
      undefine bank[w].dirty;
      undefine bank[w].data;
    endif;
  endfor;
  for l: Line do
    dram[l] := 0;
  endfor;

  for m: MissId do
    fill_state[m] := FILL_NONE;
    undefine fill_line[m];
    undefine fill_data[m];
  endfor;
  fill_register_valid := false;
  undefine fill_register_slot;

  evict_state := EVICT_FREE;
  undefine evict_line;
  undefine evict_data;

  reloc_phase := RELOC_OFF;
  claimed := false;
  converted := false;
  undefine dest_data;
  reloc_entry := false;
  idle_toggle := false;
end;
endruleset;

-- CLOCK
-- inputs: host request, R beat, B, fill victim, conversion start

ruleset host: HostInput; r_beat: 0..REQUESTS+1; b_beat: boolean; victim: Way; start: boolean do
  rule "clock"
    (host = 0 | (arrivals < REQUESTS & !in_slot.valid))
    & (r_beat = 0 | (fill_state[r_beat - 1] = FILL_AR & !fill_register_valid))
    & (!b_beat | evict_state = EVICT_WRITING)
    & victim_input_ok(victim)
    & (!start | reloc_phase = RELOC_OFF)
    & !quiescent()
  ==>
  var next_cr: Op;
      next_cc: Op;
      next_out: Op;
      next_wb: Op;
      next_zd: ZdSlot;
      cc_stall: boolean;
      cr_free: boolean;
      cr_open: boolean;
      replay: boolean;
      candidate: RequestId;
      line: Line;
      must_hold: boolean;
      hit: boolean;
      way: Way;
      zr_done: boolean;
  begin
    clear_op(next_cr);
    clear_op(next_cc);
    clear_op(next_out);
    clear_op(next_wb);
    clear_slot(next_zd);
    cc_stall := false;

    -- WB
    next_wb := out;
    if wb.kind = FILL_OP then
      if wb.fill = REQUESTS then
        fill_state[REQUESTS] := FILL_NONE;
        undefine fill_line[REQUESTS];
        undefine fill_data[REQUESTS];
        reloc_entry := false;
        reloc_phase := RELOC_LOOKUP;
      else
        fill_state[wb.fill] := FILL_WRITTEN;
        undefine fill_data[wb.fill];
      endif;
    endif;
    if wb.kind = LOOKUP_OP then
      if wb.writes then
        -- line copied and invalidated: the cursor moves past it
        claimed := false;
        converted := true;
        reloc_phase := RELOC_DONE;
      endif;
    endif;

    -- OUT
    if out.kind = HOST_OP then
      if request[out.request].op = WRITE & request[out.request].path = CACHE_PATH then
        request[out.request].success := true;
      endif;
      complete(out.request);
    endif;

    -- CC
    next_out := cc;
    switch cc.kind
    case HOST_OP:
      host_cc(next_out, cc_stall);
    case FILL_OP:
      line := cc.line;
      for w: Way do
        if seen_hit(w, line) then
          error "fill of a line that is already cached";
        endif;
      endfor;
      if !some_victim() then
        cc_stall := true;
      else
        next_out.writes := true;
        next_out.way := victim;
        next_out.new_valid := true;
        next_out.new_line := line;
        next_out.new_dirty := false;
        next_out.new_data := fill_data[cc.fill];
        if evict_state != EVICT_RESERVED then
          error "fill in CC without an eviction entry";
        endif;
        if bank[victim].valid & bank[victim].dirty then
          evict_state := EVICT_WRITING;
          evict_line := bank[victim].line;
          evict_data := bank[victim].data;
        else
          evict_state := EVICT_FREE;
        endif;
      endif;
    case LOOKUP_OP:
      hit := false;
      for w: Way do
        if seen_hit(w, 0) then
          hit := true;
          way := w;
        endif;
      endfor;
      if hit then
        dest_data := seen_data(way);
        next_out.writes := true;
        next_out.way := way;
        next_out.new_valid := false;
      else
        next_out.writes := false;
        if (FIX_R2 & fill_outstanding(0)) | (FIX_S1 & eviction_pending(0)) | free_entries() = 0 then
          reloc_phase := RELOC_LOOKUP;
        else
          reloc_entry := true;
          fill_state[REQUESTS] := FILL_AR;
          fill_line[REQUESTS] := 0;
          reloc_phase := RELOC_WAIT_FILL;
        endif;
      endif;
    endswitch;
    if cc_stall then
      clear_op(next_out);
      next_cc := cc;
    endif;

    -- CR
    if !cc_stall then
      next_cc := cr;
    endif;
    cr_free := !cc_stall;
    -- a write in OUT now writes in WB next cycle, so nothing enters CR
    cr_open := cr_free & !op_writes(out);
    if cc_stall & cr.kind != NO_OP then
      next_cr := cr;
    endif;

    -- entry to CR: fill, replay at CR, lookup, then ZD
    if cr_open & fill_register_valid & evict_state = EVICT_FREE then
      next_cr.kind := FILL_OP;
      next_cr.fill := fill_register_slot;
      next_cr.line := fill_line[fill_register_slot];
      fill_state[fill_register_slot] := FILL_BANK;
      evict_state := EVICT_RESERVED;
      fill_register_valid := false;
      undefine fill_register_slot;
      cr_open := false;
    endif;
    if cr_open & !FIX_S5 & exists r: RequestId do oldest_ready(r) endexists then
      for r: RequestId do
        if oldest_ready(r) & cr_open then
          if request[r].kind = PRIMARY then
            fill_state[r] := FILL_NONE;
          endif;
          if !FIX_M2 then
            free_entry(r);
          endif;
          request[r].progress := IN_PIPE;
          next_cr.kind := HOST_OP;
          next_cr.request := r;
          cr_open := false;
        endif;
      endfor;
    endif;
    if cr_open & reloc_phase = RELOC_LOOKUP then
      next_cr.kind := LOOKUP_OP;
      next_cr.line := 0;
      reloc_phase := RELOC_IN_BANK;
      cr_open := false;
    endif;
    if zd.valid then
      if (cr_open | (request[zd.request].path != CACHE_PATH & cr_free & next_cr.kind = NO_OP)) then
        next_cr.kind := HOST_OP;
        next_cr.request := zd.request;
      else
        next_zd := zd;
      endif;
    endif;

    -- ZR: the oldest ready replay, else the request in IN
    replay := false;
    zr_done := false;
    if FIX_S5 & exists r: RequestId do oldest_ready(r) endexists then
      for r: RequestId do
        if oldest_ready(r) then
          candidate := r;
        endif;
      endfor;
      replay := true;
    elsif in_slot.valid then
      candidate := in_slot.request;
    endif;

    if replay | in_slot.valid then
      line := request[candidate].line;
      if replay then
        must_hold := pending_update(line);
      else
        must_hold := entry_on_line(line) | pending_update(line);
      endif;

      if must_hold then
        if FIX_M1 & cache_request_before_cc(line, next_zd, next_cr, next_cc) then
          -- stall
        elsif replay then
          if request[candidate].kind = PRIMARY then
            fill_state[candidate] := FILL_NONE;
          endif;
          if !FIX_M2 then
            free_entry(candidate);
          endif;
          wait_in_table(candidate, HELD);
          zr_done := true;
        elsif (FIX_S6 & free_entries() > reserved_entries(next_zd, next_cr, next_cc) + kept_entries())
              | (!FIX_S6 & free_entries() > 0) then
          wait_in_table(candidate, HELD);
          if !FIX_S5 then
            -- without a replay through ZR the path is the one that the descriptor gives now
            request[candidate].path := choose_path(candidate);
          endif;
          zr_done := true;
        endif;
      elsif !next_zd.valid then
        -- a replay keeps its entry, or gives it up as it passes
        if (replay & FIX_M2)
           | !FIX_R4
           | (replay & free_entries() + 1 > reserved_entries(next_zd, next_cr, next_cc) + kept_entries())
           | free_entries() > reserved_entries(next_zd, next_cr, next_cc) + kept_entries() then
          if replay then
            if request[candidate].kind = PRIMARY then
              fill_state[candidate] := FILL_NONE;
            endif;
            if !FIX_M2 then
              free_entry(candidate);
            endif;
          endif;
          request[candidate].progress := IN_PIPE;
          request[candidate].path := choose_path(candidate);
          next_zd.valid := true;
          next_zd.request := candidate;
          zr_done := true;
        endif;
      endif;

      if zr_done & !replay then
        clear_slot(in_slot);
      endif;
    endif;

    -- IN
    if host != 0 then
      request[arrivals].progress := AT_IN;
      if host <= LINES then
        request[arrivals].op := READ;
        request[arrivals].line := host - 1;
      else
        request[arrivals].op := WRITE;
        request[arrivals].line := host - 1 - LINES;
        request[arrivals].success := false;
      endif;
      in_slot.valid := true;
      in_slot.request := arrivals;
      arrivals := arrivals + 1;
    endif;

    -- AXI R and B
    if r_beat != 0 then
      fill_state[r_beat - 1] := FILL_REGISTER;
      fill_data[r_beat - 1] := dram[fill_line[r_beat - 1]];
      fill_register_valid := true;
      fill_register_slot := r_beat - 1;
    endif;
    if b_beat then
      dram[evict_line] := evict_data;
      evict_state := EVICT_FREE;
      undefine evict_line;
      undefine evict_data;
    endif;

    -- relocation engine
    if start then
      if FIX_R5 then
        claimed := true;
        reloc_phase := RELOC_DRAIN;
      else
        reloc_phase := RELOC_LOOKUP;
      endif;
    elsif reloc_phase = RELOC_DRAIN & drained() then
      reloc_phase := RELOC_LOOKUP;
    endif;

    -- bank write and register update
    if op_writes(wb) then
      write_bank(wb);
    endif;
    cr := next_cr;
    cc := next_cc;
    out := next_out;
    wb := next_wb;
    zd := next_zd;
  end;
endruleset;

rule "idle after the traffic"
  quiescent()
==>
begin
  idle_toggle := !idle_toggle;
end;

-- PROPERTIES

invariant "a line is valid in at most one way"
  forall w: Way do forall v: Way do
    (w != v & bank[w].valid & bank[v].valid) -> bank[w].line != bank[v].line
  endforall endforall;

invariant "one fill per line"
  forall m: MissId do forall n: MissId do
    (m != n & fill_state[m] != FILL_NONE & fill_state[m] != FILL_WRITTEN
     & fill_state[n] != FILL_NONE & fill_state[n] != FILL_WRITTEN)
      -> fill_line[m] != fill_line[n]
  endforall endforall;

invariant "a clean cached line equals DRAM"
  forall w: Way do
    (bank[w].valid & !bank[w].dirty)
      -> (dram[bank[w].line] = bank[w].data & !eviction_pending(bank[w].line))
  endforall;

invariant "after the traffic every line maps the last write"
  quiescent() -> forall l: Line do mapped_data(l) = latest_before(l, REQUESTS) endforall;

liveness "the traffic can always finish"
  quiescent();
