-- SIZE
const
  REQUESTS: 3;
  LINES: 3;                     -- one set, line 0 in the zone under conversion
  WAYS: 2;
  MISS_DEPTH: 3;
  TO_SEQUENTIAL: true;          -- direction of the conversion, make builds both

  -- FIXES
  FIX_R1: true;                 -- CC takes line and tag from the write in WB
  FIX_R2: true;                 -- an entry made at CC marks younger requests of its line
  FIX_R3: true;                 -- the fill picks its victim through the WB forwarding
  FIX_R4: true;                 -- reservation at ZR, one entry kept for relocation
  FIX_R5: true;                 -- engine claims and drains a line before reading it
  FIX_R7: true;                 -- engine invalidates the cached line before the cursor passes it
  FIX_S1: true;                 -- miss at CC waits for a write-back of its line
  DRAIN_RULE: 1;                -- which entries the drain of a claimed line waits for, see below
  FIX_S3: true;                 -- writes and appends to the zone under conversion are ZONE_BUSY
  FIX_S4: true;                 -- ZD holds while CC may write, so no bank read meets a WB
  FIX_S5: true;                 -- held and waiting requests replay through ZR and choose the path again
  FIX_S6: true;                 -- a hold at ZR obeys the reservation
  FIX_F9: true;                 -- engine waits for an eviction of its line before the map write
  FIX_M1: true;                 -- hold at ZR waits for same-line requests in ZD to CC
  FIX_M2: true;                 -- a replay keeps its entry until it completes
  FIX_M3: true;                 -- a marked request enters the miss table even on a hit

  -- Drain rule 0 waits for every entry of the line and rule 1 for every entry
  -- not held on the claim. Rules 2 and 3 hold replays on the claim at ZR, as
  -- the plan did. Rule 2 then waits only for line reads, and rule 3 as rule 1.
  -- Every rule also waits for the stages and the eviction entry.

type
  RequestId: 0..REQUESTS-1;
  Agent: 0..REQUESTS;           -- REQUESTS stands for the relocation lookup
  EntryId: 0..MISS_DEPTH-1;
  EntryCount: 0..MISS_DEPTH;
  StageCount: 0..3;
  Line: 0..LINES-1;
  Way: 0..WAYS-1;
  Count: 0..REQUESTS;

  -- data behind a mapping: 0 initial, r+1 written by request r, REQUESTS+1 unmapped
  Data: 0..REQUESTS+1;

  Opcode: enum {READ, WRITE};
  Progress: enum {NOT_ARRIVED, ACTIVE, DONE};
  Path: enum {CACHE_PATH, ZONE_PATH, DONE_PATH};
  OpKind: enum {NO_OP, HOST_OP, FILL_OP, QUERY_OP, LOOKUP_OP, COPY_OP, INVAL_OP, END_OP};
  EntryState: enum {ENTRY_FREE, ENTRY_HELD, ENTRY_FETCH, ENTRY_READ, ENTRY_READY, ENTRY_FLIGHT};
  EvictState: enum {EVICT_FREE, EVICT_LOADED, EVICT_AW, EVICT_W, EVICT_B, EVICT_RELEASE};
  MapWrite: enum {MAP_IDLE, MAP_AW, MAP_W, MAP_B, MAP_DONE};
  EnginePhase: enum {ENGINE_IDLE, ENGINE_INIT, ENGINE_QUERY, ENGINE_QUERY_WAIT, ENGINE_CLAIM, ENGINE_DRAIN,
                     ENGINE_LOOKUP, ENGINE_LOOKUP_WAIT, ENGINE_COPY, ENGINE_INVAL, ENGINE_INVAL_WAIT,
                     ENGINE_EVICT_WAIT, ENGINE_WRITE, ENGINE_ADVANCE, ENGINE_END, ENGINE_END_WAIT,
                     ENGINE_DONE};
  HostInput: 0..2*LINES;        -- 0 none, else opcode and line
  WriteInput: 0..(TO_SEQUENTIAL ? 1 : 2);  -- B: none, eviction entry, map write

  Request: record
    progress: Progress;
    op: Opcode;
    line: Line;
    path: Path;                 -- kept between passes only without FIX_S5, final once done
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
    line: Line;                 -- line of a fill
    has_entry: boolean;         -- replay that owns a miss-table entry
    entry: EntryId;             -- that entry, or the entry that a fill serves
    mark: boolean;              -- an older request of the line took an entry at CC
    mark_entry: EntryId;
    path: Path;                 -- chosen in ZD
    desc_ok: boolean;           -- ZD: the descriptor read in ZR was this op's
    stale: boolean;             -- CC: the bank was read in a WB cycle
    stale_way: Way;
    stale_copy: CacheWay;
  end;

  Entry: record
    state: EntryState;
    agent: Agent;
    pred_valid: boolean;
    pred: EntryId;
    tail: boolean;
    on_claim: boolean;
    evict_wait: boolean;
  end;

  WriteBack: record
    valid: boolean;
    way: Way;
    word: CacheWay;             -- data only when data_write
    data_write: boolean;
  end;

var
  request: array [RequestId] of Request;
  arrivals: Count;

  -- ZR: the new request and the side register
  fresh_valid: boolean;
  fresh_request: RequestId;
  side: Op;

  zd: Op;
  s3: Op;                       -- CR on the cache path, ZW on the zone path
  cc: Op;
  zl: Op;
  wb: WriteBack;

  entry: array [EntryId] of Entry;
  finished_valid: boolean;      -- completion applied one cycle late
  finished_entry: EntryId;
  candidate_valid: boolean;     -- registered replay choice
  candidate: EntryId;

  pick_valid: boolean;          -- line read picked
  pick_entry: EntryId;
  ar_valid: boolean;            -- AR on the bus
  ar_entry: EntryId;
  fill_full: boolean;
  fill_issued: boolean;
  fill_entry: EntryId;
  fill_data: Data;

  evict_state: EvictState;
  evict_line: Line;
  evict_data: Data;

  bank: array [Way] of CacheWay;
  dram: array [Line] of Data;

  engine: EnginePhase;
  active: boolean;              -- the zone of line 0 is under conversion
  claim_active: boolean;
  claim_release: boolean;
  cursor: 0..1;
  copy_data: Data;              -- line 0 as the lookup read it
  dest_data: Data;              -- data at {destination, 0}
  zone_wp: 0..1;                -- write pointer of line 0's zone while it is sequential
  base_data: Data;              -- data at {base, 0}
  map_data: Data;               -- line 0 as the zone query gave it, for the map write
  map_write: MapWrite;
  sequential: boolean;          -- the descriptor of line 0's zone reads sequential
  zone_busy: boolean;
  zone_wait: StageCount;        -- cycles left until the end's descriptor write is done

-- FUNCTIONS

function agent_line(a: Agent): Line;
begin
  if a = REQUESTS then
    return 0;
  endif;
  return request[a].line;
end;

function entry_valid(e: EntryId): boolean;
begin
  return entry[e].state != ENTRY_FREE;
end;

function entry_line(e: EntryId): Line;
begin
  return agent_line(entry[e].agent);
end;

function op_line(o: Op): Line;
begin
  switch o.kind
  case HOST_OP:
    return request[o.request].line;
  case FILL_OP:
    return o.line;
  else
    return 0;
  endswitch;
end;

function keyed(o: Op): boolean;
begin
  return o.kind = HOST_OP | o.kind = LOOKUP_OP;
end;

function takes_entry(o: Op): boolean;
begin
  return keyed(o) & !o.has_entry;
end;

function on_cache_path(o: Op): boolean;
begin
  return o.kind != NO_OP & o.path = CACHE_PATH;
end;

function may_write(o: Op): boolean;
begin
  switch o.kind
  case HOST_OP:
    return request[o.request].op = WRITE;
  case FILL_OP, INVAL_OP:
    return true;
  else
    return false;
  endswitch;
end;

function free_count(): EntryCount;
var count: EntryCount;
begin
  count := 0;
  for e: EntryId do
    if !entry_valid(e) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function lowest_free(): EntryId;
begin
  for e: EntryId do
    if !entry_valid(e) then
      return e;
    endif;
  endfor;
  error "no free entry";
  return 0;
end;

function highest_free(): EntryId;
var found: EntryId;
begin
  for e: EntryId do
    if !entry_valid(e) then
      found := e;
    endif;
  endfor;
  return found;
end;

-- ops in ZD, CR and CC that may still take an entry at CC
function need_count(): StageCount;
var count: StageCount;
begin
  count := 0;
  if takes_entry(zd) then
    count := count + 1;
  endif;
  if on_cache_path(s3) & takes_entry(s3) then
    count := count + 1;
  endif;
  if takes_entry(cc) then
    count := count + 1;
  endif;
  return count;
end;

function evict_count(): StageCount;
var count: StageCount;
begin
  count := 0;
  if zd.kind = FILL_OP then
    count := count + 1;
  endif;
  if s3.kind = FILL_OP then
    count := count + 1;
  endif;
  if cc.kind = FILL_OP then
    count := count + 1;
  endif;
  return count;
end;

function flight_hit(line: Line): boolean;
begin
  if keyed(zd) then
    if op_line(zd) = line then
      return true;
    endif;
  endif;
  if on_cache_path(s3) & keyed(s3) then
    if op_line(s3) = line then
      return true;
    endif;
  endif;
  if keyed(cc) then
    if op_line(cc) = line then
      return true;
    endif;
  endif;
  return false;
end;

function finishing(e: EntryId): boolean;
begin
  if finished_valid then
    return finished_entry = e;
  endif;
  return false;
end;

function is_tail(e: EntryId; line: Line): boolean;
begin
  return entry_valid(e) & entry_line(e) = line & entry[e].tail & !finishing(e);
end;

function has_tail(line: Line): boolean;
begin
  return exists e: EntryId do is_tail(e, line) endexists;
end;

function tail_of(line: Line): EntryId;
begin
  for e: EntryId do
    if is_tail(e, line) then
      return e;
    endif;
  endfor;
  error "line has no tail entry";
  return 0;
end;

function entry_on_line(line: Line): boolean;
begin
  return exists e: EntryId do entry_valid(e) & entry_line(e) = line endexists;
end;

function ready(e: EntryId): boolean;
begin
  switch entry[e].state
  case ENTRY_READY:
    return true;
  case ENTRY_HELD:
    return !entry[e].pred_valid & !entry[e].evict_wait & !entry[e].on_claim;
  else
    return false;
  endswitch;
end;

function line_claimed(line: Line): boolean;
begin
  return claim_active & line = 0;
end;

function evict_hit(line: Line): boolean;
begin
  return FIX_S1 & evict_state != EVICT_FREE & evict_state != EVICT_RELEASE & evict_line = line;
end;

function fill_in_transit(e: EntryId): boolean;
begin
  if fill_full then
    if fill_entry = e then
      return true;
    endif;
  endif;
  return (side.kind = FILL_OP & side.entry = e)
  | (zd.kind = FILL_OP & zd.entry = e)
  | (s3.kind = FILL_OP & s3.entry = e)
  | (cc.kind = FILL_OP & cc.entry = e);
end;

-- an R beat for an entry whose AR has been taken and not yet answered
function r_allowed(e: EntryId): boolean;
begin
  if fill_full | entry[e].state != ENTRY_READ then
    return false;
  endif;
  if pick_valid then
    if pick_entry = e then
      return false;
    endif;
  endif;
  if ar_valid then
    if ar_entry = e then
      return false;
    endif;
  endif;
  return !fill_in_transit(e);
end;

-- way contents at CC: the bank, or what the bank gave in a WB cycle, or the WB register
function forward(w: Way; through_wb: boolean): boolean;
begin
  return through_wb & wb.valid & wb.way = w;
end;

function read_way(w: Way): CacheWay;
begin
  if cc.stale then
    if cc.stale_way = w then
      return cc.stale_copy;
    endif;
  endif;
  return bank[w];
end;

function seen_valid(w: Way; through_wb: boolean): boolean;
var read: CacheWay;
begin
  if forward(w, through_wb) then
    return wb.word.valid;
  endif;
  read := read_way(w);
  return read.valid;
end;

function seen_line(w: Way; through_wb: boolean): Line;
var read: CacheWay;
begin
  if forward(w, through_wb) then
    return wb.word.line;
  endif;
  read := read_way(w);
  return read.line;
end;

function seen_dirty(w: Way; through_wb: boolean): boolean;
var read: CacheWay;
begin
  if forward(w, through_wb) then
    return wb.word.dirty;
  endif;
  read := read_way(w);
  return read.dirty;
end;

function seen_data(w: Way; through_wb: boolean): Data;
var read: CacheWay;
begin
  if forward(w, through_wb) & wb.data_write then
    return wb.word.data;
  endif;
  read := read_way(w);
  return read.data;
end;

function seen_hit(w: Way; line: Line): boolean;
begin
  if seen_valid(w, FIX_R1) then
    return seen_line(w, FIX_R1) = line;
  endif;
  return false;
end;

-- The victim is the lowest invalid way, else the PLRU way, which the
-- environment chooses.
function invalid_way_seen(): boolean;
begin
  return exists w: Way do !seen_valid(w, FIX_R3) endexists;
end;

function fill_victim(choice: Way): Way;
begin
  for w: Way do
    if !seen_valid(w, FIX_R3) then
      return w;
    endif;
  endfor;
  return choice;
end;

function victim_input_ok(choice: Way): boolean;
begin
  if cc.kind = FILL_OP then
    if !invalid_way_seen() then
      return true;
    endif;
  endif;
  return choice = 0;
end;

-- ZD path of a host request. A write of line 0 on the zone path stands for
-- a write or an append, which the loop treats alike on a one-page zone.
function choose_path(r: RequestId): Path;
var seq_type: boolean;
begin
  if request[r].line = 0 then
    seq_type := sequential;
    if active then
      if FIX_S3 & request[r].op = WRITE then
        return DONE_PATH;       -- ZONE_BUSY
      endif;
      seq_type := TO_SEQUENTIAL = (cursor > 0);
    endif;
    if seq_type then
      return ZONE_PATH;
    endif;
  endif;
  return CACHE_PATH;
end;

function zd_path(o: Op): Path;
begin
  switch o.kind
  case HOST_OP:
    if !isundefined(request[o.request].path) then
      return request[o.request].path;
    endif;
    return choose_path(o.request);
  case COPY_OP:
    return DONE_PATH;
  case QUERY_OP, END_OP:
    return ZONE_PATH;
  else
    return CACHE_PATH;
  endswitch;
end;

function needs_descriptor(o: Op): boolean;
begin
  return o.kind = HOST_OP | o.kind = QUERY_OP;
end;

function unmapped(): Data;
begin
  return REQUESTS + 1;
end;

-- line 0 as the zone path translates it
function zone_data(): Data;
begin
  if TO_SEQUENTIAL then
    return dest_data;
  endif;
  if zone_wp > 0 then
    return base_data;
  endif;
  return unmapped();
end;

function initial_data(line: Line): Data;
begin
  if line = 0 & !TO_SEQUENTIAL then
    return unmapped();
  endif;
  return 0;
end;

function latest_before(line: Line; limit: Count): Data;
var latest: Data;
begin
  latest := initial_data(line);
  for o: RequestId do
    if o < limit & request[o].progress = DONE & request[o].line = line & request[o].op = WRITE then
      if request[o].success then
        latest := o + 1;
      endif;
    endif;
  endfor;
  return latest;
end;

function mapped_data(line: Line): Data;
begin
  if line = 0 & TO_SEQUENTIAL = (cursor > 0) then
    return zone_data();
  endif;
  for w: Way do
    if bank[w].valid then
      if bank[w].line = line then
        return bank[w].data;
      endif;
    endif;
  endfor;
  if evict_state != EVICT_FREE & evict_line = line then
    return evict_data;
  endif;
  return dram[line];
end;

-- DRAIN OF THE CLAIMED LINE
function stage_on_claim(): boolean;
begin
  if keyed(zd) then
    if op_line(zd) = 0 then
      return true;
    endif;
  endif;
  if on_cache_path(s3) & keyed(s3) then
    if op_line(s3) = 0 then
      return true;
    endif;
  endif;
  if keyed(cc) then
    if op_line(cc) = 0 then
      return true;
    endif;
  endif;
  if zl.kind = HOST_OP then
    if op_line(zl) = 0 then
      return true;
    endif;
  endif;
  return false;
end;

function entry_drains(e: EntryId): boolean;
begin
  if !entry_valid(e) then
    return false;
  endif;
  if entry_line(e) != 0 then
    return false;
  endif;
  switch DRAIN_RULE
  case 0:
    return true;
  case 2:
    return entry[e].state = ENTRY_FETCH | (entry[e].state = ENTRY_READ);
  else
    return !entry[e].on_claim;
  endswitch;
end;

function line_busy(): boolean;
begin
  return stage_on_claim()
       | (evict_state != EVICT_FREE & evict_line = 0)
       | (exists e: EntryId do entry_drains(e) endexists);
end;

function quiescent(): boolean;
begin
  return arrivals = REQUESTS
       & (forall r: RequestId do request[r].progress = DONE endforall)
       & !fresh_valid
       & side.kind = NO_OP & zd.kind = NO_OP & s3.kind = NO_OP & cc.kind = NO_OP & zl.kind = NO_OP
       & !wb.valid
       & (forall e: EntryId do !entry_valid(e) endforall)
       & !finished_valid & !candidate_valid
       & !pick_valid & !ar_valid & !fill_full
       & evict_state = EVICT_FREE & map_write = MAP_IDLE
       & (engine = ENGINE_IDLE | engine = ENGINE_DONE)
       & !claim_release & !zone_busy & zone_wait = 0;
end;

procedure clear_op(var o: Op);
begin
  o.kind := NO_OP;
  undefine o.request;
  undefine o.line;
  undefine o.has_entry;
  undefine o.entry;
  undefine o.mark;
  undefine o.mark_entry;
  undefine o.path;
  undefine o.desc_ok;
  undefine o.stale;
  undefine o.stale_way;
  undefine o.stale_copy;
end;

procedure clear_entry(var e: Entry);
begin
  e.state := ENTRY_FREE;
  undefine e.agent;
  undefine e.pred_valid;
  undefine e.pred;
  undefine e.tail;
  undefine e.on_claim;
  undefine e.evict_wait;
end;

procedure clear_writeback(var w: WriteBack);
begin
  w.valid := false;
  undefine w.way;
  undefine w.word;
  undefine w.data_write;
end;

procedure clear_way(var w: CacheWay);
begin
  w.valid := false;
  undefine w.line;
  undefine w.dirty;
  undefine w.data;
end;

-- Error completions change no mapping and are not ordered with the rest.
procedure complete(r: RequestId; taken: Path);
begin
  if taken != DONE_PATH then
    for o: RequestId do
      if o > r & request[o].progress = DONE & request[o].line = request[r].line
         & request[o].path != DONE_PATH then
        error "same-line completion out of arrival order";
      endif;
    endfor;
  endif;
  request[r].progress := DONE;
  request[r].path := taken;
  if request[r].op = READ then
    if request[r].result != latest_before(request[r].line, r) then
      error "read returned a superseded mapping";
    endif;
  endif;
end;

-- START

-- To sequential, line 2, and with cached = 2 line 1, start clean in the
-- cache. To conventional, the zone starts empty, line 1 clean and line 0 with
-- a stale dirty copy from before the zone became sequential.
ruleset cached: 1..(TO_SEQUENTIAL ? 2 : 1) do
startstate "after the init sweep"
begin
  for r: RequestId do
    request[r].progress := NOT_ARRIVED;
    undefine request[r].op;
    undefine request[r].line;
    undefine request[r].path;
    undefine request[r].success;
    undefine request[r].result;
  endfor;
  arrivals := 0;

  fresh_valid := false;
  undefine fresh_request;
  clear_op(side);
  clear_op(zd);
  clear_op(s3);
  clear_op(cc);
  clear_op(zl);
  clear_writeback(wb);

  for e: EntryId do
    clear_entry(entry[e]);
  endfor;
  finished_valid := false;
  undefine finished_entry;
  candidate_valid := false;
  undefine candidate;

  pick_valid := false;
  undefine pick_entry;
  ar_valid := false;
  undefine ar_entry;
  fill_full := false;
  fill_issued := false;
  undefine fill_entry;
  undefine fill_data;

  evict_state := EVICT_FREE;
  undefine evict_line;
  undefine evict_data;

  for w: Way do
    if w + cached >= WAYS | !TO_SEQUENTIAL then
      bank[w].valid := true;
      bank[w].line := w + 1;
      bank[w].dirty := false;
      bank[w].data := 0;
    else
      clear_way(bank[w]);
    endif;
  endfor;
  if !TO_SEQUENTIAL then
    bank[WAYS - 1].line := 0;
    bank[WAYS - 1].dirty := true;
  endif;
  for l: Line do
    dram[l] := 0;
  endfor;

  engine := ENGINE_IDLE;
  active := false;
  claim_active := false;
  claim_release := false;
  cursor := 0;
  undefine copy_data;
  undefine dest_data;
  undefine map_data;
  map_write := MAP_IDLE;
  sequential := !TO_SEQUENTIAL;
  undefine base_data;
  if TO_SEQUENTIAL then
    zone_wp := 1;
  else
    zone_wp := 0;
  endif;
  zone_busy := false;
  zone_wait := 0;
end;
endruleset;

-- CLOCK
-- inputs: host request, R beat, B, fill victim, conversion start

function host_line(h: HostInput): Line;
begin
  if h <= LINES then
    return h - 1;
  endif;
  return h - 1 - LINES;
end;

-- Converting to conventional, line 1 only keeps the set full and takes no
-- requests, which keeps that search within its time.

ruleset host: HostInput; r_beat: 0..MISS_DEPTH; b_beat: WriteInput; victim: Way; start: boolean do
  rule "clock"
    (host = 0 | (arrivals < REQUESTS & (TO_SEQUENTIAL | host_line(host) != 1)))
    & (r_beat = 0 | r_allowed(r_beat - 1))
    & (b_beat != 1 | evict_state = EVICT_B)
    & (b_beat != 2 | map_write = MAP_B)
    & victim_input_ok(victim)
    & (!start | engine = ENGINE_IDLE)
    & !quiescent()
  ==>
  var next_side: Op;
      next_zd: Op;
      next_s3: Op;
      next_cc: Op;
      next_zl: Op;
      next_wb: WriteBack;
      next_entry: array [EntryId] of Entry;
      next_candidate_valid: boolean;
      next_candidate: EntryId;

      r: RequestId;
      line: Line;
      hit: boolean;
      way: Way;
      chosen: Way;
      drain_done: boolean;
      zone_op_done: boolean;
      end_at_zl: boolean;

      make_entry: boolean;
      make_new: boolean;
      make_agent: Agent;
      make_fetch: boolean;
      make_pred_valid: boolean;
      make_pred: EntryId;
      make_tail: boolean;
      make_evict_wait: boolean;
      make_target: EntryId;
      mark_valid: boolean;
      mark_line: Line;
      done_valid: boolean;
      done_entry: EntryId;
      fill_done_valid: boolean;
      fill_done_entry: EntryId;
      fill_consumed: boolean;
      ev_push: boolean;
      push_line: Line;
      push_data: Data;
      lookup_valid: boolean;
      inval_done: boolean;
      query_valid: boolean;
      line_evicting: boolean;
      writer_busy: boolean;
      evict_waiting: boolean;
      map_done: boolean;

      zd_block: boolean;
      zd_stay: boolean;
      zd_leave: boolean;
      zd_accept: boolean;
      free: EntryCount;
      need: StageCount;
      entry_ok: boolean;
      lookup_ok: boolean;
      evict_ok: boolean;
      side_go: boolean;
      side_hold: boolean;
      fresh_go: boolean;
      fresh_hold: boolean;
      fresh_line: Line;
      claim_hit: boolean;
      hold_target: EntryId;
      hold_pred_valid: boolean;
      hold_pred: EntryId;
      side_likely: boolean;
      read_valid: boolean;
      read_hit: boolean;

      side_free: boolean;
      fill_waiting: boolean;
      fill_take: boolean;
      replay_take: boolean;
      engine_take: boolean;
      pick_load: boolean;
      fetch_index: EntryId;
  begin
    -- state that later steps must see from before this edge
    drain_done := !line_busy();
    line_evicting := evict_state != EVICT_FREE & evict_line = 0;
    writer_busy := evict_state = EVICT_AW | evict_state = EVICT_W | map_write = MAP_AW | map_write = MAP_W;
    evict_waiting := evict_state = EVICT_LOADED;
    map_done := map_write = MAP_DONE;
    zone_op_done := zone_wait = 1;
    next_entry := entry;

    -- CC
    clear_writeback(next_wb);
    make_entry := false;
    mark_valid := false;
    done_valid := false;
    fill_done_valid := false;
    fill_consumed := false;
    ev_push := false;
    lookup_valid := false;
    inval_done := false;
    query_valid := false;

    switch cc.kind
    case HOST_OP:
      r := cc.request;
      line := request[r].line;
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

      if !hit | (FIX_M3 & cc.mark) then
        make_entry := true;
        make_new := !cc.has_entry;
        make_agent := r;
        make_fetch := !cc.mark & !evict_hit(line);
        make_pred_valid := cc.mark;
        if cc.mark then
          make_pred := cc.mark_entry;
          if !is_tail(cc.mark_entry, line) then
            error "marked request joins behind an entry that is not its line's tail";
          endif;
        endif;
        make_tail := true;
        make_evict_wait := !cc.mark & evict_hit(line);
        mark_valid := make_new & FIX_R2;
        mark_line := line;
      else
        if cc.has_entry then
          done_valid := true;
          done_entry := cc.entry;
        endif;
        if request[r].op = READ then
          request[r].result := seen_data(way, FIX_R1);
        else
          next_wb.valid := true;
          next_wb.way := way;
          next_wb.word.valid := true;
          next_wb.word.line := line;
          next_wb.word.dirty := true;
          next_wb.word.data := r + 1;
          next_wb.data_write := true;
          request[r].success := true;
        endif;
        complete(r, CACHE_PATH);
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
        lookup_valid := true;
        copy_data := seen_data(way, FIX_R1);
        if cc.has_entry then
          done_valid := true;
          done_entry := cc.entry;
        endif;
      else
        make_entry := true;
        make_new := !cc.has_entry;
        make_agent := REQUESTS;
        make_fetch := !evict_hit(0);
        make_pred_valid := false;
        make_tail := false;
        make_evict_wait := evict_hit(0);
      endif;

    case INVAL_OP:
      inval_done := true;
      for w: Way do
        if FIX_R7 & seen_hit(w, 0) then
          next_wb.valid := true;
          next_wb.way := w;
          next_wb.word.valid := false;
          next_wb.data_write := false;
        endif;
      endfor;

    case FILL_OP:
      line := cc.line;
      for w: Way do
        if seen_hit(w, line) then
          error "fill of a line that is already cached";
        endif;
      endfor;
      if entry[cc.entry].state != ENTRY_READ then
        error "fill for an entry that has no line read outstanding";
      endif;
      chosen := fill_victim(victim);
      if seen_valid(chosen, FIX_R3) then
        if seen_dirty(chosen, FIX_R3) then
          if evict_state != EVICT_FREE then
            error "dirty victim found no free eviction entry";
          endif;
          ev_push := true;
          push_line := seen_line(chosen, FIX_R3);
          push_data := seen_data(chosen, FIX_R3);
        endif;
      endif;
      next_wb.valid := true;
      next_wb.way := chosen;
      next_wb.word.valid := true;
      next_wb.word.line := line;
      next_wb.word.dirty := false;
      next_wb.word.data := fill_data;
      next_wb.data_write := true;
      fill_done_valid := true;
      fill_done_entry := cc.entry;
      fill_consumed := true;
    endswitch;

    if make_entry then
      if make_new then
        if free_count() = 0 then
          error "miss at CC found no free entry";
        endif;
        make_target := lowest_free();
      else
        make_target := cc.entry;
      endif;
    endif;

    -- ZL
    end_at_zl := false;
    switch zl.kind
    case HOST_OP:
      r := zl.request;
      if zl.has_entry then
        if done_valid then
          error "two completions in one cycle";
        endif;
        done_valid := true;
        done_entry := zl.entry;
      endif;
      if zl.path != ZONE_PATH then
        complete(r, zl.path);
      elsif request[r].op = READ then
        if TO_SEQUENTIAL & isundefined(dest_data) then
          error "destination read before its copy command";
        endif;
        request[r].result := zone_data();
        complete(r, ZONE_PATH);
      elsif zone_wp = 0 then
        base_data := r + 1;
        zone_wp := 1;
        request[r].success := true;
        complete(r, ZONE_PATH);
      else
        complete(r, DONE_PATH);  -- ZONE_STATE or WRITE_POINTER
      endif;
    case QUERY_OP:
      query_valid := true;
      map_data := zone_data();
    case COPY_OP:
      dest_data := copy_data;
    case END_OP:
      end_at_zl := true;
    endswitch;

    -- ZD
    zd_block := FIX_S4 & may_write(cc);
    zd_stay := zd.kind != NO_OP & (zd_block | (needs_descriptor(zd) & !zd.desc_ok));
    zd_leave := zd.kind != NO_OP & !zd_stay;
    zd_accept := !zd_stay;

    -- CR and ZW
    clear_op(next_cc);
    clear_op(next_zl);
    if s3.kind != NO_OP then
      if s3.path = CACHE_PATH then
        next_cc := s3;
        next_cc.stale := false;
        if wb.valid then
          if FIX_S4 then
            error "a bank read falls in a WB cycle";
          endif;
          next_cc.stale := true;
          next_cc.stale_way := wb.way;
          next_cc.stale_copy := bank[wb.way];
        endif;
        if mark_valid & s3.kind = HOST_OP then
          if !s3.has_entry & op_line(s3) = mark_line then
            next_cc.mark := true;
            next_cc.mark_entry := make_target;
          endif;
        endif;
      else
        next_zl := s3;
      endif;
    endif;

    clear_op(next_s3);
    if zd_leave then
      next_s3 := zd;
      undefine next_s3.desc_ok;
      next_s3.path := zd_path(zd);
      if zd.kind = HOST_OP then
        if !FIX_S5 & isundefined(request[zd.request].path) then
          request[zd.request].path := next_s3.path;
        endif;
        if mark_valid & !zd.has_entry & op_line(zd) = mark_line then
          next_s3.mark := true;
          next_s3.mark_entry := make_target;
        endif;
      endif;
    endif;

    -- ZR
    free := free_count();
    need := need_count();
    entry_ok := free > need + 1;
    lookup_ok := free > need;
    evict_ok := evict_state = EVICT_FREE & evict_count() = 0;

    side_go := false;
    side_hold := false;
    if side.kind != NO_OP & zd_accept & !zone_busy then
      side_go := true;
      if side.kind = FILL_OP & !evict_ok then
        side_go := false;
      endif;
      if side.kind = LOOKUP_OP then
        if !side.has_entry & FIX_R4 & !lookup_ok then
          side_go := false;
        endif;
      endif;
    endif;
    if DRAIN_RULE >= 2 & side.kind = HOST_OP & !zone_busy then
      if side.has_entry & line_claimed(op_line(side)) then
        side_go := false;
        side_hold := true;
      endif;
    endif;

    fresh_go := false;
    fresh_hold := false;
    if fresh_valid then
      fresh_line := request[fresh_request].line;
      claim_hit := line_claimed(fresh_line);
      if entry_on_line(fresh_line) | claim_hit then
        if !side_go & !zone_busy & !(FIX_M1 & flight_hit(fresh_line))
           & ((FIX_S6 & entry_ok) | (!FIX_S6 & free > 0)) then
          fresh_hold := true;
          hold_target := highest_free();
          hold_pred_valid := has_tail(fresh_line);
          if hold_pred_valid then
            hold_pred := tail_of(fresh_line);
          endif;
        endif;
      elsif !side_go & zd_accept & !zone_busy & (entry_ok | !FIX_R4) then
        fresh_go := true;
      endif;
    endif;

    -- The descriptor is read for the side op when it is expected to issue,
    -- else for the new request. A wrong guess costs ZD a second read.
    side_likely := side.kind != NO_OP & zd_accept & !zone_busy;
    if side_likely then
      read_valid := needs_descriptor(side);
      read_hit := side_go;
    else
      read_valid := !zone_busy & fresh_valid;
      read_hit := fresh_go;
    endif;

    if zd_stay then
      next_zd := zd;
      if needs_descriptor(zd) then
        next_zd.desc_ok := true;
      endif;
      if zd.kind = HOST_OP then
        if mark_valid & !zd.has_entry & op_line(zd) = mark_line then
          next_zd.mark := true;
          next_zd.mark_entry := make_target;
        endif;
      endif;
    else
      clear_op(next_zd);
      if side_go then
        next_zd := side;
      elsif fresh_go then
        next_zd.kind := HOST_OP;
        next_zd.request := fresh_request;
        next_zd.has_entry := false;
        next_zd.mark := false;
        if mark_valid & fresh_line = mark_line then
          next_zd.mark := true;
          next_zd.mark_entry := make_target;
        endif;
      endif;
      if needs_descriptor(next_zd) then
        next_zd.desc_ok := read_hit & read_valid;
      endif;
    endif;

    -- SOURCES OF THE SIDE REGISTER
    side_free := side.kind = NO_OP | side_go | side_hold;
    fill_waiting := fill_full & !fill_issued;
    fill_take := side_free & fill_waiting;
    replay_take := side_free & !fill_waiting & candidate_valid;
    engine_take := side_free & !fill_waiting & !candidate_valid
                   & (engine = ENGINE_QUERY | engine = ENGINE_LOOKUP | engine = ENGINE_COPY
                      | engine = ENGINE_INVAL | engine = ENGINE_END);

    if side_free then
      clear_op(next_side);
    else
      next_side := side;
    endif;
    if fill_take then
      next_side.kind := FILL_OP;
      next_side.entry := fill_entry;
      next_side.line := entry_line(fill_entry);
    elsif replay_take then
      if entry[candidate].agent = REQUESTS then
        next_side.kind := LOOKUP_OP;
      else
        next_side.kind := HOST_OP;
        next_side.request := entry[candidate].agent;
        next_side.mark := false;
      endif;
      next_side.has_entry := FIX_M2;
      if FIX_M2 then
        next_side.entry := candidate;
      endif;
    elsif engine_take then
      switch engine
      case ENGINE_QUERY:
        next_side.kind := QUERY_OP;
      case ENGINE_LOOKUP:
        next_side.kind := LOOKUP_OP;
        next_side.has_entry := false;
      case ENGINE_COPY:
        next_side.kind := COPY_OP;
      case ENGINE_INVAL:
        next_side.kind := INVAL_OP;
      else
        next_side.kind := END_OP;
      endswitch;
    endif;

    -- REPLAY CHOICE
    next_candidate_valid := candidate_valid;
    if candidate_valid then
      next_candidate := candidate;
    endif;
    if !candidate_valid | replay_take then
      next_candidate_valid := false;
      undefine next_candidate;
      for e: EntryId do
        if ready(e) & !next_candidate_valid & !(candidate_valid & candidate = e) then
          next_candidate_valid := true;
          next_candidate := e;
        endif;
      endfor;
    endif;

    -- MISS TABLE
    pick_load := false;
    for e: EntryId do
      if entry[e].state = ENTRY_FETCH & !pick_load then
        pick_load := true;
        fetch_index := e;
      endif;
    endfor;

    for e: EntryId do
      if entry_valid(e) then
        if finished_valid & entry[e].pred_valid then
          if entry[e].pred = finished_entry then
            next_entry[e].pred_valid := false;
            undefine next_entry[e].pred;
          endif;
        endif;
        if evict_state = EVICT_RELEASE then
          next_entry[e].evict_wait := false;
        endif;
        if claim_release then
          next_entry[e].on_claim := false;
        endif;
        if pick_load & fetch_index = e then
          next_entry[e].state := ENTRY_READ;
        endif;
        if fill_done_valid & fill_done_entry = e then
          next_entry[e].state := ENTRY_READY;
        endif;
        if replay_take & candidate = e then
          next_entry[e].state := ENTRY_FLIGHT;
        endif;
        if side_hold & side.entry = e then
          next_entry[e].state := ENTRY_HELD;
          next_entry[e].on_claim := true;
        endif;
        if finishing(e) then
          clear_entry(next_entry[e]);
        endif;
      endif;
    endfor;

    -- Without FIX_M2 the entry is given up as its request replays, and a
    -- request held in the same cycle does not chain behind it.
    if replay_take & !FIX_M2 then
      if fresh_hold & hold_pred_valid then
        if hold_pred = candidate then
          hold_pred_valid := false;
        endif;
      endif;
      clear_entry(next_entry[candidate]);
      for e: EntryId do
        if next_entry[e].state != ENTRY_FREE & next_entry[e].pred_valid then
          if next_entry[e].pred = candidate then
            next_entry[e].pred_valid := false;
            undefine next_entry[e].pred;
          endif;
        endif;
      endfor;
    endif;

    if fresh_hold then
      next_entry[hold_target].state := ENTRY_HELD;
      next_entry[hold_target].agent := fresh_request;
      next_entry[hold_target].pred_valid := hold_pred_valid;
      undefine next_entry[hold_target].pred;
      if hold_pred_valid then
        next_entry[hold_target].pred := hold_pred;
        next_entry[hold_pred].tail := false;
      endif;
      next_entry[hold_target].tail := true;
      next_entry[hold_target].on_claim := claim_hit;
      next_entry[hold_target].evict_wait := false;
      if !FIX_S5 & isundefined(request[fresh_request].path) then
        request[fresh_request].path := choose_path(fresh_request);
      endif;
    endif;

    if make_entry then
      if fresh_hold & make_new & make_target = hold_target then
        error "a hold and a miss take one entry";
      endif;
      if make_fetch then
        next_entry[make_target].state := ENTRY_FETCH;
      else
        next_entry[make_target].state := ENTRY_HELD;
      endif;
      next_entry[make_target].evict_wait := make_evict_wait;
      if make_new then
        next_entry[make_target].agent := make_agent;
        next_entry[make_target].pred_valid := make_pred_valid;
        undefine next_entry[make_target].pred;
        if make_pred_valid then
          next_entry[make_target].pred := make_pred;
          if make_tail then
            next_entry[make_pred].tail := false;
          endif;
        endif;
        next_entry[make_target].tail := make_tail;
        next_entry[make_target].on_claim := false;
      endif;
    endif;

    finished_valid := done_valid;
    undefine finished_entry;
    if done_valid then
      finished_entry := done_entry;
    endif;
    entry := next_entry;
    candidate_valid := next_candidate_valid;
    undefine candidate;
    if next_candidate_valid then
      candidate := next_candidate;
    endif;

    -- AR AND R
    ar_valid := pick_valid;
    undefine ar_entry;
    if pick_valid then
      ar_entry := pick_entry;
    endif;
    pick_valid := pick_load;
    undefine pick_entry;
    if pick_load then
      pick_entry := fetch_index;
    endif;

    if r_beat != 0 then
      fill_full := true;
      fill_issued := false;
      fill_entry := r_beat - 1;
      fill_data := dram[entry_line(r_beat - 1)];
    elsif fill_consumed then
      fill_full := false;
      fill_issued := false;
      undefine fill_entry;
      undefine fill_data;
    elsif fill_take then
      fill_issued := true;
    endif;

    -- EVICTION ENTRY: AW, then W, then B from the environment
    switch evict_state
    case EVICT_LOADED:
      if !writer_busy then
        evict_state := EVICT_AW;
      endif;
    case EVICT_AW:
      evict_state := EVICT_W;
    case EVICT_W:
      evict_state := EVICT_B;
    case EVICT_B:
      if b_beat = 1 then
        dram[evict_line] := evict_data;
        evict_state := EVICT_RELEASE;
      endif;
    case EVICT_RELEASE:
      evict_state := EVICT_FREE;
      undefine evict_line;
      undefine evict_data;
    endswitch;
    if ev_push then
      evict_state := EVICT_LOADED;
      evict_line := push_line;
      evict_data := push_data;
    endif;

    -- MAP WRITE: the eviction entry goes first on the shared channels
    switch map_write
    case MAP_IDLE:
      if engine = ENGINE_WRITE & !evict_waiting & !writer_busy then
        map_write := MAP_AW;
      endif;
    case MAP_AW:
      map_write := MAP_W;
    case MAP_W:
      map_write := MAP_B;
    case MAP_B:
      if b_beat = 2 then
        dram[0] := map_data;
        undefine map_data;
        map_write := MAP_DONE;
      endif;
    case MAP_DONE:
      map_write := MAP_IDLE;
    endswitch;

    -- RELOCATION ENGINE
    if query_valid & engine != ENGINE_QUERY_WAIT then
      error "query result while the engine does not wait for one";
    endif;
    if lookup_valid & engine != ENGINE_LOOKUP_WAIT then
      error "lookup result while the engine does not wait for one";
    endif;
    if inval_done & engine != ENGINE_INVAL_WAIT then
      error "invalidate done while the engine does not wait for one";
    endif;
    claim_release := false;
    switch engine
    case ENGINE_IDLE:
      if start then
        active := true;
        engine := ENGINE_INIT;
      endif;
    case ENGINE_INIT:
      if !TO_SEQUENTIAL then
        engine := ENGINE_QUERY;
      elsif FIX_R5 then
        engine := ENGINE_CLAIM;
      else
        engine := ENGINE_LOOKUP;
      endif;
    case ENGINE_QUERY:
      if engine_take then
        engine := ENGINE_QUERY_WAIT;
      endif;
    case ENGINE_QUERY_WAIT:
      if query_valid then
        if FIX_R5 then
          engine := ENGINE_CLAIM;
        else
          engine := ENGINE_INVAL;
        endif;
      endif;
    case ENGINE_CLAIM:
      claim_active := true;
      engine := ENGINE_DRAIN;
    case ENGINE_DRAIN:
      if drain_done then
        if TO_SEQUENTIAL then
          engine := ENGINE_LOOKUP;
        else
          engine := ENGINE_INVAL;
        endif;
      endif;
    case ENGINE_LOOKUP:
      if engine_take then
        engine := ENGINE_LOOKUP_WAIT;
      endif;
    case ENGINE_LOOKUP_WAIT:
      if lookup_valid then
        engine := ENGINE_COPY;
      endif;
    case ENGINE_COPY:
      if engine_take then
        engine := ENGINE_INVAL;
      endif;
    case ENGINE_INVAL:
      if engine_take then
        engine := ENGINE_INVAL_WAIT;
      endif;
    case ENGINE_INVAL_WAIT:
      if inval_done then
        if TO_SEQUENTIAL then
          engine := ENGINE_ADVANCE;
        elsif FIX_F9 then
          engine := ENGINE_EVICT_WAIT;
        else
          engine := ENGINE_WRITE;
        endif;
      endif;
    case ENGINE_EVICT_WAIT:
      if !line_evicting then
        engine := ENGINE_WRITE;
      endif;
    case ENGINE_WRITE:
      if map_done then
        engine := ENGINE_ADVANCE;
      endif;
    case ENGINE_ADVANCE:
      cursor := 1;
      claim_active := false;
      claim_release := true;
      engine := ENGINE_END;
    case ENGINE_END:
      if engine_take then
        engine := ENGINE_END_WAIT;
      endif;
    case ENGINE_END_WAIT:
      if zone_op_done then
        active := false;
        engine := ENGINE_DONE;
      endif;
    endswitch;

    -- ZONE OPERATION DRAIN
    if zone_wait = 2 then
      sequential := TO_SEQUENTIAL;
      if !TO_SEQUENTIAL then
        undefine zone_wp;
        undefine base_data;
      endif;
    endif;
    if zone_wait > 0 then
      zone_wait := zone_wait - 1;
    endif;
    if end_at_zl then
      zone_wait := 3;
    endif;
    if side_go & side.kind = END_OP then
      zone_busy := true;
    elsif zone_op_done then
      zone_busy := false;
    endif;

    -- IN
    -- A request that finds the ZR register busy stays with the host, as it
    -- would in the skid buffer.
    if host != 0 & (!fresh_valid | fresh_go | fresh_hold) then
      request[arrivals].progress := ACTIVE;
      request[arrivals].line := host_line(host);
      if host <= LINES then
        request[arrivals].op := READ;
      else
        request[arrivals].op := WRITE;
        request[arrivals].success := false;
      endif;
      fresh_valid := true;
      fresh_request := arrivals;
      arrivals := arrivals + 1;
    elsif fresh_go | fresh_hold then
      fresh_valid := false;
      undefine fresh_request;
    endif;

    -- bank write and stage registers
    if wb.valid then
      if wb.data_write then
        bank[wb.way] := wb.word;
      else
        clear_way(bank[wb.way]);
      endif;
    endif;
    side := next_side;
    zd := next_zd;
    s3 := next_s3;
    cc := next_cc;
    zl := next_zl;
    wb := next_wb;
  end;
endruleset;

-- PROPERTIES

invariant "a line is valid in at most one way"
  forall w: Way do forall v: Way do
    (w != v & bank[w].valid & bank[v].valid) -> bank[w].line != bank[v].line
  endforall endforall;

invariant "one line read per line"
  forall e: EntryId do forall f: EntryId do
    (e != f & (entry[e].state = ENTRY_FETCH | entry[e].state = ENTRY_READ)
     & (entry[f].state = ENTRY_FETCH | entry[f].state = ENTRY_READ))
      -> entry_line(e) != entry_line(f)
  endforall endforall;

invariant "a clean cached line equals DRAM"
  forall w: Way do
    (bank[w].valid & !bank[w].dirty)
      -> (dram[bank[w].line] = bank[w].data
          & !(evict_state != EVICT_FREE & evict_line = bank[w].line))
  endforall;

invariant "a line has at most one tail entry"
  forall e: EntryId do forall f: EntryId do
    (e != f & entry_valid(e) & entry_valid(f) & entry[e].tail & entry[f].tail)
      -> entry_line(e) != entry_line(f)
  endforall endforall;

invariant "a predecessor is a valid entry of the same line"
  forall e: EntryId do
    (entry_valid(e) & entry[e].pred_valid)
      -> (entry_valid(entry[e].pred) & entry_line(entry[e].pred) = entry_line(e))
  endforall;

invariant "at most one entry of a line is ready"
  forall e: EntryId do forall f: EntryId do
    (e != f & ready(e) & ready(f)) -> entry_line(e) != entry_line(f)
  endforall endforall;

-- The derivation of the reservation: one entry stays free beyond the
-- requests past ZR, except while the relocation lookup holds or needs it.
invariant "the reservation keeps an entry"
  (FIX_R4 & FIX_S6)
    -> (free_count() >= need_count() + 1
        | engine = ENGINE_LOOKUP_WAIT
        | (exists e: EntryId do entry_valid(e) & entry[e].agent = REQUESTS endexists));

invariant "after the traffic every line maps the last write"
  quiescent() -> forall l: Line do mapped_data(l) = latest_before(l, REQUESTS) endforall;

liveness "the traffic can always finish"
  quiescent();
