-- SIZE
const
  REQUESTS: 3;
  LINES: 2;                     -- one set, line 0 in the zone under conversion
  WAYS: 1;
  EVICT_ENTRIES: 2;
  STRAY_BEATS: 1;               -- R and B beats that the DRAM sends without owing them
  FLUSHES: 1;

  -- FIXES
  FIX_R2: true;                 -- miss at CC joins an outstanding fill of its line
  FIX_R5: true;                 -- engine claims and drains a line before reading it
  FIX_S1: true;                 -- miss at CC waits for a write-back of its line
  DRAIN_RULE: 2;                -- 0 every entry, 1 all but those held on the claim, 2 pipeline and fills
  FIX_S3: true;                 -- writes and appends to the converting zone are ZONE_BUSY
  FIX_S5: true;                 -- held and waiting requests replay through ZR
  FIX_M1: true;                 -- hold at ZR waits for same-line requests in ZD to CC
  FIX_M2: true;                 -- a replayed request keeps its entry and age until CC
  FIX_M3: true;                 -- hit at CC waits behind an older entry on its line
  STRAY_CHECK: true;            -- a beat whose ID has no response outstanding is dropped
  FIX_L6: true;                 -- flush step leaves a written-back line invalid

type
  RequestId: 0..REQUESTS-1;
  MissId: 0..REQUESTS;          -- entry REQUESTS is kept for the relocation lookup
  Line: 0..LINES-1;
  Way: 0..WAYS-1;
  EvictId: 0..EVICT_ENTRIES-1;
  WriterId: 0..EVICT_ENTRIES;   -- EVICT_ENTRIES is the relocation map write
  ReadId: 0..REQUESTS+1;        -- REQUESTS+1 stands for every ID at or above MISS_DEPTH
  WriteId: 0..EVICT_ENTRIES+1;  -- EVICT_ENTRIES+1 stands for every write ID that is never issued
  LateCount: 0..STRAY_BEATS;
  PipeSlot: 0..REQUESTS-1;
  Count: 0..REQUESTS;

  -- data behind a mapping: 0 initial, r+1 written by request r, REQUESTS+1 unmapped
  Data: 0..REQUESTS+1;

  Opcode: enum {READ, WRITE, APPEND};
  Response: enum {OKAY, SLVERR};
  Progress: enum {NOT_ARRIVED, ARRIVED, IN_PIPE, PRIMARY, WAITER, HELD, DONE};
  Path: enum {CACHE_PATH, ZONE_PATH, REJECTED};
  ZoneType: enum {CONVENTIONAL, SEQUENTIAL};
  ZoneMap: enum {BASE_MAP, DEST_MAP};
  FillState: enum {FILL_IDLE, FILL_AR, FILL_R};
  EvictState: enum {EVICT_IDLE, EVICT_AW, EVICT_B};
  RelocPhase: enum {RELOC_OFF, RELOC_CLAIMING, RELOC_DRAIN, RELOC_CONVERT, RELOC_LOOKUP_FILL,
                    RELOC_MAP_B, RELOC_ADVANCING, RELOC_END, RELOC_DONE};

  Request: record
    progress: Progress;
    op: Opcode;
    line: Line;
    path: Path;
    zone_map: ZoneMap;          -- sequential map chosen at ZD
    has_entry: boolean;         -- owns a miss-table entry
    fill_done: boolean;         -- primary whose line was written
    on_claim: boolean;          -- held while the claim of its line was active
    success: boolean;           -- write or append that changed a mapping
    result: Data;               -- read result
  end;

  CacheWay: record
    valid: boolean;
    line: Line;
    dirty: boolean;
    data: Data;
  end;

  Fill: record
    state: FillState;
    line: Line;
    data: Data;
  end;

  EvictEntry: record
    state: EvictState;
    line: Line;
    data: Data;
    stale: boolean;             -- a newer write-back of the line was pushed since
  end;

  -- what a stray beat must leave as it is
  Block: record
    request: array [RequestId] of Request;
    cache: array [Way] of CacheWay;
    fill: array [MissId] of Fill;
    evict: array [EvictId] of EvictEntry;
    reloc_phase: RelocPhase;
    reloc_aw: boolean;
    reloc_b: boolean;
    advance_message: boolean;
  end;

var
  request: array [RequestId] of Request;
  arrivals: Count;
  age_older: array [RequestId] of array [RequestId] of boolean;

  -- ZD to CC, where a request may wait any number of steps, as in ZD behind fills
  pipe: array [PipeSlot] of RequestId;
  pipe_count: Count;

  cache: array [Way] of CacheWay;
  fill: array [MissId] of Fill;
  evict: array [EvictId] of EvictEntry;
  dram: array [Line] of Data;

  flushes_left: 0..FLUSHES;
  flushing: boolean;
  flush_way: Way;               -- next step of the line sweep

  initial_type: ZoneType;
  zone_type: ZoneType;
  zone_map: ZoneMap;
  write_pointer: 0..1;
  base_data: Data;              -- data at {base, 0}
  dest_data: Data;              -- data at {destination, 0}

  reloc_phase: RelocPhase;
  reloc_map_data: Data;
  reloc_aw: boolean;
  reloc_b: boolean;
  claim_message: boolean;
  advance_message: boolean;
  claimed: boolean;
  cursor: 0..1;

  -- AXI responses
  strays_left: 0..STRAY_BEATS;
  late_r: array [MissId] of LateCount;    -- real R beats still owed after a stray was taken in their place
  late_b: array [WriterId] of LateCount;
  error_stray: boolean;
  error_axi: boolean;
  tainted: array [Line] of boolean;       -- cached once from a beat that was not its own

-- FUNCTIONS

function unmapped(): Data;
begin
  return REQUESTS + 1;
end;

function initial_data(line: Line): Data;
begin
  if line = 0 & initial_type = SEQUENTIAL then
    return unmapped();
  endif;
  return 0;
end;

function waiting(r: RequestId): boolean;
begin
  return request[r].progress = PRIMARY | request[r].progress = WAITER | request[r].progress = HELD;
end;

function cached_way_count(line: Line): 0..WAYS;
var count: 0..WAYS;
begin
  count := 0;
  for w: Way do
    if cache[w].valid & cache[w].line = line then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function is_cached(line: Line): boolean;
begin
  return exists w: Way do cache[w].valid & cache[w].line = line endexists;
end;

function cached_data(line: Line): Data;
begin
  for w: Way do
    if cache[w].valid & cache[w].line = line then
      return cache[w].data;
    endif;
  endfor;
  error "cached_data of a line that is not cached";
  return 0;
end;

function fill_outstanding(line: Line): boolean;
begin
  return exists m: MissId do fill[m].state != FILL_IDLE & fill[m].line = line endexists;
end;

function eviction_pending(line: Line): boolean;
begin
  return exists e: EvictId do evict[e].state != EVICT_IDLE & evict[e].line = line endexists;
end;

function relocating(): boolean;
begin
  return reloc_phase != RELOC_OFF & reloc_phase != RELOC_DONE;
end;

function line_claimed(line: Line): boolean;
begin
  return line = 0 & claimed;
end;

-- from the AR handshake until its beat is taken
function read_outstanding(id: ReadId): boolean;
begin
  if id > REQUESTS then
    return false;
  endif;
  return fill[id].state = FILL_R;
end;

-- from the write's handshake until its B is taken; AW and W go as one move here
function write_outstanding(id: WriteId): boolean;
begin
  if id < EVICT_ENTRIES then
    return evict[id].state = EVICT_B;
  elsif id = EVICT_ENTRIES then
    return reloc_b;
  endif;
  return false;
end;

function nothing_late(): boolean;
begin
  return (forall m: MissId do late_r[m] = 0 endforall)
       & (forall e: WriterId do late_b[e] = 0 endforall);
end;

function eviction_entry_free(): boolean;
begin
  return exists e: EvictId do evict[e].state = EVICT_IDLE endexists;
end;

-- invalid way first, else any way
function victim_allowed(w: Way): boolean;
begin
  return !cache[w].valid
       | (!(exists v: Way do !cache[v].valid endexists)
          & (!cache[w].dirty | eviction_entry_free()));
end;

-- pending map updates
function pending_update(line: Line): boolean;
begin
  return fill_outstanding(line) | eviction_pending(line) | line_claimed(line);
end;

function entry_on_line(line: Line): boolean;
begin
  return exists r: RequestId do request[r].has_entry & request[r].line = line endexists;
end;

function cache_request_in_pipe(line: Line): boolean;
begin
  return exists r: RequestId do
    request[r].progress = IN_PIPE & request[r].path = CACHE_PATH & request[r].line = line
  endexists;
end;

-- older entry still waiting
function older_waiting(r: RequestId): boolean;
begin
  return exists o: RequestId do
    o != r & waiting(o) & request[o].line = request[r].line
    & (age_older[o][r] | !request[r].has_entry)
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

-- replay condition
function ready(r: RequestId): boolean;
var line: Line;
begin
  if !waiting(r) then
    return false;
  endif;
  line := request[r].line;
  if older_waiting(r) then
    return false;
  endif;
  switch request[r].progress
  case PRIMARY:
    return request[r].fill_done;
  case WAITER:
    return !fill_outstanding(line);
  else
    return !fill_outstanding(line) & !eviction_pending(line) & !(request[r].on_claim & line_claimed(line));
  endswitch;
end;

-- last successful write before limit
function latest_before(line: Line; limit: Count): Data;
var latest: Data;
begin
  latest := initial_data(line);
  for o: RequestId do
    if o < limit & request[o].progress = DONE & request[o].line = line
       & request[o].op != READ & request[o].success then
      latest := o + 1;
    endif;
  endfor;
  return latest;
end;

-- An older write-back of the line that DRAM takes after a newer one leaves the
-- older copy, so it does not count as the line's copy on its way to DRAM.
function dram_copy(line: Line): Data;
begin
  for e: EvictId do
    if evict[e].state = EVICT_AW & evict[e].line = line & !evict[e].stale then
      return evict[e].data;
    endif;
  endfor;
  return dram[line];
end;

-- current mapping of a line
function mapped_data(line: Line): Data;
begin
  if line = 0 & zone_type = SEQUENTIAL then
    if zone_map = DEST_MAP then
      return dest_data;
    endif;
    if write_pointer > 0 then
      return base_data;
    endif;
    return unmapped();
  endif;
  if is_cached(line) then
    return cached_data(line);
  endif;
  return dram_copy(line);
end;

function quiescent(): boolean;
begin
  return arrivals = REQUESTS
       & (forall r: RequestId do request[r].progress = DONE endforall)
       & (forall m: MissId do fill[m].state = FILL_IDLE endforall)
       & (forall e: EvictId do evict[e].state = EVICT_IDLE endforall)
       & !reloc_aw & !reloc_b & !claim_message & !advance_message & nothing_late()
       & !flushing
       & (reloc_phase = RELOC_OFF | reloc_phase = RELOC_DONE);
end;

procedure invalidate(w: Way);
begin
  cache[w].valid := false;
  undefine cache[w].line;
  undefine cache[w].dirty;
  undefine cache[w].data;
end;

-- The eviction buffer's keys are not compared, so a line can have two write-backs.
procedure push_eviction(line: Line; data: Data);
var pushed: boolean;
begin
  pushed := false;
  for e: EvictId do
    if evict[e].state != EVICT_IDLE & evict[e].line = line then
      evict[e].stale := true;
    endif;
  endfor;
  for e: EvictId do
    if !pushed & evict[e].state = EVICT_IDLE then
      evict[e].state := EVICT_AW;
      evict[e].line := line;
      evict[e].data := data;
      evict[e].stale := false;
      pushed := true;
    endif;
  endfor;
  if !pushed then
    error "write-back with no free eviction entry";
  endif;
end;

procedure free_entry(r: RequestId);
begin
  for o: RequestId do
    age_older[r][o] := false;
    age_older[o][r] := false;
  endfor;
  request[r].has_entry := false;
end;

-- age follows allocation
procedure take_entry(r: RequestId);
begin
  if !request[r].has_entry then
    for o: RequestId do
      if o != r & request[o].has_entry then
        age_older[o][r] := true;
      endif;
    endfor;
    request[r].has_entry := true;
  endif;
end;

procedure push_pipe(r: RequestId);
begin
  pipe[pipe_count] := r;
  pipe_count := pipe_count + 1;
  request[r].progress := IN_PIPE;
end;

procedure pop_pipe();
begin
  for s: PipeSlot do
    if s + 1 < pipe_count then
      pipe[s] := pipe[s + 1];
    endif;
  endfor;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

-- Error completions change no mapping and are not ordered with the rest.
procedure finish(r: RequestId);
begin
  if request[r].path != REJECTED then
    for o: RequestId do
      if o > r & request[o].progress = DONE & request[o].line = request[r].line
         & request[o].path != REJECTED then
        error "same-line completion out of arrival order";
      endif;
    endfor;
  endif;
  free_entry(r);
  request[r].progress := DONE;
  undefine request[r].zone_map;
  undefine request[r].fill_done;
  undefine request[r].on_claim;
  if request[r].op = READ & !tainted[request[r].line] then
    if request[r].result != latest_before(request[r].line, r) then
      error "read returned a superseded mapping";
    endif;
  endif;
end;

procedure wait_in_table(r: RequestId; progress: Progress);
begin
  take_entry(r);
  request[r].progress := progress;
  request[r].fill_done := false;
  request[r].on_claim := progress = HELD & line_claimed(request[r].line);
  if FIX_S5 then
    undefine request[r].path;
    undefine request[r].zone_map;
  endif;
end;

-- ZD: path by zone type and, on the converting zone, by the cursor
function choose_path(r: RequestId): Path;
var here: ZoneType;
begin
  here := CONVENTIONAL;
  if request[r].line = 0 then
    here := zone_type;
    if relocating() & cursor > 0 & request[r].op != APPEND then
      if initial_type = CONVENTIONAL then
        here := SEQUENTIAL;
      else
        here := CONVENTIONAL;
      endif;
    endif;
    if relocating() & request[r].op != READ & FIX_S3 then
      return REJECTED;
    endif;
  endif;
  if here = SEQUENTIAL then
    return ZONE_PATH;
  endif;
  if request[r].op = APPEND then
    return REJECTED;
  endif;
  return CACHE_PATH;
end;

function choose_map(r: RequestId): ZoneMap;
begin
  if request[r].line = 0 & relocating() & cursor > 0 & initial_type = CONVENTIONAL then
    return DEST_MAP;
  endif;
  return zone_map;
end;

procedure dispatch(r: RequestId);
begin
  push_pipe(r);
  request[r].path := choose_path(r);
  if request[r].path = ZONE_PATH then
    request[r].zone_map := choose_map(r);
  endif;
end;

-- CC miss
procedure miss(r: RequestId);
var line: Line;
begin
  line := request[r].line;
  if FIX_R2 & fill_outstanding(line) then
    wait_in_table(r, WAITER);
  elsif FIX_S1 & eviction_pending(line) then
    wait_in_table(r, HELD);
  else
    if fill[r].state != FILL_IDLE then
      error "AR from an entry whose fill is outstanding";
    endif;
    wait_in_table(r, PRIMARY);
    fill[r].state := FILL_AR;
    fill[r].line := line;
  endif;
end;

-- START

ruleset t: ZoneType do
  startstate "power up"
  begin
    for r: RequestId do
      request[r].progress := NOT_ARRIVED;
      request[r].has_entry := false;
      undefine request[r].op;
      undefine request[r].line;
      undefine request[r].path;
      undefine request[r].zone_map;
      undefine request[r].fill_done;
      undefine request[r].on_claim;
      undefine request[r].success;
      undefine request[r].result;
      for o: RequestId do
        age_older[r][o] := false;
      endfor;
    endfor;
    arrivals := 0;
    for m: MissId do
      fill[m].state := FILL_IDLE;
      undefine fill[m].line;
      undefine fill[m].data;
    endfor;
    for s: PipeSlot do
      undefine pipe[s];
    endfor;
    pipe_count := 0;
    for w: Way do
      cache[w].valid := false;
      undefine cache[w].line;
      undefine cache[w].dirty;
      undefine cache[w].data;
    endfor;
    for e: EvictId do
      evict[e].state := EVICT_IDLE;
      undefine evict[e].line;
      undefine evict[e].data;
      undefine evict[e].stale;
    endfor;

    initial_type := t;
    zone_type := t;
    zone_map := BASE_MAP;
    write_pointer := 0;
    undefine base_data;
    undefine dest_data;
    for l: Line do
      dram[l] := initial_data(l);
    endfor;
    flushes_left := FLUSHES;
    flushing := false;
    undefine flush_way;

    reloc_phase := RELOC_OFF;
    undefine reloc_map_data;
    reloc_aw := false;
    reloc_b := false;
    claim_message := false;
    advance_message := false;
    claimed := false;
    cursor := 0;

    strays_left := STRAY_BEATS;
    for m: MissId do
      late_r[m] := 0;
    endfor;
    for e: WriterId do
      late_b[e] := 0;
    endfor;
    error_stray := false;
    error_axi := false;
    for l: Line do
      tainted[l] := false;
    endfor;
  end;
endruleset;

-- HOST REQUESTS

ruleset op: Opcode; line: Line do
  rule "request arrives"
    arrivals < REQUESTS & (op != APPEND | line = 0)
  ==>
  begin
    request[arrivals].progress := ARRIVED;
    request[arrivals].op := op;
    request[arrivals].line := line;
    if op != READ then
      request[arrivals].success := false;
    endif;
    arrivals := arrivals + 1;
  end;
endruleset;

-- ZR: new requests in arrival order behind any ready replay
ruleset r: RequestId do
  rule "ZR new request"
    request[r].progress = ARRIVED
    & !(exists o: RequestId do o < r & request[o].progress = ARRIVED endexists)
    & !(exists o: RequestId do ready(o) endexists)
    & !(FIX_M1 & (entry_on_line(request[r].line) | pending_update(request[r].line))
        & cache_request_in_pipe(request[r].line))
  ==>
  begin
    if entry_on_line(request[r].line) | pending_update(request[r].line) then
      wait_in_table(r, HELD);
      if !FIX_S5 then
        -- without a replay through ZR the path is the one that the descriptor gave now
        request[r].path := choose_path(r);
        if request[r].path = ZONE_PATH then
          request[r].zone_map := choose_map(r);
        endif;
      endif;
    else
      dispatch(r);
    endif;
  end;
endruleset;

-- ZR: a ready entry replays, compared with pending updates only
ruleset r: RequestId do
  rule "replay"
    ready(r)
  ==>
  begin
    if !FIX_M2 then
      free_entry(r);
    endif;
    undefine request[r].fill_done;
    undefine request[r].on_claim;
    if !FIX_S5 then
      push_pipe(r);
    elsif pending_update(request[r].line) then
      wait_in_table(r, HELD);
    else
      dispatch(r);
    endif;
  end;
endruleset;

-- CC and ZL: the oldest request in the pipeline
rule "pipeline head"
  pipe_count > 0
==>
var r: RequestId;
    line: Line;
begin
  r := pipe[0];
  line := request[r].line;
  pop_pipe();
  switch request[r].path
  case REJECTED:
    finish(r);
  case CACHE_PATH:
    if !is_cached(line) then
      miss(r);
    elsif FIX_M3 & older_entry(r) then
      wait_in_table(r, HELD);
    else
      for w: Way do
        if cache[w].valid & cache[w].line = line then
          if request[r].op = READ then
            request[r].result := cache[w].data;
          else
            cache[w].data := r + 1;
            cache[w].dirty := true;
            request[r].success := true;
          endif;
        endif;
      endfor;
      finish(r);
    endif;
  case ZONE_PATH:
    if request[r].op = READ then
      if request[r].zone_map = DEST_MAP then
        request[r].result := dest_data;
      elsif write_pointer > 0 then
        request[r].result := base_data;
      else
        request[r].result := unmapped();
      endif;
    elsif request[r].zone_map = BASE_MAP & write_pointer = 0 then
      base_data := r + 1;
      write_pointer := 1;
      request[r].success := true;
    endif;
    finish(r);
  endswitch;
end;

-- MAP DRAM

ruleset m: MissId do
  rule "DRAM serves AR"
    fill[m].state = FILL_AR
  ==>
  begin
    fill[m].state := FILL_R;
    fill[m].data := dram[fill[m].line];
  end;
endruleset;

ruleset e: EvictId do
  rule "DRAM takes eviction W"
    evict[e].state = EVICT_AW
  ==>
  begin
    dram[evict[e].line] := evict[e].data;
    evict[e].state := EVICT_B;
  end;
endruleset;

rule "DRAM takes relocation W"
  reloc_aw
==>
begin
  dram[0] := reloc_map_data;
  undefine reloc_map_data;
  reloc_aw := false;
  reloc_b := true;
end;

-- FILLS AND WRITE RESPONSES

procedure cache_fill(line: Line; w: Way; data: Data);
begin
  if is_cached(line) then
    error "fill of a line that is already cached";
  endif;

  if cache[w].valid & cache[w].dirty then
    push_eviction(cache[w].line, cache[w].data);
  endif;
  cache[w].valid := true;
  cache[w].line := line;
  cache[w].dirty := false;
  cache[w].data := data;
end;

procedure take_fill(m: MissId; w: Way; data: Data);
begin
  if m = REQUESTS then
    if reloc_phase != RELOC_LOOKUP_FILL then
      error "fill for an idle relocation lookup";
    endif;
  elsif request[m].progress != PRIMARY then
    error "fill for an entry that is not a primary miss";
  elsif request[m].fill_done then
    error "second fill for one primary miss";
  endif;
  cache_fill(fill[m].line, w, data);

  fill[m].state := FILL_IDLE;
  undefine fill[m].line;
  undefine fill[m].data;
  if m = REQUESTS then
    reloc_phase := RELOC_CONVERT;
  else
    request[m].fill_done := true;
  endif;
end;

procedure free_eviction(e: EvictId);
begin
  if evict[e].state != EVICT_B then
    error "B for an eviction entry whose write is not outstanding";
  endif;
  evict[e].state := EVICT_IDLE;
  undefine evict[e].line;
  undefine evict[e].data;
  undefine evict[e].stale;
end;

procedure relocation_b();
begin
  if !reloc_b | reloc_phase != RELOC_MAP_B then
    error "relocation write response while no map write is outstanding";
  endif;
  reloc_b := false;
  advance_message := true;
  reloc_phase := RELOC_ADVANCING;
end;

-- Without STRAY_CHECK every beat is taken as in release 1.0. An R beat with an
-- ID beyond the table then fills line 0, and the model's real beats are all
-- OKAY, so ERROR.AXI can only come from a stray.
procedure r_beat(id: ReadId; code: Response; data: Data; w: Way);
begin
  if STRAY_CHECK & !read_outstanding(id) then
    error_stray := true;
    return;
  endif;
  if code != OKAY then
    error_axi := true;
  elsif id > REQUESTS then
    cache_fill(0, w, data);
  else
    take_fill(id, w, data);
  endif;
end;

procedure b_beat(id: WriteId; code: Response);
begin
  if STRAY_CHECK & !write_outstanding(id) then
    error_stray := true;
    return;
  endif;
  if code != OKAY then
    error_axi := true;
  endif;
  if id < EVICT_ENTRIES then
    free_eviction(id);
  elsif id = EVICT_ENTRIES then
    relocation_b();
  endif;
end;

-- AXI returns the beats of one ID in order, so a late beat goes first.
ruleset m: MissId; w: Way do
  rule "R fills line"
    fill[m].state = FILL_R & late_r[m] = 0 & victim_allowed(w)
  ==>
  begin
    r_beat(m, OKAY, fill[m].data, w);
  end;
endruleset;

ruleset e: EvictId do
  rule "B frees eviction entry"
    evict[e].state = EVICT_B & late_b[e] = 0
  ==>
  begin
    b_beat(e, OKAY);
  end;
endruleset;

-- DRAM FAULTS

function block_state(): Block;
var state: Block;
begin
  state.request := request;
  state.cache := cache;
  state.fill := fill;
  state.evict := evict;
  state.reloc_phase := reloc_phase;
  state.reloc_aw := reloc_aw;
  state.reloc_b := reloc_b;
  state.advance_message := advance_message;
  return state;
end;

-- data of the other line, as a beat of an earlier read would carry
function stray_data(id: ReadId): Data;
begin
  if id <= REQUESTS then
    if fill[id].state != FILL_IDLE then
      return dram[LINES - 1 - fill[id].line];
    endif;
  endif;
  return dram[LINES - 1];
end;

-- A beat on an ID with a read outstanding cannot be told from its response.
-- It is taken, the line is marked, and the real beat is still owed.
procedure send_r(id: ReadId; code: Response; w: Way; var taken: boolean);
var before: Block;
begin
  before := block_state();
  taken := read_outstanding(id);
  if taken then
    tainted[fill[id].line] := true;
  endif;
  r_beat(id, code, stray_data(id), w);
  if !taken then
    if block_state() != before then
      error "a stray R beat changed a line, an entry or a writer";
    endif;
    if !error_stray then
      error "a stray R beat left ERROR.STRAY clear";
    endif;
  endif;
end;

procedure send_b(id: WriteId; code: Response; var taken: boolean);
var before: Block;
begin
  before := block_state();
  taken := write_outstanding(id);
  b_beat(id, code);
  if !taken then
    if block_state() != before then
      error "a stray B beat changed a line, an entry or a writer";
    endif;
    if !error_stray then
      error "a stray B beat left ERROR.STRAY clear";
    endif;
  endif;
end;

-- An error response would fail the entry, which the model leaves out, so a
-- beat that is taken carries OKAY.
ruleset id: ReadId; code: Response; w: Way do
  rule "DRAM sends stray R"
    strays_left > 0
    & (!read_outstanding(id) | (code = OKAY & late_r[id] < STRAY_BEATS & victim_allowed(w)))
  ==>
  var taken: boolean;
  begin
    strays_left := strays_left - 1;
    send_r(id, code, w, taken);
    if taken then
      late_r[id] := late_r[id] + 1;
    endif;
  end;
endruleset;

ruleset id: WriteId; code: Response do
  rule "DRAM sends stray B"
    strays_left > 0
    & (!write_outstanding(id) | (code = OKAY & late_b[id] < STRAY_BEATS))
  ==>
  var taken: boolean;
  begin
    strays_left := strays_left - 1;
    send_b(id, code, taken);
    if taken then
      late_b[id] := late_b[id] + 1;
    endif;
  end;
endruleset;

-- Taken by a read issued since, the late beat leaves that read's own beat owed.
ruleset m: MissId; w: Way do
  rule "DRAM sends late R"
    late_r[m] > 0 & (!read_outstanding(m) | victim_allowed(w))
  ==>
  var taken: boolean;
  begin
    send_r(m, OKAY, w, taken);
    if !taken then
      late_r[m] := late_r[m] - 1;
    endif;
  end;
endruleset;

ruleset e: WriterId do
  rule "DRAM sends late B"
    late_b[e] > 0
  ==>
  var taken: boolean;
  begin
    send_b(e, OKAY, taken);
    if !taken then
      late_b[e] := late_b[e] - 1;
    endif;
  end;
endruleset;

-- RELOCATION ENGINE

rule "engine starts"
  reloc_phase = RELOC_OFF
==>
begin
  if FIX_R5 then
    claim_message := true;
    reloc_phase := RELOC_CLAIMING;
  else
    reloc_phase := RELOC_CONVERT;
  endif;
end;

rule "tracker takes claim"
  claim_message
==>
begin
  claim_message := false;
  if claimed | cursor != 0 then
    error "claim of a line that is claimed or converted";
  endif;
  if reloc_phase != RELOC_CLAIMING then
    error "claim taken while the engine is not claiming";
  endif;
  claimed := true;
  reloc_phase := RELOC_DRAIN;
end;

-- Entries in the miss table are left out of rule 2 because they replay through ZR and meet the claim there.
function drain_waits(r: RequestId): boolean;
begin
  if request[r].progress = NOT_ARRIVED | request[r].progress = ARRIVED | request[r].progress = DONE then
    return false;
  endif;
  if request[r].line != 0 then
    return false;
  endif;
  switch DRAIN_RULE
  case 0:
    return true;
  case 1:
    return !(request[r].progress = HELD & request[r].on_claim);
  else
    return request[r].progress = IN_PIPE | (request[r].progress = PRIMARY & !request[r].fill_done);
  endswitch;
end;

rule "engine drains line"
  reloc_phase = RELOC_DRAIN
  & !(exists r: RequestId do drain_waits(r) endexists)
==>
begin
  reloc_phase := RELOC_CONVERT;
end;

rule "engine converts to conventional"
  reloc_phase = RELOC_CONVERT & initial_type = SEQUENTIAL
==>
begin
  for w: Way do
    if cache[w].valid & cache[w].line = 0 then
      invalidate(w);
    endif;
  endfor;
  if write_pointer > 0 then
    reloc_map_data := base_data;
  else
    reloc_map_data := unmapped();
  endif;
  reloc_aw := true;
  reloc_phase := RELOC_MAP_B;
end;

rule "engine takes B"
  reloc_b & late_b[EVICT_ENTRIES] = 0
==>
begin
  b_beat(EVICT_ENTRIES, OKAY);
end;

-- A lookup miss behaves as a miss at CC on the kept entry.
rule "engine looks up line"
  reloc_phase = RELOC_CONVERT & initial_type = CONVENTIONAL
  & !(!is_cached(0) & FIX_S1 & eviction_pending(0))
  & !(!is_cached(0) & FIX_R2 & fill_outstanding(0))
==>
begin
  if is_cached(0) then
    dest_data := cached_data(0);
    for w: Way do
      if cache[w].valid & cache[w].line = 0 then
        invalidate(w);
      endif;
    endfor;
    advance_message := true;
    reloc_phase := RELOC_ADVANCING;
  else
    fill[REQUESTS].state := FILL_AR;
    fill[REQUESTS].line := 0;
    reloc_phase := RELOC_LOOKUP_FILL;
  endif;
end;

rule "tracker advances cursor"
  advance_message
==>
begin
  advance_message := false;
  if FIX_R5 & !claimed then
    error "cursor advance without a claim";
  endif;
  if reloc_phase != RELOC_ADVANCING then
    error "cursor advance while the engine is not advancing";
  endif;
  claimed := false;
  cursor := 1;
  reloc_phase := RELOC_END;
end;

rule "engine ends conversion"
  reloc_phase = RELOC_END
==>
begin
  if initial_type = SEQUENTIAL then
    zone_type := CONVENTIONAL;
  else
    zone_type := SEQUENTIAL;
    zone_map := DEST_MAP;
    write_pointer := 1;
  endif;
  reloc_phase := RELOC_DONE;
end;

-- FLUSH

-- A flush starts only with no write-back outstanding, because FLUSH needs IDLE.
-- ENABLE may be set during a flush, so requests go on arriving while it runs.
-- The flushes are counted, so that a state in which only a flush could move is
-- still found as a deadlock.
rule "flush starts"
  flushes_left > 0 & !flushing & forall e: EvictId do evict[e].state = EVICT_IDLE endforall
==>
begin
  flushes_left := flushes_left - 1;
  flushing := true;
  flush_way := 0;
end;

rule "flush step"
  flushing
  & !(cache[flush_way].valid & cache[flush_way].dirty & !eviction_entry_free())
==>
begin
  if cache[flush_way].valid & cache[flush_way].dirty then
    push_eviction(cache[flush_way].line, cache[flush_way].data);
    if FIX_L6 then
      invalidate(flush_way);
    else
      cache[flush_way].dirty := false;
    endif;
  endif;

  if flush_way = WAYS - 1 then
    flushing := false;
    undefine flush_way;
  else
    flush_way := flush_way + 1;
  endif;
end;

-- END OF TRAFFIC

rule "quiescent"
  quiescent()
==>
begin
end;

-- PROPERTIES

invariant "a line is valid in at most one way"
  forall l: Line do cached_way_count(l) <= 1 endforall;

invariant "one fill per line"
  forall m: MissId do forall n: MissId do
    (m != n & fill[m].state != FILL_IDLE & fill[n].state != FILL_IDLE) -> fill[m].line != fill[n].line
  endforall endforall;

invariant "a clean cached line equals DRAM"
  forall w: Way do
    (cache[w].valid & !cache[w].dirty & !tainted[cache[w].line])
      -> dram_copy(cache[w].line) = cache[w].data
  endforall;

invariant "the cache and DRAM hold the last completed write"
  forall l: Line do
    (!tainted[l] & (l != 0 | (initial_type = CONVENTIONAL & reloc_phase = RELOC_OFF)))
      -> mapped_data(l) = latest_before(l, REQUESTS)
  endforall;

invariant "after the traffic every line maps the last write"
  quiescent() -> forall l: Line do !tainted[l] -> mapped_data(l) = latest_before(l, REQUESTS) endforall;

invariant "ERROR.STRAY only after a beat that DRAM did not owe"
  error_stray -> strays_left < STRAY_BEATS;

invariant "ERROR.STRAY once every owed beat has arrived"
  (strays_left < STRAY_BEATS & nothing_late()) -> error_stray;

invariant "a stray never sets ERROR.AXI"
  !error_axi;
