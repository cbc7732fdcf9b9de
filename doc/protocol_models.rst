Protocol models
===============

The hazard tracker, the miss table and the relocation engine decide together
when a request may read or change a map line. Their rules are model-checked
in Murphi. There are two models, both at the smallest size at which requests
collide. The message model (``model/ftl_messages.m``) lets requests, fills,
write-backs, claims and cursor advances interleave freely. The pipeline model
(``model/ftl_pipeline.m``) steps the pipeline as built one clock at a time,
with all of its tables, and checks the drain rule of the specification. It
converts one line in either direction, chosen by the constant
``TO_SEQUENTIAL``. The message model also checks the response ID check of
release 1.1, in which an AXI R or B beat whose ID has no response
outstanding is dropped, and the line sweep of a flush during which ENABLE is
set.

``make model`` builds the message model and the pipeline model for each
direction with Rumur, compiles them with ``-O2 -mcx16`` and runs them. The
message model runs first, then both pipeline models side by side, the one to
sequential on ``THREADS`` − 1 threads and the one to conventional on one. It
fails when any model finds an error. ``make model-cases`` switches each fix
off in turn and fails unless the model then finds a counterexample. It also
runs the switches that the pipeline as built does not need, in both
directions, and fails if one of them finds an error. Neither target runs in
CI.

Pipeline model
--------------

One rule firing is one clock cycle. The model holds these registers and
tables, each updated at the clock edge as the RTL updates it:

- ZR: the register of the new request and the side register, which takes a
  fill, then a replay, then an operation of the relocation engine
- ZD with its descriptor-read flag, the shared CR and ZW register, CC, ZL and
  WB, which writes the banks in the cycle after CC
- the two ways of one set, with tag, valid, dirty and data
- the miss table: per entry its state, predecessor, tail bit, claim and
  eviction waits and its request, the registered replay choice, and the
  completion that frees an entry one cycle late
- the line-read pick register, the AR register, the fill register and one
  eviction entry with its AW, W and B steps
- the relocation engine's states, the claim and its release, the cursor,
  the zone query, the copy command, the map write with its AW, W and B
  steps, and the end operation with the stall of ZR until its descriptor
  write is done
- the zone's type and its write pointer, which ZL reads and advances
- the map DRAM, which takes a write when its B returns

Each cycle the environment chooses a host request or none, an R beat for
one AR already taken or none, a B for the eviction entry or for the map
write or none, the victim of a fill in CC when no way is invalid, and the
start of the conversion.

The model has the stalls and bypasses of the pipeline as built, and no
others:

- CC takes the tag word and line of a way from WB when WB writes that way.
- ZD holds every operation while the operation in CC may write the banks,
  so no bank read falls in a WB cycle. The model flags a read that does.
- An operation waits one cycle in ZD when ZR read the descriptor for the
  other ZR register.
- The side register issues ahead of the new request. A fill issues only
  while an eviction entry is free beyond the fills in ZD, CR and CC.
- A new request passes ZR, or is held there, only while the free entries
  exceed the requests that may still need one in ZD, CR and CC by more than
  one. The relocation lookup issues while the free entries exceed those
  requests, and a replay is not checked.
- A request held at ZR joins behind the tail of its line, and waits in ZR
  while a request of its line is in ZD, CR or CC.
- An entry made at CC marks the younger requests of its line in ZR, ZD and
  CR, and a marked request joins behind it at CC, even on a hit.
- An unmarked miss at CC waits for a write-back of its line. Else it sends
  the line read.
- The fill takes the lowest invalid way, else the PLRU way, seen through
  the WB forwarding.
- A ready entry replays one cycle later, lowest index first, and is not
  compared at ZR. An entry is freed when its request completes.
- ZD sends a request of the zone under conversion down the path of the
  cursor, and a write or append of that zone to ZL as a ZONE_BUSY bubble.
  That is the only form in which the RTL lets a write or append into the
  pipeline during a conversion, so the appends that change the zone are
  those that leave ZD before START.
- The drain looks at ZD, at CR on the cache path, at CC and at ZL, and not
  at ZW. A request of the claimed line in ZW is on the zone path, where a
  read takes the zone's own map and a write is an error completion.
- To sequential, the engine claims line 0, drains it by the drain rule,
  looks it up through CR and CC, sends one copy command, invalidates the
  line, moves the cursor, releases the claim and ends the conversion.
- To conventional, the engine first sends the zone query through ZD, ZW and
  ZL, where it finds the write pointer behind every write and append that
  passed ZR before it. The engine then claims and drains line 0, invalidates
  it, waits until no eviction entry holds the line, writes the map line and
  moves the cursor when that write's B has returned. It releases the claim
  and ends the conversion.
- The map write takes the write channels only while the eviction entry has
  no AW waiting and neither writer has its AW or W on the channels. The B
  channel returns at most one response a cycle, for either writer and in
  either order.

The size is three host requests, three lines in one set, two ways,
``MISS_DEPTH`` 3, one fill register and one eviction entry. Line 0 is the
only line of the zone under conversion, and the other two lines belong to
conventional zones.

- To sequential, line 0 starts uncached in a conventional zone. Two start
  states are checked, one with lines 1 and 2 cached clean and one with only
  line 2 cached.
- To conventional, line 0 starts in an empty sequential zone, and one start
  state is checked. Line 1 is cached clean and line 0 holds a dirty copy of
  an old mapping, so the set is full. Requests go to lines 0 and 2 only.
  With requests to line 1 as well this model reached 860,513 states and
  took 230 s beside the other's 238 s, on two threads each at a load
  average near 18, and the whole target took 4 min 22 s. That left too
  little of the five-minute limit on a shared machine.

Message model
-------------

The message model holds the cache, the miss table, the eviction buffer, the
map DRAM, the relocation engine and the flush as separate agents. Every message has a
receiver that checks its own state, and a message that the state does not
expect is an error. The messages are:

- requests from the host (read, write, append), each passing ZR and then the
  pipeline to CC or the zone path
- AR and R for fills, with the fill written when R arrives
- AW, W and B for dirty evictions and for the relocation map write
- the claim of a line and the cursor advance, sent by the engine to the
  hazard tracker
- the steps of a flush, each of which may push a dirty line into an eviction
  entry
- R and B beats that the DRAM sends on any ID without owing them

The pipeline between ZR and CC is a queue in which a request may wait any
number of steps. The DRAM answers reads and takes writes in any order, as
AXI allows for different IDs.

The size is three host requests, two lines in one set, one way and the
design's two eviction entries (AWIDs 16 and 17). Each request owns at most
one miss-table entry and one more is kept for the relocation lookup. Line 0
is the first line of the zone under conversion. A start state is chosen for
each direction, so the zone is either conventional and converted to
sequential, or sequential (write pointer 0) and converted to conventional. A
line stands for its first page.

The message model compares replays with the claim at ZR and drains only the
pipeline and the fills of the line, which is the variant that the
specification names beside its drain rule. It has no marks. A miss at CC
joins an outstanding fill of its line instead.

Flush
~~~~~

The line sweep takes one step for each way of the set. A step that finds its
way valid and dirty pushes the line into a free eviction entry, and it waits
while neither entry is free. Each step is one move, so the steps interleave
with every other move of the model. With ``FIX_L6`` the step also writes the
way invalid, as ``euonymus_ftl_832_lp_f3`` does. Without it the way stays
valid and clean, as in the releases before that revision. The entries' lines
are not compared when a line is pushed, so a line can have two write-backs
outstanding, and DRAM takes them and returns their B beats in either order.

ENABLE may be set while a flush runs, so requests keep arriving and passing
the pipeline during the sweep. A flush may start in any state in which no
write-back is outstanding, because FLUSH needs IDLE. The model keeps no
other part of IDLE at the start, and a request already in flight then
stands for one accepted once ENABLE is set. At most ``FLUSHES`` (1) flushes
run. A flush that could always start again would leave no state without a
move, and the deadlock check would then find nothing. The end of the flush,
when every write response has returned, is not a state of its own, because
no property needs it.

Without a flush the second eviction entry is never taken. With one way, a
fill can evict a dirty line only after the write-back of the line that it
brings in has returned, because a miss waits for a write-back of its line.

Stray responses
~~~~~~~~~~~~~~~

The model applies the rule of ``euonymus_ftl_832_f1`` as the interface
specification gives it in "Response IDs". A read ID is outstanding while its
fill is in flight, from the step in which DRAM serves the AR until the R beat
is taken. A write ID is outstanding while DRAM holds the write of its
eviction entry or of the relocation map write and the B has not been taken.
A beat on any other ID is accepted and dropped, and it sets STRAY. With
``STRAY_CHECK`` false every beat is taken as release 1.0 takes it.

The read IDs are the three request entries, the entry of the relocation
lookup and one ID that stands for every ID of ``MISS_DEPTH`` or more. The
write IDs are the two eviction entries, the map write and one ID that is
never issued. Besides the beats that it owes, DRAM may send ``STRAY_BEATS`` (1)
beats on any of these IDs at any time, with OKAY or with an error response.
That covers an R beat on a free, held or fetching entry, on an ID beyond the
table and after the real beat, and a B beat before the AW and after the real
B.

A beat on an ID with a response outstanding cannot be told from that
response, whether it comes ahead of the real beat or is a late copy after
the ID was issued again. The model lets DRAM send it, and the block takes
it. The real beat is then still owed. AXI keeps the beats of one ID in
order, so the owed beat arrives before the response of any later read or
write on that ID, which takes it in turn. A line that is filled from a beat
that was not its own is marked, and the data checks leave that line out for
the rest of the run. Every other check still holds in full. A beat that is
taken in this way carries OKAY, because an error response would fail the
entry, which the model leaves out.

The speed grade ``euonymus_ftl_938`` compares a beat's ID one cycle after
the beat, with the outstanding set of the accepting cycle, and takes the
fill or frees the writer in the same cycle as the flush fix. It moves no
read or write of the hazard table, the tags, the eviction entries or the
write pointers, and it drops the same beats, so both models stand for it as
they are and were not changed for it. ``scripts/axi_lockstep_tb.sv`` shows
the AXI manager's outputs equal to the flush fix's in every cycle, its stray flag one cycle later.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - meaning
   * - ownership
     - A line is valid in at most one way, and at most one line read of a
       line is outstanding.
   * - data
     - A read returns the mapping of the last earlier successful write or
       append of its page. A clean cached line equals DRAM and has no
       write-back outstanding. After the traffic every line maps its last
       write, in the cache, the eviction entry or DRAM, or in the zone's
       sequential map where the zone ends sequential. A line filled from a
       beat that was not its own is left out. The message model also checks
       at every step that each line outside the conversion maps its last
       completed write. There a line's copy in DRAM is the newest write-back
       of the line that DRAM has not yet taken, else DRAM itself, and a
       clean cached line need only equal that copy. A write-back that DRAM
       takes after a newer one of the same line therefore leaves the older
       copy.
   * - order
     - Requests of one line complete in arrival order, error completions
       excepted.
   * - deadlock
     - In the message model every state short of the end has a move. In the
       pipeline model the traffic and the conversion can finish from every
       state.
   * - stray beat
     - Message model only. A beat whose ID has no response outstanding
       changes no request, cache way, fill, eviction entry or relocation
       state, and it sets STRAY. ERROR.AXI is never set, because every beat
       that the model owes is OKAY.
   * - STRAY
     - Message model only. STRAY is set only after DRAM has sent a beat that
       it did not owe, and it is set by the time every owed beat has
       arrived. Where the stray finds nothing outstanding, that is the step
       in which it is accepted.
   * - miss table
     - Pipeline model only. A line has at most one tail entry and at most
       one ready entry, every predecessor is a valid entry of the same line,
       a mark names its line's tail, a miss at CC finds a free entry, and a
       hold and a miss never take the same entry. While the relocation
       lookup neither waits nor holds an entry, one entry is free beyond the
       requests in ZD, CR and CC, which is the derivation of the
       reservation in the specification.

Results
-------

Every model passes with every fix in. The figures below are from the
``make model`` run that added the flush, from a clean build at four threads
on this machine, with ``STRAY_BEATS`` 1 and ``FLUSHES`` 1. Other jobs had its
load average at 4.7 when the run started.

.. list-table::
   :header-rows: 1

   * - model
     - threads
     - state size
     - states
     - rules fired
     - run time
   * - message
     - 4
     - 219 bits
     - 8,842,479
     - 54,811,462
     - 118 s
   * - pipeline, to sequential
     - 3
     - 371 bits
     - 1,180,459
     - 2,083,418
     - 208 s
   * - pipeline, to conventional
     - 1
     - 371 bits
     - 287,684
     - 514,088
     - 108 s

The whole target took 5 min 50 s, of which 24 s went to generating and
compiling the models. The two pipeline models run side by side, so the one
to sequential sets the time. Most of each pipeline model's run is the check
that the traffic can always finish, which Rumur runs on one thread after the
search. The model to sequential has the same states as before the other
direction was added.

Each model stays under five minutes, but the target as a whole now takes
longer, because the message model runs ahead of the pipeline models and the
flush made it four times slower. Before the flush it took 30 s and the whole
target 4 min 21 s.

The flush makes the message model 3.3 times larger. With ``FLUSHES`` 0 it
has 2,710,473 states, exactly as before the flush and the second eviction
entry were added, and 15,269,376 rules fired in 34 s. The stray beats made
the message model six times larger before the flush. With ``STRAY_BEATS`` 0
it then had the 434,075 states and 1,060,180 rules fired of release 1.0, and
one run with ``STRAY_BEATS`` 2, outside ``make model``, reached 8,814,608
states and 70,289,376 rules fired in 139 s on four threads and found no
error. That would have taken the whole target past five minutes, so
``make model`` checks one stray beat.

``make model-cases`` runs every counterexample on one thread, so that each
run prints the same shortest trace, and each switch of its pass list on
four. Its run that added the flush took 39 min 58 s, with other jobs keeping
the load average between 5 and 12. The message model gives these:

.. list-table::
   :header-rows: 1

   * - switch off
     - first property that fails
     - run time
   * - ``FIX_R2``
     - one fill per line
     - 0 s
   * - ``FIX_R5``
     - a read returned a superseded mapping
     - 69 s
   * - ``FIX_S1``
     - a clean cached line equals DRAM
     - 41 s
   * - ``DRAIN_RULE`` 0
     - deadlock
     - 17 s
   * - ``DRAIN_RULE`` 1
     - deadlock
     - 64 s
   * - ``FIX_S3``
     - after the traffic every line maps the last write
     - 86 s
   * - ``FIX_S5``
     - a read returned a superseded mapping
     - 146 s
   * - ``FIX_M1``
     - same-line completions in arrival order
     - 66 s
   * - ``FIX_M2``
     - same-line completions in arrival order
     - 5 s
   * - ``FIX_M3``
     - same-line completions in arrival order
     - 6 s
   * - ``STRAY_CHECK``
     - a fill for an entry that is not a primary miss
     - 0 s
   * - ``FIX_L6``
     - the cache and DRAM hold the last completed write (2,449,495 states)
     - 144 s

The pipeline model gives these:

.. list-table::
   :header-rows: 1

   * - switch off
     - direction
     - first property that fails
     - run time
   * - ``FIX_R1``
     - to sequential
     - a read returned a superseded mapping
     - 2 s
   * - ``FIX_R2``
     - to sequential
     - one line read per line
     - 1 s
   * - ``FIX_R3``
     - to sequential
     - after the traffic every line maps the last write
     - 22 s
   * - ``FIX_R4``
     - to sequential
     - a miss at CC found no free entry
     - 5 s
   * - ``FIX_R5``
     - to sequential
     - one line read per line
     - 2 s
   * - ``FIX_S1``
     - to sequential
     - a clean cached line equals DRAM
     - 32 s
   * - ``DRAIN_RULE`` 0
     - to sequential
     - the traffic can always finish
     - 320 s
   * - ``DRAIN_RULE`` 3
     - to sequential
     - the traffic can always finish
     - 318 s
   * - ``FIX_S4``
     - to sequential
     - a read returned a superseded mapping
     - 2 s
   * - ``FIX_S5``
     - to sequential
     - a read returned a superseded mapping
     - 91 s
   * - ``FIX_S6``
     - to sequential
     - a hold and a miss take one entry
     - 4 s
   * - ``FIX_M1``
     - to sequential
     - a line has at most one tail entry
     - 0 s
   * - ``FIX_M2``
     - to sequential
     - one line read per line
     - 25 s
   * - ``FIX_S3``
     - to conventional
     - after the traffic every line maps the last write
     - 22 s
   * - ``FIX_R7``
     - to conventional
     - a read returned a superseded mapping
     - 18 s
   * - ``FIX_F9``
     - to conventional
     - after the traffic every line maps the last write
     - 24 s
   * - ``FIX_M3``
     - to sequential
     - none (1,180,459 states)
     - 194 s
   * - ``FIX_M3``
     - to conventional
     - none (287,684 states)
     - 75 s
   * - ``DRAIN_RULE`` 2
     - to sequential
     - none (1,298,699 states)
     - 216 s
   * - ``DRAIN_RULE`` 2
     - to conventional
     - none (287,684 states)
     - 66 s

Each switch runs in the direction where it fails. Every older switch was
also run once in the direction to conventional, outside ``make model-cases``.
``FIX_R1``, ``FIX_R2``, ``FIX_R3``, ``FIX_S1``, ``FIX_S4`` and ``DRAIN_RULE``
0 fail there as well. The others find nothing there. ``FIX_R4`` and
``FIX_S6`` need the relocation lookup, which only the conversion to
sequential has. The rest need an entry of line 0 from before the claim, or a
read whose mapping changes with the cursor. Converting to conventional, no
request of line 0 takes the cache path until the cursor has moved, every
write to the zone completes with ZONE_BUSY, and both sides of the cursor
give a read the same mapping.

Fixes in the pipeline as built
------------------------------

Each fix has a switch at the top of the model (``FIX_R1`` and so on, and
``DRAIN_RULE``). The R switches are findings of the design review, the S
switches cases of its second pass, F9 a case found while the specification
was written, L6 a case found while the flush was written into the interface
note, and the M switches were found by the models. Some fixes reached
the pipeline as built by another mechanism than the one first planned, and
the switch then turns off the mechanism as built.

.. list-table::
   :header-rows: 1

   * - switch
     - in the pipeline as built
     - what the switch turns off
   * - ``FIX_R1``
     - as planned
     - forwarding of tag word and line from WB to CC
   * - ``FIX_R2``
     - by marks
     - the marks, so a second miss on a line sends a second line read
   * - ``FIX_R3``
     - by forwarding
     - the fill's view of a way written in WB, so the victim comes from the
       bank
   * - ``FIX_R4``
     - as planned
     - the reservation check of new requests and of the relocation lookup
   * - ``FIX_R5``
     - as planned
     - the claim and the drain
   * - ``FIX_R7``
     - as planned
     - the invalidate's tag write, so a cached copy of the line outlives its
       conversion
   * - ``FIX_S1``
     - as planned
     - the compare of a miss with the eviction entry
   * - ``DRAIN_RULE``
     - rule 1
     - 0 waits also for requests held on the claim, 3 holds replays on the
       claim and keeps rule 1. Rule 2 is the variant and passes.
   * - ``FIX_S3``
     - as planned
     - the ZONE_BUSY of writes and appends to the zone under conversion, so
       an append that passes ZR after the zone query still moves the write
       pointer
   * - ``FIX_S4``
     - by the ZD hold
     - the hold in ZD while CC may write. The plan's stage between CC and
       WB does not exist, so the read that would meet the write in that
       stage now meets it in the bank.
   * - ``FIX_S5``
     - as planned
     - the new path choice of a replay, which then keeps the path of its
       first pass or of its hold
   * - ``FIX_S6``
     - as planned
     - the reservation check of a hold
   * - ``FIX_F9``
     - as planned
     - the engine's wait for an eviction entry of its line between the
       invalidate and the map write
   * - ``FIX_M1``
     - as planned
     - the wait in ZR of a hold behind a request of its line in ZD to CC
   * - ``FIX_M2``
     - as planned
     - the entry of a replay, which is then freed as the replay enters the
       side register
   * - ``FIX_M3``
     - not needed
     - the entry of a marked request that hits. The switch passes, because
       the fill of a marked request's line issues at ZR behind it, so a
       marked request always misses.
   * - ``FIX_L6``
     - in ``euonymus_ftl_832_lp_f3`` only
     - the invalid tag word of a flush step that writes its line back, so
       the way stays valid and clean as in the releases before

Counterexamples
---------------

Offsets of requests count from the acceptance of the first request at
``fe_req_ready``, so the gap between two requests is the gap between their
acceptances. A request reaches ZR two cycles after it is accepted. START
counts from the cycle in which the core takes it, and offsets count from
START where it comes first. An R beat counts from the acceptance of the
request named. The model's set of two ways stands for the design's four.
Where a test needs the set full, the other ways hold clean lines of the set
and the PLRU state points at the way named.

Rows S3, R7 and F9 convert to conventional an empty sequential zone whose
first line has a dirty cached copy of an old mapping. A test makes that copy
by writing page 0 while the zone is conventional and then, with ENABLE low,
writing an EMPTY sequential descriptor by ZONE_CMD. A conversion to
sequential also leaves such copies, all ones, on the trimmed lines beyond
RELOC_LINES, which appends then cover.

Every test also checks at the ports that same-line completions keep arrival
order, that every read returns the mapping of the last earlier write of its
page, that no line has two AXI reads outstanding or an AXI read while its
write-back has no B, and that the traffic and the conversion finish.

The stray and L6 rows come from the message model, which has no clock, so
they give its moves in order. The others come from the pipeline model.

.. list-table::
   :header-rows: 1

   * - case
     - counterexample without the fix
     - test at the ports
   * - R1
     - Write W of cached line L at +0, read R of L at +1. R's bank read comes
       before W's bank write, and R returns the old mapping.
     - Write page p of a cached line, read page p one cycle later. Also
       write p and p+1 one cycle apart, then read both. Expect W's PPA and
       no lost mapping.
   * - S4
     - Write W of cached line L at +0, read R of L at +2. Without the hold R
       reads the bank in W's WB cycle and returns the old mapping.
     - As R1 with two cycles between write and read. Expect W's PPA, and
       ``be_valid`` for the read sampled at edge 8 of its own acceptance.
   * - R2
     - Reads A and B of uncached line L at +0 and +1. Both miss at CC and
       both send a line read.
     - Two, and four, reads of one uncached line in consecutive cycles.
       Expect one AR and MISS_COUNT up by one.
   * - R3
     - Lines V and X cached clean, V the victim. Read A of uncached line L
       of the set at +0, write W of V at +8, A's R beat taken 2 cycles
       after W. The fill reaches CC the cycle after W, reads V
       clean from the bank, sends no write-back and overwrites W's line.
     - Full set with V the PLRU victim. Read of an uncached line of the set,
       then a write of V with the R beat taken 0 to 8 cycles after the
       write. Then read V and FLUSH. Expect W's PPA in both.
   * - R4
     - START, then read A of uncached line X, read C of the claimed line
       and read B of X in consecutive cycles. B passes ZR with no
       reservation, A and B take the last entries at CC and the relocation
       lookup misses with no entry left.
     - Hold back R beats so that ``MISS_DEPTH`` − 3 entries wait. START,
       then those three reads in consecutive cycles. Expect
       ``fe_req_ready`` low until the lookup has its entry, and completion.
   * - R5
     - START at +1, and read A of the zone's uncached first line at +0.
       Without claim and drain the lookup misses as well and sends a second
       line read of the line.
     - START with a read of the uncached first line swept from two cycles
       before to four after it. Expect one AR for the line, the read with
       the old PPA, and RELOC_CURSOR 0 until the read has completed.
   * - S1
     - Lines V and X cached clean. Read A of uncached line L at +0, write
       W of V at +6, A's R beat taken 4 cycles after W, read B of V at
       +10. The fill evicts V dirty, B misses in the next cycle and sends
       an AR that DRAM answers before it takes the write-back. The old V
       is cached clean.
     - Dirty V in a full set, and a fill evicting V with a read of V one to
       three cycles behind the fill at CC. The DRAM model answers the AR
       ahead of the earlier write. Expect no AR for V before V's B and W's
       PPA in the read.
   * - S5
     - Write W of the zone's uncached first line at +0, with its fill
       returned. START as W's replay hits. Read R of page 0 is held on the
       claim in its last cycle. Keeping its cache path, R
       misses after the conversion and fetches the map line whose dirty copy
       the engine dropped.
     - Write page 0 of the uncached first line, START as it completes, a
       read of page 0 swept over the conversion. Expect the destination PPA
       and no AR of the line after the conversion.
   * - S6
     - START. Read A of the claimed line is held on the claim, read B of
       uncached line X misses, and read C of X reaches ZR as the
       relocation lookup misses at CC. C is held and takes the entry that
       the lookup takes in the same cycle.
     - ``MISS_DEPTH`` − 3 entries waiting on withheld R beats, START, a read
       of the claimed line, a read of an uncached line X and a second read
       of X timed to reach ZR as the lookup misses. Expect completion.
   * - M1
     - Read A of the zone's uncached first line at +0, START and read C
       of the line at +3. C is held on the claim in the cycle in which A
       misses at CC, so the line has two tail entries. At this size order
       still holds, because a hold takes the highest free entry, a miss the
       lowest, and replays go lowest first. With more entries C can replay
       before A.
     - Read A of an uncached line at +0, write B of page p at +2, read C of
       page p at +4. Sweep B over +1 to +3 and C over 1 to 3 cycles after
       B. Expect A, B, C in order and C with B's PPA.
   * - M2
     - Read A of the zone's uncached first line at +0, read B of another
       uncached line at +6, A's R beat returned. START so that the claim
       comes as A's replay enters the side register. A's entry is already
       freed, the drain sees nothing, and the lookup and A both send a line
       read.
     - A read of the uncached first line, with START swept over the cycles
       around its fill. Expect one AR for the line and the read before
       RELOC_CURSOR moves.
   * - S3
     - START at +0 and append W of line 0 at +3, so that W passes ZR after
       the zone query. W moves the write pointer after the query has read
       it, and the engine writes line 0 unmapped under W's mapping.
     - Sweep an append to the zone from four cycles before START to ten
       after it. Expect it either to complete OK, with page 0 reading its
       PPA after the conversion, or with ZONE_BUSY, with page 0 reading
       UNMAPPED.
   * - R7
     - START at +0 with no traffic. The invalidate leaves the dirty copy of
       line 0 in the cache, and read R of line 0 at +18, after the cursor has
       moved, hits it and returns the old mapping.
     - Convert the zone with no other traffic, then read page 0 and FLUSH.
       Expect UNMAPPED, one AR for the line and no AW of it after the
       conversion's own.
   * - F9
     - Read A of uncached line X at +0, START at +5 and A's R beat at +10.
       The fill issues as the engine claims line 0 and reaches CC after the
       drain, where it evicts the dirty copy. The invalidate misses, the map
       write goes out while the eviction waits for its B, DRAM returns the
       map write's B first, and line 0 ends with the old mapping.
     - Full set with the dirty first line as the PLRU victim, START, and a
       read of an uncached line of the set with its R beat swept over the
       cycles around the claim. The DRAM model returns BID 18 ahead of an
       outstanding BID 16 or 17. Expect no AW with AWID 18 while a write of
       the same line has no B, and page 0 reading UNMAPPED after the
       conversion.
   * - drain rule 0
     - Write W0 of the first line misses, fills and replays. START while W0
       is in CR, and write W1 of the line is held on the claim. The drain
       waits for W1, which waits for the claim.
     - Write of the uncached first line, START as it completes, a second
       write of the line during the claim. Expect both to complete, the
       second with ZONE_BUSY, and the conversion to end.
   * - drain rule 3
     - Read A of the uncached first line at +0, read C of the line at +3,
       START at +4. C is marked behind A. A's replay is held on the claim,
       C waits for A, and the drain waits for C.
     - Two reads of the uncached first line three cycles apart and START
       one cycle after the second, R beat held back. Expect both reads
       before the cursor moves.
   * - stray
     - With the rule of release 1.0, an R beat with ID 0 arrives before any
       request. It is taken as the fill of entry 0, which holds no primary
       miss.
     - On ``euonymus_ftl_832_f1``, R beats with OKAY and with SLVERR on a
       free entry, on an entry that waits to replay, on an entry whose AR
       waits for ``axi_arready``, on IDs ``MISS_DEPTH`` and 31 and after the
       real beat, and B beats on 16, 17 and 18 before the write is sent
       and after the real B, and on ID 19. Expect no change of translations, completions,
       MISS_COUNT or STATUS, ERROR.STRAY set and ERROR.AXI clear. Then an R
       beat ahead of the real one, and a copy of a beat after its ID was
       issued again. Expect ERROR.STRAY set once the real beat has arrived,
       and the translations of every other line unchanged.
   * - L6
     - Read A of line X misses and its R beat is held back. Write B of line
       L misses, fills and replays, so L is cached dirty with B's mapping.
       Write C of L passes ZR. The flush starts, and its step pushes L into
       eviction entry 0 (AWID 16) and leaves the way valid and clean. C hits
       and makes L dirty again. A's R beat arrives and its fill evicts L
       into entry 1 (AWID 17). DRAM takes the write of entry 1 and then that
       of entry 0, so it keeps B's mapping of L instead of C's. In the
       design C passes ZR after the step, where the eviction buffer is not
       compared.
     - Line L dirty, FLUSH with ENABLE set at once, and a write latency of
       400 cycles for the step's write-back of L. Write L after its step,
       then evict it by misses to the other lines of its set with a write
       latency of 4 cycles, so that the B of AWID 17 returns first. Read L
       after FLUSH_BUSY clears. Expect one AR for L and the PPA of the
       write after the step.

What the models leave out
-------------------------

- A line stands for one page, so the merge of a page into a line is not
  checked. A conversion sends one copy command per line, not four. Trims are
  not modelled apart from writes.
- PLRU is not modelled. The victim is any valid way when none is invalid.
- One set only. The set compare of the WB forwarding always matches.
- The pipeline model has one eviction entry, where the design has two, and
  the map write of the conversion to conventional shares the write channels
  with it. The message model has both entries.
- The pipeline model converts one line in each direction. Converting to
  conventional it has one start state and no requests to line 1. Its zone has
  one page, so only the first write or append succeeds and the write pointer
  never crosses a line.
- Zone resets, zone finishes, the open-zone table, the init sweep and
  resets are left out. The pipeline model has no FLUSH, and the message
  model has only its line sweep. The write-pointer loop is one pointer that
  ZL reads and advances.
- AXI error responses to owed beats and failed entries are left out. An
  error response appears only on a beat that has no response outstanding.
  ``axi_arready``,
  ``axi_awready`` and ``axi_wready`` are high, so their delays count as
  part of the R and B delays.
- The egress and its credits are left out. Six credits exceed the four
  results that the model can have in flight, so the credit check never
  stops ZR.
- The skid buffer and IN are folded into the host, which offers a request
  to the ZR register each cycle.
- The message model checks one stray beat per run, and the pipeline model
  has none. The timing of the check is therefore not modelled: a beat at
  the edge of its own AR or W handshake, a B between its AW and W, a
  second B in the cycle after the first, and ``axi_rready`` low in the cycle after every accepted beat.
  Beats after a core reset and during the init sweep are left out with the
  resets.
- The message model's DRAM takes a write as soon as the AW and W are sent,
  so a B taken early leaves no time in which a read can overtake the write.
  The overtaking that the interface specification gives for a second B
  after a newer write is not shown. A line stands for one page, so the wrong
  PPAs of a stray fill never reach DRAM through a write-back of the other
  pages of the line either.
- Every descriptor read is granted, and the end's descriptor write takes
  its shortest time. The descriptor write that opens the zone at its first
  append is left out, and only the end writes a descriptor while ZR issues
  nothing.

Of the flush, the message model leaves out:

- the pointer sweep, with its descriptor writes and the cycles that
  zone-path requests take from it
- the place of the steps in the pipeline. A step is one move on its way,
  not an operation that passes ZR, CR, CC and WB in order with the
  requests, behind fills, replays and conversion operations, at one step
  every two cycles. A request that passed ZR before a step can therefore
  meet the way after it. In the design that happens to a request that
  passes ZR after the step, which the model would hold at ZR on the
  eviction entry.
- the WB forwarding into and out of a step, and the hold in ZD while CC may
  write, so a step that meets a write or a fill of its way in the cycles
  around CC is not modelled
- CTRL and STATUS: a refused FLUSH, FLUSH_BUSY, IDLE beyond the wait for
  write-backs at the start, and ENABLE at 0 during a flush
- a second flush in one run, and the sets and ways beyond the model's one
  way, so each flush has one step

The pipeline model has no flush. The directed flush bench
(``tb/ftl_flush_enable_tb.sv``) covers the case of the L6 counterexample.
The random flush bench (``tb/ftl_flush_stress_tb.sv``) puts requests one
cycle behind a step, forwards writes into steps and fills ways that a step
has just written back, with conversions and resets in some runs. The
testbench checks the refusals of FLUSH with IDLE 0 only. Neither model has
the open-zone table, so the pointer sweep is left to the testbench, whose
FLUSH run sends appends that fill their zones and ZONE_CMD writes while the
sweep runs. An append or write that moves a pointer without filling its zone
during the pointer sweep is taken from the RTL alone.

Decisions
---------

Writing the pipeline model against the RTL needed these decisions:

- A request completes at CC or ZL, where its result enters the egress in
  pipeline order. Order is checked there.
- A request that completes with an error (ZONE_BUSY for a write of the zone
  under conversion, WRITE_POINTER or ZONE_STATE for a write of a sequential
  zone whose page is written) changes no mapping and is not ordered with its
  line.
- Without ``FIX_M2`` the entry is freed as the replay enters the side
  register, and its successors are released at once, as a completion would
  release them.
- Without ``FIX_S4`` an operation that reads the banks in a WB cycle sees
  every way as it was before that write, which is what the kit's macro
  gives on a one-set bank.
- The reservation invariant allows for the relocation lookup. While the
  lookup waits for its result or holds an entry, the free entries may equal
  the requests that need one.
- DRAM takes an eviction's write when its B returns, so a read answered
  before then sees the old line. It takes the map write of the conversion to
  conventional in the same way.
- The direction of the conversion is a constant, and make builds one model
  for each. Built as one model with a start state for each direction, both
  took 283 s together, because the liveness check runs on one thread, visits
  every input of the clock rule in every state, and the map write's B made
  the inputs half as many again in both directions.
- A write of line 0 on the zone path stands for a sequential write or an
  append, which the write-pointer loop treats alike while both write page 0.
  The zone has one page, so a later one fails with ZONE_STATE, an error
  completion. Once the zone is conventional the same write is a
  conventional write of page 0.
- Converting to conventional, line 0 starts with a dirty cached copy of an
  old mapping. Firmware leaves one when it writes a sequential descriptor
  over a conventional zone whose line is cached dirty, and the interface
  note lets the lines below RELOC_LINES hold any mapping before the start.
  A conversion to sequential leaves one of all ones on each trimmed line
  beyond its RELOC_LINES. The copy gives the invalidate something to drop
  and a fill something stale to evict.
- The zone query takes the write pointer in ZL, after every write and
  append ahead of it has moved it, which is what the loop's bypass gives
  the query in the RTL.

Adding the stray beats to the message model needed these decisions:

- Outstanding is read from the model's own state. The fill of an entry is
  outstanding once DRAM has served its AR. An eviction entry or the map
  write is outstanding once DRAM has taken its write. The earlier state, in
  which the AR or AW waits, stands for a request not yet handshaken.
- Every beat, owed or not, passes through the same handling of R and of B,
  and the check that a stray changed nothing compares the whole of the
  block's state before and after it.
- A beat that is taken in place of its response fills its line with the
  data of the other line, as a beat of an earlier read would carry. That
  line is marked for the rest of the run, even after a write replaces the
  page, because in the design a write replaces one page of four.
- The DRAM may send the stray beat from every state, so a state without a
  move is only reached once the beat is spent. A deadlock trace of the
  message model therefore contains the stray beat.

Adding the flush to the message model needed these decisions:

- Without ``FIX_L6`` a step leaves its line clean with the write-back still
  outstanding. The releases before ``euonymus_ftl_832_lp_f3`` do exactly
  that, and it loses nothing by itself, so a clean line is compared with its
  copy on the way to DRAM. In the pipeline model's form the check would stop
  at the step instead of at the lost write.
- An eviction used to be pushed only when no entry held its line. With one
  entry that never mattered, and with two it would drop the second
  write-back, so the push takes the lowest free entry without comparing
  lines, as the design does.
- A line pushed while an entry still holds it marks that entry stale. The
  mark serves the data property only, and no move reads it.
- A state without a move is reached only once the flush has run, so a
  deadlock trace of the message model also contains a flush.

Where the RTL goes beyond the model
-----------------------------------

These are the places, found while each rule was compared with the RTL,
where the RTL does something that the pipeline model cannot show:

- The WB forwarding compares the set of the operation entering CC with the
  operation leaving it, even when CC is empty. WB is then empty too, so
  nothing is forwarded, but a one-set model cannot show it.
- The zone query takes base and write pointer from the open-zone entry that
  ZW registered, from ZL's own result of the cycle before when ZL holds an
  operation of the same zone, or from the descriptor when the zone has no
  entry. The model keeps one pointer. That matches because ZL is the only
  stage that moves it, and the same-zone flag covers the one cycle between
  the lookup and that move.
- The eviction wait and the drain compare both eviction entries, and the
  map write waits behind both for the write channels. The map write covers
  four pages, all ones at or above the write pointer, and the end frees the
  zone's open-zone entry. The model has one entry, one page and no table.
- The claim's release clears the claim wait of every entry, and the next
  line's claim follows two cycles later. The model converts one line.
- The entry choice (holds the highest free entry, misses the lowest) and
  the lowest-index replay keep order in cases that a larger table can
  break, as M1 shows. The model has three entries.
