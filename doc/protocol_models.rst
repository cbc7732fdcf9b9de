Protocol models
===============

The hazard tracker, the miss table and the relocation engine decide together
when a request may read or change a map line. Their rules were model-checked
in Murphi before ``ftl_hazard`` and ``ftl_miss_table`` were written. There
are two models, both at the smallest size at which requests collide. The
message model (``model/ftl_messages.m``) lets requests, fills, write-backs,
claims and cursor advances interleave freely. The pipeline model
(``model/ftl_pipeline.m``) steps the cache path one clock at a time with all
of its tables.

``make model`` builds both with Rumur and runs them. It fails when either
model finds an error. ``make model-cases`` switches each fix off in turn and
fails unless the model then finds a counterexample. Neither target runs in
CI.

Message model
-------------

The message model holds the cache, the miss table, the eviction buffer, the
map DRAM and the relocation engine as separate agents. Every message has a
receiver that checks its own state, and a message that the state does not
expect is an error. The messages are:

- requests from the host (read, write, append), each passing ZR and then the
  pipeline to CC or the zone path,
- AR and R for fills, with the fill written when R arrives,
- AW, W and B for dirty evictions and for the relocation map write,
- the claim of a line and the cursor advance, sent by the engine to the
  hazard tracker.

The pipeline between ZR and CC is a queue in which a request may wait any
number of steps, as a request does in ZD while fills take the bank slots.
The DRAM answers reads and takes writes in any order, as AXI allows for
different IDs.

The size is three host requests, two lines in one set, one way and one
eviction-buffer entry. Each request owns at most one miss-table entry and
one more is kept for the relocation lookup. Line 0 is the first line of the
zone under conversion. A start state is chosen for each direction, so the
zone is either conventional and converted to sequential, or sequential (write
pointer 0) and converted to conventional. A line stands for its first page.

Pipeline model
--------------

One rule firing is one clock cycle. The model holds the stage registers ZR,
ZD, CR, CC, OUT and WB, the two ways of one set with their tags, dirty bits
and data, the miss table with primaries, waiters and held entries and its
age matrix, the fill register, the eviction buffer, the relocation claim and
cursor, and the map DRAM. Each cycle the environment chooses a host request
or none, an R beat for one outstanding AR or none, a B for the eviction
buffer or none, the victim way of a fill in CC, and the start of the
conversion.

The model has only the stalls and bypasses that the specification states:

- CC takes line and tag from a write, fill or invalidate in OUT or WB,
- nothing enters CR in the cycle before a WB, so ZD waits,
- fills, then the relocation lookup, take CR ahead of ZD,
- ZR passes a request only while free entries outnumber the requests in ZD,
  CR and CC plus the entry kept for the relocation lookup,
- a miss at CC is compared with the miss table and the eviction buffer,
- held and waiting requests replay through ZR, ahead of new requests,
- the engine claims line 0, waits for the drain, looks it up through CR and
  CC, copies it, invalidates it in WB and moves the cursor.

The size is three host requests, three lines in one set, two ways,
``MISS_DEPTH`` 3 with one entry kept for relocation, one fill register and
one eviction-buffer entry. Two start states are checked, one with lines 1
and 2 cached and one with only line 2 cached. Line 0 starts uncached and is
the first line of a conventional zone, which the engine converts to
sequential.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - meaning
   * - ownership
     - A line is valid in at most one way, and at most one fill of a line is
       outstanding.
   * - data
     - A read returns the mapping of the last earlier successful write of its
       page. A clean cached line equals DRAM and has no newer copy in the
       eviction buffer. After the traffic every line maps its last write, in
       the cache, the eviction buffer or DRAM, or at the destination after
       the conversion.
   * - order
     - Requests of one line complete in arrival order, error completions
       excepted.
   * - deadlock
     - In the message model every state short of the end has a move. In the
       pipeline model the traffic and the conversion can finish from every
       state.

Results
-------

Both models pass with every fix in. The figures are from ``make model`` with
4 threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
   * - message
     - 434,075
     - 1,060,180
     - 2 s
   * - pipeline
     - 588,415
     - 1,088,465
     - 56 s

Most of the pipeline model's time goes into the deadlock check, which is a
pass over all states after the search. We also ran the message model once by
hand with four requests (14,039,430 states, 93 s), with two ways and three
lines (1,807,320 states, 12 s), and with two eviction entries and three lines
(1,763,928 states, 11 s). We ran the pipeline model with four requests
without the deadlock check (7,103,922 states, 133 s). All passed. ``make model-cases`` takes about ten
minutes, because its runs use one thread so that each prints the same
shortest trace.

What the models leave out
-------------------------

- A line stands for one page, so the merge of one page into a line is not
  checked. Trims are not modelled apart from writes.
- PLRU is not modelled. The victim is any allowed way.
- The pipeline model converts one line in one direction (conventional to
  sequential). The other direction, and appends, are in the message model
  only.
- Zone resets, zone finishes, the open-zone table, FLUSH, the init sweep and
  resets are left out.
- AXI error responses are left out. DRAM takes a write in the cycle in which
  it returns B.
- Egress back-pressure is left out. The zone path shares the CR and CC
  registers with the cache path instead of having its own ZW and ZL, which
  only adds stalls.
- The relocation lookup and the invalidate are one bank operation, and the
  conversion ends in the cycle in which the cursor moves.
- With two ways a fill in CC can find both ways excluded, and it then waits a
  cycle. With four ways at most two are excluded, so this cannot happen in
  the design.

Decisions
---------

The models needed these rules, which the specification must state.

- Error completions (INVALID, ZONE_BUSY, RANGE and the others) change no
  mapping and are not ordered with other requests of their line. An error
  behind a miss on the same line completes first.
- A write to the zone under conversion that was accepted before START and
  still waits in the miss table when its line is claimed replays after the
  claim. It completes with ZONE_BUSY, or with the zone's new state once the
  conversion has ended. No acknowledged write is lost.
- The engine drains a claimed line until no request of that line is between
  ZD and WB, replays included, and no fill of the line is outstanding.
  Entries waiting in the miss table are not waited for, because they replay
  through ZR and are held on the claim there.
- The relocation lookup is a miss at CC like any other. It waits for an
  outstanding fill of its line and for the write response of a write-back of
  its line, and it uses the kept entry. That entry counts as reserved only
  while the lookup does not hold it.
- A replay is compared at ZR only with pending map updates (an outstanding
  fill, a write-back, the claim), never with the younger entries of its
  line. A replay that keeps its entry needs no reservation.
- The fill victim is an invalid way first, else the PLRU choice among ways
  that no write, fill or invalidate in OUT or WB targets. The victim's tag
  and line are then read from the bank, which is current for every way that
  is not excluded.
- Entries of one line must be allocated in arrival order, because replay
  order follows allocation. A request that must be held at ZR therefore waits
  there while a cache-path request of its line is in ZD, CR or CC (M1). A
  replayed request keeps its entry and age until it leaves CC, and a second
  miss or hold reuses that entry (M2). A request that hits at CC while an
  older entry of its line is valid goes back to the miss table as a held
  entry instead of completing (M3). A request without an entry counts as
  younger than every entry, which M1 makes true.

Counterexamples
---------------

Each fix has a switch at the top of the model (``FIX_R1`` and so on, and
``DRAIN_RULE``). R1 to R5 are the design review's findings, S1 to S6 the
cases of its second pass, and M1 to M3 were found by the models. Cycle
offsets count from the acceptance of the first request. Every test below
also checks at the ports that same-line completions keep arrival order, that
every read returns the mapping of the last earlier write of its page, that
no line has two AXI reads outstanding or an AXI read while its write-back has
no B, and that the traffic and the conversion finish.

.. list-table::
   :header-rows: 1

   * - case
     - counterexample without the fix
     - fix
     - test at the ports
   * - R1
     - Write W of a cached line, read R of it 2 cycles later. R's CC meets W
       in WB, reads the bank and returns the old mapping (pipeline).
     - CC takes line and tag from WB.
     - Write page p, then read page p 2 cycles later. Also write p, write
       p+1, read both. Expect W's PPA and no lost mapping.
   * - S4
     - As R1 with R one cycle behind W, so that W is in OUT at R's CC
       (pipeline).
     - CC also takes line and tag from OUT.
     - As R1 with the read 1 cycle after the write. Expect W's PPA.
   * - R2
     - Two reads of an uncached line 2 cycles apart both miss at CC and send
       two ARs (both models).
     - A miss at CC joins an outstanding fill of its line.
     - Two, and four, requests to one uncached line in consecutive cycles.
       Expect one AR and MISS_COUNT up by one.
   * - R3
     - Write W hits V in way 0. A fill has CC while W is in OUT, picks way 0,
       reads V clean from the bank and sends no write-back. W writes way 0,
       the fill overwrites it, and W's PPA is lost (pipeline).
     - The victim excludes ways targeted from OUT or WB.
     - Full set with V the PLRU victim. Write V while the R beat of a miss to
       another line of the set is returned 0 to 8 cycles later. Then read V
       and FLUSH. Expect W's PPA in both.
   * - R4
     - With no reservation, a read and then a write of an uncached line pass
       ZR while another request is held on the claim and the relocation
       lookup takes the last entry. The write misses at CC with no entry,
       CC and CR stop and no fill can enter CR (pipeline).
     - ZR reservation and one entry kept for relocation.
     - Hold back ``MISS_DEPTH`` - 2 R beats, then a read and a write of one
       uncached line, a conversion start and a read of the line it claims.
       Release the R beats. Expect completion and ``fe_req_ready`` low in
       between.
   * - R5
     - With no claim and no drain, a read A of line L0 misses, the engine
       copies and invalidates L0 and moves the cursor, and a later read B
       takes the zone path and completes before A (pipeline). In the message
       model the engine copies a write's PPA while a read of the line is in
       flight, and the read returns DRAM's older PPA.
     - Claim, then drain, then read.
     - Read page 0 of the zone's uncached first line with its R beat held,
       START, read page 0 again, release R. Expect A before B, both at the
       destination, and ``RELOC_CURSOR`` 0 until A has left the pipeline.
   * - S1
     - W makes V dirty. A fill of another line evicts V while a read of V
       that passed ZR earlier reaches CC. The read misses and sends an AR
       for V, which DRAM answers before it takes V's write-back. The old V
       is cached clean (both models).
     - A miss at CC that matches the eviction buffer, including an entry
       written in that cycle, waits for the B.
     - Dirty V in a full set, a fill evicting V with a read of V 1 to 3
       cycles behind. The DRAM model answers the AR ahead of the earlier
       write. Expect no AR for V before V's B and the dirty PPA in the read.
   * - S2
     - START while a write of L0 waits for its fill. The fill lands, the
       write replays, is held on the claim, and the engine waits for it
       (both models).
     - Drain rule above.
     - A request to the zone's uncached first line, START while its R beat
       is held, then release it. Expect both to finish.
   * - S2, suggested fix
     - A write misses on L0 and a read joins it as a waiter. START. The
       write replays and is held on the claim. The read waits behind the
       write but is not held on the claim, so a drain that excludes only
       requests held on the claim still deadlocks (both models).
     - Drain rule above.
     - Write then read of the uncached first line, START while the R beat is
       held, then release it. Expect completion.
   * - S3
     - Sequential zone with write pointer 0. The conversion writes page 0 as
       unmapped and moves the cursor. An append then takes the zone path and
       completes OK at ``{base, 0}``, which the page map never sees
       (message).
     - Writes and appends to the zone under conversion complete with
       ZONE_BUSY.
     - Appends and writes at the pointer during a conversion to
       conventional, after ``RELOC_CURSOR`` has passed the pointer. Expect
       ZONE_BUSY, then every page read back as acknowledged.
   * - S5
     - A read held during the claim replays into CR with the cache path
       chosen before the conversion. It misses and refetches the line from
       DRAM after the engine dropped the dirty copy (both models).
     - Held and waiting requests replay through ZR.
     - Dirty first line (page 0 written, not flushed), START, two reads of
       page 0 during the claim. Expect the destination PPA for both, in
       order, and no AR of the line after the conversion.
   * - S6
     - A read is held at ZR while a read of another uncached line is in CR.
       The hold takes the last entry that was not kept for relocation, and
       the read in CR misses with no entry (pipeline).
     - A hold takes an entry only under the ZR reservation, else ZR stalls.
     - ``MISS_DEPTH`` - 1 entries in use with misses in ZD to CC and a
       request to a line with an entry behind them. Also START and then
       ``MISS_DEPTH`` reads of the claimed uncached line. Expect completion.
   * - M1
     - Reads A and B of an uncached line pass ZR. A misses. Read C of the
       line is held at ZR while B is still before CC, then B joins as a
       waiter with a younger entry than C. C replays and completes before B
       (both models).
     - A hold at ZR waits while a cache-path request of its line is in ZD,
       CR or CC.
     - Read A of an uncached line at +0, write B of page p at +2, read C of
       page p at +4. Sweep B over +1 to +3 and C over 1 to 3 cycles after B.
       Expect A, B, C in order and C returns B's PPA.
   * - M2
     - A read misses, and a read of the same line is held on the claim. The
       first read's fill lands, it replays, is held on the claim again with
       a new and younger entry, and completes second (pipeline).
     - A replayed request keeps its entry and age until it leaves CC.
     - Read A of the zone's uncached first line with its R beat held, START,
       read B of the line, release R. Expect A before B.
   * - M3
     - Read A of an uncached line misses. Read B of the line, already past
       ZR, waits 4 cycles in ZD while fills and the relocation lookup take
       the bank slots. The line's fill enters CR ahead of B, B hits by
       the OUT bypass and completes before A (both models).
     - A hit at CC behind an older entry of its line goes back to the miss
       table.
     - Read A and read B of one uncached line 1 cycle apart, with R beats of
       other outstanding misses returned right after A's miss and A's beat
       at the shortest latency. Expect A before B.
