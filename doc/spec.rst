Euonymus-FTL specification
==========================

Euonymus-FTL is the only logical-to-physical translator of an NVMe SSD
controller that serves conventional and zoned namespaces on one drive. It
accepts one 4 KiB page request a cycle from the front end and reads the zone
descriptor of every request. Pages of conventional zones are looked up in a
four-way page-map cache whose misses and dirty lines go to the map DRAM over
AXI4. Pages of sequential zones get their address from the zone base and write
pointer, and the write pointer is checked or advanced. A relocation engine
converts one zone at a time between the two map types while traffic goes on,
and a hazard tracker holds every request that meets the engine or a pending
map update.

The block is implemented flat as one level, ``euonymus_ftl``, in ASAP7 at
800 MHz. Its planned size is about 33,000 cells with the miss table at 24
entries (synthesis gives 33,073), with a ceiling of 66,000. At that size and
with ten macros a flat layout routes quickly, so a hardened partition would
gain nothing.

Release 1.0 has two revisions on the same RTL, ``euonymus_ftl`` at 800 MHz
and ``euonymus_ftl_832``, a timing ECO of it at 832 MHz (see `Repair target
and Vt mix`_). Release 1.1 adds ``euonymus_ftl_832_f1`` at 832 MHz, whose
RTL adds the check of AXI response IDs (see `Response ID check`_).
Everything else in this document holds for all three.

What is seen at the ports and registers is given in *Euonymus-FTL interface*,
called the interface note below. This document gives the structure behind it
and the sizes, margins and rules that the RTL, the layout and the testbench
are built to. A number or rule that the interface note gives is not repeated
here.


Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func period
     - shift period
     - logic
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - everything except the register half of the crossing
   * - ``reg_clk``
     - 5.0 ns
     - 10 ns
     - register half of the crossing and its synchronizers

``clk`` is the map DRAM's DFI clock, so fills cross no clock domain.
``reg_clk`` is asynchronous to it. The two modes are ``func`` and ``shift``.
In ``shift`` both clock ports are driven at the shift period and ``scan_en``
is 1. Full scan uses 16 chains, stitched by clock branch and location after
global placement.
A chain never mixes the two clocks and never ends on the first stage of a
synchronizer.

Every clock gate is an ``ftl_clock_gate`` (an integrated clock gate whose test
enable is ``scan_en``). Register groups that share one write enable are gated:
miss-table entries, open-zone table entries, the namespace table, the
relocation registers, the AXI data registers and the holding registers of the
register crossing. That makes 72 gates at ``MISS_DEPTH`` 16, and neither clock
has a gate at its root. Synthesis may infer more gates of the same cell.
In the low-power stepping every SRAM wrapper also clocks its macro through
one, enabled by ``ce`` and with its test enable tied low, and the register
file's configuration registers and the tag sweep counter are gated too
(*Power of the low-power stepping*).

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

ASAP7 scan flip-flops have no asynchronous reset, so every flip-flop in the
block has a synchronous reset or none. Each raw reset is brought into each
domain by its own ``ftl_reset_sync`` (two flip-flops, active-high output):

.. list-table::
   :header-rows: 1

   * - instance input
     - clock
     - resets
   * - ``rst_n``
     - ``clk``
     - the core, and the core half of the crossing
   * - ``rst_n``
     - ``reg_clk``
     - the register half of the crossing
   * - ``reg_rst_n``
     - ``reg_clk``
     - the register half of the crossing
   * - ``reg_rst_n``
     - ``clk``
     - the core half of the crossing

The register half is therefore reset while either reset is asserted, and so
is the core half. The crossing's holding registers (address, write data and
read data) have no reset, because they are only read while the handshake says
they are stable. Control flip-flops, valid bits, counters and every register
of the register map are reset. Datapath registers of the pipeline
and its tables (stage records, entry payloads, queue words) are not.

AXI4 wants ARVALID, AWVALID and WVALID low from the assertion of the reset
(AMBA AXI4, A3.1.2), and the synchronized core reset clears their registers
only up to three ``clk`` edges later. ``euonymus_ftl`` therefore masks the
three ports with the raw ``rst_n``, the only path from a raw reset to an
output. The registers are zero long before ``rst_n`` rises, so the release
never shows at the ports.

A gated register group that holds a reset flip-flop must see the reset. The
enable of its ``ftl_clock_gate`` is therefore forced high while its domain's
reset is asserted. Without this a valid bit in the namespace table or a
miss-table entry would keep its value through a core reset.

Each reset alone and together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone clears every core control register, the miss table, the
eviction buffer, the fill register, the open-zone table, the allocator, the
namespace table, the relocation engine and both halves of the crossing. The
descriptor banks keep their contents and the tag banks are swept after the
release (see `FLUSH, ENABLE, init sweep and IDLE`_). The DRAM controller
is reset with the core, so no AXI transaction survives on either side.

A register reset alone clears both halves of the crossing and nothing else.
The core keeps its registers and its traffic. A register access that the core
half had already performed keeps its effect and its acknowledge is lost. One
that it had not yet seen is not performed.

Both resets together act as a core reset. In every case the port-level
effect is the one in the interface note (section Reset).

The crossing carries one request level from ``reg_clk`` to ``clk`` and one
acknowledge level back, each through an ``ftl_sync``. The register half keeps
no memory of an acknowledged access once it is reset, so ``csr_ack`` falls
during a core reset even while ``csr_req`` is still high. A ``csr_req`` that is
high when the crossing leaves reset, after a reset of either kind, is taken as
a new request and performed once. After a register reset alone the host must
therefore have dropped ``csr_req``, or an access in progress is performed a
second time.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The synchronous resets need both clocks running, which the interface note
guarantees. A two-flip-flop synchronizer may miss the edge nearest each end of
the pulse, so it asserts its output within three cycles of its clock and a
pulse of *n* cycles of that clock gives at least *n* − 2 asserted cycles.

Every reset flip-flop in the core is cleared by one asserted ``clk`` cycle,
and the pipelines hold no state that needs more (their valids are reset and
the macros need no reset). The register half likewise needs one asserted
``reg_clk`` cycle.

The handshake sets the length. When the core half leaves reset it must see
the request level already cleared by the register half, or a request from
before the reset crosses a second time. The register half is cleared at the
latest four ``reg_clk`` cycles (20 ns) after the assertion, three for its
synchronizer and one for the reset edge. The core half leaves reset at the
earliest one ``clk`` cycle after the release. A pulse must therefore last at
least 20 ns minus 1.25 ns, which is four ``reg_clk`` cycles. The opposite
order needs less, because the core half always leaves reset first and sees
the register half still in reset.

The minimum of eight ``reg_clk`` cycles in the interface note doubles this.
It gives every ``reg_clk`` synchronizer at least six asserted cycles and every
``clk`` synchronizer at least 30. When the clocks run at the shift period the
same eight ``reg_clk`` cycles apply. In ``shift`` the scan flip-flops take
their scan input, so a reset has no effect while ``scan_en`` is 1.


Data formats
------------

The request, the translated request, the status codes, the zone descriptor
and the map line in DRAM are given in the interface note. The block adds
these internal formats:

.. list-table::
   :header-rows: 1

   * - name
     - bits
     - content
   * - GPN
     - 30
     - zone (29:18) and page offset (17:0), formed in IN
   * - line key
     - 28
     - ``GPN[29:2]``, the hazard key of a page request on either path
   * - set index
     - 8
     - ``GPN[9:2]``
   * - page in line
     - 2
     - ``GPN[1:0]``
   * - tag word
     - 32
     - tag ``GPN[29:10]`` (19:0), valid (20), dirty (21), zero above

The PLRU state is three bits a set, held in flip-flops (768 in all).


Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - ingress
     - ``ftl_ingress``
     - skid buffer on ``fe_*``, decode, namespace lookup, range check, GPN
   * - zone descriptors
     - ``ftl_zone_desc``
     - two descriptor banks (even and odd zones), write queue, parity
   * - dispatcher
     - ``ftl_dispatch``
     - path choice, statuses known at ZD, bank slot hold, descriptor re-read
   * - hazard tracker
     - ``ftl_hazard``
     - issue at ZR, compare, holds, reservation
   * - page-map cache
     - ``ftl_map_cache``
     - tag and data banks, hit and miss, forwarding, PLRU, fills, marks,
       flush sequence, init sweep
   * - miss table
     - ``ftl_miss_table``
     - ``MISS_DEPTH`` entries, line chains, replay choice, AXI read requests
   * - zone map
     - ``ftl_zone_map``
     - open-zone table and the write-pointer loop
   * - allocator
     - ``ftl_alloc``
     - next PPA for conventional writes, free-superblock queue
   * - relocation
     - ``ftl_reloc``
     - one zone's conversion behind a cursor
   * - AXI manager
     - ``ftl_axi``
     - AR and R, fill register, eviction buffer, AW, W and B
   * - egress
     - ``ftl_egress``
     - CC register, ``be_*`` register, FIFO and credits
   * - registers
     - ``ftl_csr``, ``ftl_csr_cdc``
     - register file in the core domain, crossing from ``reg_clk``

The wrappers are ``ftl_sram_256x128``, ``ftl_sram_256x32``,
``ftl_sram_2048x39``, ``ftl_clock_gate``, ``ftl_sync`` and
``ftl_reset_sync``.

Stages
~~~~~~

Edges are counted from the edge that accepts a request into the skid buffer
(edge 0). Each stage's register is loaded at the edge in the second column.

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - cache path
     - zone path
   * - IN
     - 1
     - decode, namespace lookup, range check, GPN
     - same
   * - ZR
     - 2
     - issue, descriptor bank read, hazard compare, reservation, hold
     - same
   * - ZD
     - 3
     - descriptor registered, parity check, path choice, early statuses
     - same
   * - CR / ZW
     - 4
     - the four tag and four data banks are read at the set index
     - open-zone lookup registered
   * - CC / ZL
     - 5
     - tag compare, way and page select, forwarding, write merge, miss
     - write-pointer loop, PPA formed
   * - OUT
     - 6
     - ``be_*`` register loaded
     - same
   * - WB
     - 6
     - merged line and tag word written (writes, trims and bank operations)
     - none

The results of CC and ZL are registered at edge 5 in the CC register of the
egress, and a write-type operation also loads the WB register of the cache.
WB writes the banks in the next cycle, while the result moves on to the
``be_*`` register. The ``be_*`` register loads straight from the CC register
whenever the egress FIFO is empty. It stands at the east edge, and that cycle
carries the result across the die. ``be_valid`` is then sampled high at edge
7, which is exactly the latency limit. A register of any kind added between
CC or ZL and the port breaks that limit.

The limit therefore holds for a request that waits nowhere. A request is one
cycle later for each cycle that it spends in the IN register while ZR issues
from the side register, while no miss-table entry or egress credit is free
for it, or while a zone operation drains, and for each cycle that it waits in
ZD. Every operation waits in ZD, on either path, while the operation in CC
may write the banks (see `Bank schedule`_). A request accepted two cycles
after a conventional write is therefore sampled at edge 8. The latency
figures are measured in phases of read hits alone and of zone-mapped requests
alone.

The path is chosen in ZD. Conventional pages, and pages of the zone under
conversion on the conventional side of the cursor, take the cache path.
Sequential pages take the zone path. A request whose status is known in ZD
(RANGE, INVALID, DESC_PARITY, ZONE_BUSY) takes the zone path as a bubble and
carries its status to OUT. A request that waits in ZD reads its descriptor
again in every cycle that it waits, and the path is chosen from the word read
in the cycle before it leaves. A read that a descriptor write or a ZONE_CMD
read takes from it costs one more cycle. Every request therefore reaches ZL
at most three cycles after the descriptor read that it uses.

Stages of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~

``euonymus_ftl_938`` keeps every stage and edge of the table above, so a hit
and a zone-mapped translation are still sampled at edge 7 and the
write-pointer loop stays in ZL. Its one change of timing lies on the map
DRAM's response side. For an R or B beat accepted at edge *a*:

.. list-table::
   :header-rows: 1

   * - edge or cycle
     - ``euonymus_ftl_832_lp_f3``
     - ``euonymus_ftl_938``
   * - edge *a*
     - beat loaded, ID compared as it arrives, ``fill_full`` or ``b_valid``
       set for a response, ERROR.STRAY set for a stray beat
     - beat loaded with a copy of the outstanding reads or writes of its
       cycle, ``fill_loaded`` or ``b_beat`` set
   * - cycle *a* to *a* + 1
     - ``fill_valid`` or ``fill_error_valid`` offered to the miss table,
       eviction entry or relocation writer released
     - ID compared with the copy, then as the flush fix; ``stray_event``
       raised for a stray beat and ERROR.STRAY formed from it
   * - edge *a* + 1
     - the fill can be taken (``fill_take``), a stray R beat leaves nothing
     - the same, and ``fill_loaded`` cleared for a stray beat

Issue at ZR
~~~~~~~~~~~

ZR is the only point at which work enters the pipeline. New requests come
from the IN register. Everything else waits in one side register, which is
loaded from these sources in this order of priority:

1. the fill register, with a map line from DRAM
2. a ready miss-table entry (see `Replay`_)
3. the relocation engine (query, lookup, copy command, invalidate, end)
4. the flush sequence

The side register issues ahead of the IN register whenever it can. A new
request that waits for a miss-table entry therefore never blocks a replay,
and a replay needs no new entry. ZR issues nothing while a zone operation
drains (see `Keys and holds`_). ZR reads the descriptor for the side register
when it expects that operation to issue, and for the new request otherwise.
A wrong guess costs ZD one re-read cycle.

Bank schedule
~~~~~~~~~~~~~

Each bank has one port. An operation that writes the banks (write, trim,
fill, invalidate, flush step) is in CC at cycle *c* and writes at *c* + 1
from the WB register. The dispatcher holds every operation in ZD while the
operation in CC may write, so nothing reads the banks in a WB cycle. Reads
run one a cycle. Two conventional writes can follow each other into CR and
then hold ZD for two cycles, so writes average one every two cycles.

A lookup in CC at cycle *c* takes, per way, the line and tag word from the WB
register when the operation there writes the same set and way. That
operation entered CR one cycle ahead of the lookup, and its write falls after
the lookup's bank read. An operation two cycles ahead would write in the
lookup's CR cycle, which the hold in ZD prevents, and one three or more
cycles ahead has written the banks. This covers every distance, so writes to
a cached line are never holds. The PLRU update is written one cycle after CC
and bypassed to an operation of the same set that reaches CC in that cycle.

The wrappers follow the kit macros: read data appears after the edge that
samples ``ce`` with ``we`` low, a write cycle leaves the old word on the
output, and the output is unknown after a cycle with ``ce`` low. No stage
uses read data unless the previous cycle was a read of that bank.


Hazard tracker
--------------

Keys and holds
~~~~~~~~~~~~~~

A page request on either path is keyed by its line key. In ZR a new request
is compared with:

- every valid miss-table entry (primaries, held and failed entries, a
  relocation lookup)
- the line that the relocation engine has claimed

A match holds the request. It takes a miss-table entry marked held, joins the
chain of its line (see `Replay`_) and leaves the pipeline. A request that
must be held waits in ZR instead while a request of its line is in ZD, CR or
CC (see `Protocol decisions`_). The eviction buffer is not compared at ZR.
A request whose line is being written back misses at CC and is held there
(see `Miss table`_). Operations from the side register are not compared.

Zone reset and zone finish are keyed by their zone, which is compared with
bits 27:16 of the line key of every valid entry and of every request in ZD,
CR and CC. A zone operation waits in ZR while any of them matches, so it
completes after every request of its zone that came before it. A zone
operation and the relocation engine's end then drain. From their issue at ZR
until their descriptor write has left the write queue, ZR issues nothing.
Zone operations are rare, so all traffic stalls rather than only that
zone's.

Reservation
~~~~~~~~~~~

Let *F* be the free miss-table entries and *P* the operations that may still
need one at CC. These are the requests without an entry in ZD, and the
cache-path requests without an entry and relocation lookups in CR and CC. A
new request passes ZR, or is held there, only while *F* > *P* + 1. Otherwise
it waits in the IN register. A relocation lookup without an entry issues
while *F* > *P*. A replay keeps its own entry and needs no other.

Derivation. *F* − *P* ≥ 1 holds at every edge while no relocation
lookup holds an entry:

- a new request passes or is held only from *F* − *P* ≥ 2, and either way
  *F* − *P* falls by exactly one
- a miss at CC takes an entry and leaves *P*, so *F* − *P* is unchanged
- a hit, a zone-path choice, a status known in ZD and a completion that
  frees an entry each leave *F* − *P* or raise it
- a replay that misses again takes its own entry back and changes neither

Every request that reaches CC therefore finds an entry, and one entry is
left for the relocation engine's lookup, which may take the last one. While
it holds that entry *F* − *P* ≥ 0, so requests already past ZR still find
entries. The check compares the free count, kept in a register, with the sum
of three stage flags.

Replay
~~~~~~

The entries of one line form a chain in arrival order. Each entry records
its predecessor on the line, and the last entry of the line carries a tail
bit. A request held at ZR joins behind the tail. An entry made at CC joins
behind the entry that marked it, or starts a chain. An entry is freed when
its request completes, whether it hits at CC, leaves the zone path or leaves
with an error status.

.. list-table::
   :header-rows: 1

   * - entry
     - made by
     - ready when
   * - primary
     - an unmarked miss at CC
     - its fill has passed CC
   * - held on an eviction entry
     - an unmarked miss at CC on a line in the eviction buffer
     - that entry's write response has returned
   * - held behind another entry
     - a hold at ZR, or a marked request at CC
     - its predecessor has completed
   * - held on the claim
     - a hold at ZR on the claimed line
     - the claim is released and its predecessor has completed
   * - failed
     - an error response on its fill, or on the fill of the primary that it
       joined at CC
     - at once

Only the first entry of a chain can be ready, so at most one entry per line
is ready and the lowest ready index replays first. A replay passes ZR without
a compare, reads the descriptor and the cursor again, and takes its path
afresh. A replay that misses again at CC, or finds its line in the eviction
buffer, takes its own entry back and keeps its place in the chain.

The replay choice is registered, so an entry replays one cycle after it
becomes ready. A request of a line whose last entry completed in the cycle
before is held with no predecessor and replays at once. A descriptor write
spends one cycle in a register ahead of the write queue, and every wait on
a descriptor write counts that cycle.

Ordering
~~~~~~~~

The outcome where requests meet is fixed in the interface note (section
Ordering). The block meets it as follows:

- From ZR to OUT the pipeline keeps its order, and the egress keeps it too.
- Requests of one line leave in arrival order by the rules in
  `Protocol decisions`_.
- A hit passes a miss on another line, so order across lines is free.
- Zone operations drain, and the write-pointer loop handles one zone's writes
  and appends in order.


Miss table
----------

The miss table has ``MISS_DEPTH`` entries. Each holds its state, its
predecessor and tail bit, whether it waits on the claim or on an eviction
entry, an error bit, and the whole request as it left IN, so that it can
replay through ZR. The request fields dominate, which is why ``MISS_DEPTH``
moves the cell count more than any other parameter. A hold at ZR takes the
highest free entry and an entry made at CC the lowest, so both can be taken
in one cycle.

.. list-table::
   :header-rows: 1

   * - state
     - entry
   * - ``S_FREE``
     - free
   * - ``S_HELD``
     - held behind another entry, on an eviction entry or on the claim
   * - ``S_FETCH``
     - primary whose line read is not yet sent
   * - ``S_READ``
     - primary whose line read is sent
   * - ``S_READY``
     - filled or failed, ready to replay
   * - ``S_FLIGHT``
     - replay in the pipeline

``S_READ`` begins at the edge that loads the entry's read into the miss
table's AR register. It ends at the edge that ends the fill's CC cycle, or
at the edge after an error response has been accepted into the fill
register.

A request that reaches CC marked, or that misses, takes an entry (a replay
takes its own back) and returns its egress credit. A marked request joins the chain behind the entry that
marked it, even on a hit. An unmarked miss is compared with the eviction
buffer, which holds a victim from the edge after the fill's CC. A match holds
the request on that eviction entry, and it replays after the write response,
because AXI does not order a read behind a write with another ID. Else the
request becomes a primary and its AXI read is sent with the entry index as
its ID. The younger requests of the line that are already past ZR are marked
at this point, so one line never has two primaries and CC needs no compare
with the primaries.

An AXI error response on a fill caches nothing and marks failed the primary
and the requests that joined its chain at CC while its read was outstanding.
A failed entry takes a ZR slot like a replay, is neither compared nor looked
up, and leaves through OUT with DRAM_ERROR. It therefore completes with that
status whatever the cursor has done since. A request held at ZR behind a
failed entry replays normally once it is ready, and misses again.

``MISS_DEPTH`` is planned at 16 and may be set from 9 to 24 once synthesis
gives the area. One entry is kept for relocation, so host traffic has
``MISS_DEPTH`` − 1 reads outstanding at most, and the sign-off goal of eight
outstanding reads needs at least 9. An entry stays busy from its miss to its
completion, so in steady streaming about ``MISS_DEPTH`` − 3 reads are
outstanding and the rest are filled and wait to replay. The limit is reached
by a burst of misses from idle.


Fills, victims and eviction buffer
----------------------------------

The R beat of a fill is held in the fill register, and ``axi_rready`` is low
while that register is full and in the cycle after every accepted beat. The
fill issues from the side register with the highest priority, when an
eviction entry is free beyond those that fills and flush steps already in
ZD, CR and CC may take. In CR it reads the tag words and lines of the set.
In CC it picks the victim:

- an invalid way first
- else the PLRU way

No way is excluded. A write to the set that is in WB when the fill reaches CC
is forwarded (see `Bank schedule`_), so the fill sees its merged line and
dirty bit and evicts them with the way. A dirty victim moves into an eviction
entry with its line and address. In WB the fill writes the new line and its
tag word (valid, clean) and the PLRU state is updated. The fill register sits
at the centre of the data banks and drives the write data of all four, with
only the victim's write enable high. The primary becomes ready after the
fill's CC. The fill register is free again after that CC, so fills enter
about one every six cycles.

The eviction buffer has two entries. Each raises its AW and its W beat in
the same cycle, keeps each valid until its own handshake, and waits for the
write response, which frees it. A subordinate may wait for both valids
before either ready (AMBA AXI4, A3.3.1), so the W beat never waits for the
AW handshake. The relocation engine's map writes use the same write channels.
FLUSH uses the same entries.

Response ID check
~~~~~~~~~~~~~~~~~

``euonymus_ftl_832_f1`` takes an R or B beat as a response only when its ID
has a response outstanding. Release 1.0 takes every beat as the response for
its ID. The outcome at the ports of both is given in the interface note
(sections Response IDs and Response IDs in release 1.0).

``ftl_axi`` makes the check at the edge that accepts the beat, on the ID as
it arrives (``axi_rid``, ``axi_bid``), and compares it with registers only:

.. list-table::
   :header-rows: 1

   * - ID
     - outstanding while
   * - read *n* below ``MISS_DEPTH``
     - entry *n* is in ``S_READ``, and *n* is neither in the miss table's AR
       register (``ar_valid``, ``ar_entry``) nor in the AR channel register
       (``axi_arvalid``, ``axi_arid``)
   * - read ``MISS_DEPTH`` to 31
     - never
   * - write 16 + *e* (eviction entry *e*)
     - the entry is valid and sent (``ev_valid``, ``ev_sent``), the writer
       is not still offering its AW or W beat (``axi_awvalid`` or
       ``axi_wvalid`` with ``axi_awid``), and the registered B beat of the
       previous cycle (``b_valid``, ``b_id``) does not carry its ID
   * - write 18 (relocation writer)
     - ``reloc_sent``, with the same two conditions
   * - other write IDs
     - never

The registered B beat must be excluded because it frees its writer one
cycle after the accepting edge, and ``axi_bready`` stays high, so a second B
beat can be accepted in that cycle. A read needs no such term, because
``axi_rready`` is low from the accepting edge until the entry has left
``S_READ``. The miss table gives its ``S_READ`` vector to ``ftl_axi`` as
``entry_read``.

``fill_full`` is set only by an accepted R beat whose ID is outstanding, and
``b_valid`` only by an accepted B beat whose ID is outstanding. A beat that
fails the check still loads the fill register's data, ID and response, or
``b_id`` and ``b_resp``, which are read only while ``fill_full`` or
``b_valid`` is set. ``fill_valid``, ``fill_error_valid``, the eviction
release, ``reloc_write_done`` and ``error_event`` come from those two flags
as in release 1.0. A dropped beat therefore reaches none of the miss table,
the map cache, the relocation engine and ERROR.AXI. A beat that fails the
check raises ``stray_event`` in its accepting cycle, and ``ftl_csr`` holds it
in ERROR.STRAY. That flip-flop is set, cleared and reset like the other
ERROR bits. It is the only new flip-flop, and the check stores no other
state.

The check sits on the port side of the response registers. Made in the next
cycle on the registered read ID, it would put a 24:1 select in series with
``fill_valid`` and ``fill_error_valid`` into the miss table, the map cache
and the replay choice, and change many endpoints for the ECO. At the port it
adds a 32:1 select of a vector built from registers and one gate into the D
input of ``fill_full``, a compare of ``axi_bid`` into that of ``b_valid``,
and the OR into ERROR.STRAY. The ``fill_valid`` and ``fill_error_valid``
paths are left as they are.

In the speed grade ``euonymus_ftl_938`` this select put ``axi_rid`` 3 ps
inside a 386 ps budget (``runs/speed_grade_trial.rst``), so the check moves
behind the response registers there:

- Every accepted R beat sets ``fill_loaded`` and loads, on the read gate's
  clock, ``read_outstanding_q`` with the outstanding read vector of that
  cycle beside ``read_id``. ``fill_full`` is ``fill_loaded`` and
  ``read_outstanding_q[read_id]``, so it rises in the cycle after the
  accepting edge for a response, as before, and never for a stray beat.
  ``fill_stray``, its complement, clears ``fill_loaded`` at the next edge.
  ``idle`` and ``axi_rready`` read ``fill_full``, so neither sees a stray
  beat.
- Every accepted B beat sets ``b_beat`` and loads ``b_id``, ``b_resp`` and
  ``write_outstanding_q``, the outstanding write vector of that cycle.
  ``b_valid`` is ``b_beat`` and the bit of ``write_outstanding_q`` that
  ``b_id`` selects (0 for IDs other than 16 to 18), so the release and
  ``reloc_write_done`` come in the cycle after the accepting edge, as
  before.
- ``stray_event`` is ``fill_stray`` or ``b_beat`` without a response, one
  cycle after the accepting edge. ``ftl_csr`` keeps ERROR.STRAY of the
  cycle before (``error_stray_last``) and whether that cycle cleared it
  (``stray_clear_last``), and forms the bit as ``stray_event`` or
  ``error_stray_last`` and not ``stray_clear_last``. That is the value that
  a register set at the accepting edge would hold, in every cycle, reset
  included.

The select into ``fill_valid`` and ``fill_error_valid`` that the 832 MHz
revision avoided now starts at registers. Its worst path, from ``read_id``
into the hazard tracker's side register, keeps +105 ps at SS in the grade's
layout (design review G3, ``runs/speed_grade.rst``). The new flip-flops are ``read_outstanding_q`` (bits 24
to 31 stay 0), ``write_outstanding_q``, ``b_beat`` and the two of
``ftl_csr``, and they join the scan chains.


Zone path
---------

Descriptors
~~~~~~~~~~~

``ftl_zone_desc`` holds even zones in ``u_zone0`` and odd zones in
``u_zone1``. ZR reads the bank of the request's zone, and ZD reads it again
while a request waits there. Descriptor writes come from the zone map (open,
full, reset, finish), the relocation engine's end, FLUSH and a ZONE_CMD
write. They wait in a queue of two. The head of the queue takes its bank in
a cycle in which no read wants that bank, and at once when the queue is full,
so an opened or filled zone costs the requests behind it no cycle. The
open-zone table covers the zone until its write is done. A ZONE_CMD read
takes the next cycle of its bank ahead of the pipeline's reads. Parity is
computed on every write and checked in ZD.

Open-zone table
~~~~~~~~~~~~~~~

The open-zone table has 32 entries of zone, base, write pointer and state, in
flip-flops. ZW looks the request's zone up and registers the matching entry
and a flag that says whether ZL holds an operation on the same zone in that
cycle. A write or append to a zone that has no entry allocates one in ZL and
queues a descriptor write of state OPEN with the write pointer from before
the write. The table's write pointer wins over the descriptor's.

When a zone's write pointer reaches the end of the zone, its descriptor is
written FULL and the entry stays valid, marked retiring, until four cycles
after that write, unless a zone reset, finish or conversion of the zone
frees it first. A request that read the old descriptor is in ZL by then
(see `Stages`_) and still finds the entry. A write or append that opens
another zone in those cycles also still counts it, which the interface note
gives in cycles from acceptance. Zone reset and finish drain (see
`Keys and holds`_), write the descriptor and free the entry.

STATUS.OPEN_ZONES is the count of valid entries, registered each cycle. The
speed grade writes that count as a tree of pairwise sums of full adders,
with the same value in every cycle. Synthesis rebuilt the plain sum of the
earlier revisions as an adder tree of its own, and sign-off's equivalence
check left five of its six bits to 20,000 random cycles.

Write-pointer loop
~~~~~~~~~~~~~~~~~~

Back-to-back appends to one zone run one a cycle, so ZL is a single-cycle
loop. It takes the write pointer from the registered entry, or from its own
result of the previous cycle when the same-zone flag is set, checks it,
increments it and writes it back. It also forms the PPA ``{base, offset}``
and the status. The same-zone compare is made one stage early in ZW, so the
loop holds only a two-way multiplexer, the incrementer and compare, and the
entry write. An allocation in ZL counts as an update, so the request behind it
takes the new entry through the same bypass. A sequential write returns
``aux`` all ones, because it replaces no mapping.

Statuses are decided in this order, and the first that applies is returned:

.. list-table::
   :header-rows: 1

   * - stage
     - statuses
   * - IN
     - RANGE, then INVALID for opcodes 6 and 7
   * - ZD
     - DESC_PARITY, ZONE_BUSY, then INVALID for an opcode that the zone
       type does not take or an append whose offset is not 0
   * - ZL
     - ZONE_STATE, WRITE_POINTER, TOO_MANY_OPEN
   * - CC
     - NO_SPACE


Allocator
---------

``ftl_alloc`` holds the current superblock, the next page in it, and the
free-superblock queue that FREE_SB fills. A conventional write that hits at CC
takes ``{superblock, page}`` and the page advances. A used-up superblock is
replaced from the head of the queue by the write that needs it, which takes
page 0 of the new one, so a PPA is ready every cycle. A write that finds the
superblock used up and the queue empty completes with NO_SPACE as the
interface note describes. A write that misses takes no PPA until it hits on
its replay, so PPAs are handed out in CC order. ALLOC_POS reads all ones in
its superblock field until the first superblock is taken.

Superblock 0x3FFF is reserved, because its page 2^18 - 1 is the all-ones PPA
that the page map and the cache read as unmapped. ``ftl_csr`` refuses it
with ERROR.CFG as a FREE_SB push, as the base of a sequential descriptor
written by ZONE_CMD and as RELOC_DEST at the START of a conversion to
sequential, the three ways in which a superblock enters the block. Neither
the allocator nor ZL then ever forms the all-ones PPA.


Relocation engine
-----------------

START takes a snapshot of zone, direction, destination and line count. From
then on the dispatcher answers ZONE_BUSY to writes, appends, trims, zone
resets and zone finishes on that zone, and translates its reads by the cursor.
The cursor counts converted lines. A read whose line index (``GPN[17:2]``)
is below the cursor uses the new map type and one at or above it the old
type. A read of the claimed line is held at ZR. Converting to sequential, a
read below the cursor sees the zone as it will be when finished (base
RELOC_DEST, write pointer 4 × RELOC_LINES, state CLOSED). Converting to
conventional, a read at or above the cursor uses the descriptor and the
open-zone table, whose write pointer cannot move while every write to the
zone completes ZONE_BUSY.

A conversion to conventional first sends a zone query through the zone path.
It enters behind any write or append that passed ZR before START, and the
loop's bypass gives it their effect, so its base and write pointer are final.

Every operation of the engine issues from the side register at ZR.

Claim and drain
~~~~~~~~~~~~~~~

Each line is converted in three steps:

1. Claim. The line becomes a pending map update, and every new request to it
   is held at ZR on the claim.
2. Drain, by the drain rule in `Protocol decisions`_.
3. Convert, advance the cursor and release the claim. The requests held on the
   claim then replay through ZR and take the new path.

Sequential to conventional
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each line the engine issues an invalidate through CR, CC and WB. If the
tag hits, the tag word is written invalid and a dirty copy is dropped, because
the map line is rewritten next. The engine then waits again for any eviction
entry on the line. A fill of another line in the set may have evicted it
between the drain and the invalidate, and AXI does not order that write with
the engine's own. It then writes the four PPAs ``{base, offset}``, all ones at
or above the write pointer, to the map DRAM and advances the cursor when the
write response returns.

Conventional to sequential
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each line the engine issues one relocation lookup through CR and CC. It
follows the miss rules of a request and uses the kept miss-table entry on a
miss. The engine keeps the four PPAs of the line and issues four copy
commands at ZR, one at a time, each with its own egress credit (see
`Egress`_). It then issues the invalidate, which drops dirty data, and
advances the cursor when the invalidate has passed CC. The copy commands are
ahead of the invalidate in the pipeline, so a read that later takes the zone
path to a destination page leaves after that page's copy command.

End
~~~

After the last line the engine issues the end operation. It queues the
descriptor write given in the interface note, and a conversion to
conventional also frees the zone's open-zone entry. The end drains like a
zone operation (see `Keys and holds`_), and the busy flag clears when its
write has left the queue, so every request issued after that reads the new
descriptor.

The end operation enters the side register in the cycle in which the last
claim is released, and the requests held on that claim are ready to replay
one cycle later. They therefore replay after the end, with the busy flag
clear, and a write, append or trim among them completes against the zone's
new state. Requests held on the claim of an earlier line replay while the
conversion runs and complete ZONE_BUSY. When a fill or another replay takes
the side register in the release cycle, the held requests go ahead of the
end, because replays have priority, and complete ZONE_BUSY as well.

The engine starts its first step only after the init sweep. A core reset
during a conversion leaves the descriptor of the old type and the DRAM map
partly rewritten, and firmware starts the conversion again.


Protocol decisions
------------------

The protocol models (see `Protocol models`_) needed three decisions. Each is
stated here once, and the RTL is built to it.

Drain rule
~~~~~~~~~~

After claiming a line, the relocation engine converts it only when none of
these remains:

- a request or relocation lookup of the line in ZD, CR, CC or ZL
- a miss-table entry of the line that is not held on the claim
- an eviction entry of the line

Requests held on the claim wait for the engine and are left out, because
waiting for them deadlocks. Replays are not compared with the claim, so every
entry made before the claim replays, completes under the old map type and
leaves the drain. If a replay were held on the claim instead, an entry behind
it would wait for it and the drain for that entry, which deadlocks too. The
pipeline model checks this rule. Both models also check a variant in which
replays meet the claim at ZR and the drain waits only for the pipeline and
for fills of the line.

Error completions
~~~~~~~~~~~~~~~~~

A request that completes with a status other than OK or UNMAPPED changes no
mapping, write pointer or zone state, and its completion is not ordered
against the other requests of its line. RANGE and an invalid opcode are
decided in IN and never held, and a status decided in ZD leaves as a bubble,
possibly ahead of an older request of its line that waits in the miss table.

Same-line order through the miss table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requests to one line leave in arrival order. Three rules keep that order
while requests pass through the miss table:

- M1. A request that must be held at ZR waits there while a request of its
  line is in ZD, CR or CC, so that the older request takes its entry first.
- M2. An entry is freed only when its request completes. A replay that
  misses again, or finds its line in the eviction buffer, takes its own entry
  back and keeps its place in the chain.
- M3. When a request takes an entry at CC, every younger request of its line
  in ZR, ZD or CR is marked with that entry. A marked request enters the miss
  table at CC behind it, even on a hit. A mark orders a request only behind an
  entry that is still valid, so a request whose marking entry has completed
  is treated as unmarked. In this pipeline a marked request always misses
  at CC, because the fill of its line issues at ZR behind it, so the rule
  for a marked hit guards a case that cannot arise here. A mutant that
  removes it is therefore equivalent.


FLUSH, ENABLE, init sweep and IDLE
----------------------------------

After a core reset the init sweep writes a zero tag word to every set of all
four tag banks at once, one set a cycle, and clears the PLRU state.
STATUS.INIT_DONE then rises. The sweep writes the banks directly and owns them
while it runs. The project's own macro models write whole words, because the
kit's models OR each write into the old word and would never clear a bit.

``fe_req_ready`` stays low until INIT_DONE and ENABLE are both 1. Clearing
ENABLE stops acceptance, and requests already inside complete.

IDLE is 1 when the sweep is done and nothing is in flight: no request in IN
to WB, an empty miss table and eviction buffer, an empty fill register, no
AXI transfer outstanding, an empty egress, an empty descriptor write queue and
no conversion running. IDLE is 0 while the sweep runs, so a FLUSH written then
sets ERROR.CFG. A flush step on a set that is not yet swept would otherwise
write a random dirty line over a real map line.

FLUSH runs one bank operation for each set and way through ZR, CR, CC and WB.
A valid dirty way moves to the eviction buffer and its tag word is written
clean. In ``euonymus_ftl_832_lp_f3`` the tag word is written invalid
instead, so that a line with a write-back outstanding is never in the cache,
as after a fill's eviction. A miss on it then waits for the write response
through the eviction buffer's keys, and no second write of the line can be
sent before that response (design review, L6). Then each open-zone entry's
write pointer and state are written to its descriptor, a retiring entry as
FULL and the others as OPEN with the current pointer. These words are
written only in cycles in which ZL is empty, and they carry no retire flag,
so they never restart a retiring entry's count. FLUSH_BUSY clears when every
write response has returned and the descriptor write queue is empty.


Egress
------

Every result leaves through OUT, so the egress has one source and needs no
arbitration. A failed miss-table entry uses the ZR slot of its replay, and a
copy command is a relocation operation issued at ZR. Copy commands thus never
wait for a gap that a full-rate stream would not leave, and they never push a
result out of its place.

ZR issues against six credits. Every operation that will produce a result (a
new request, a replay or a copy command) takes one as it issues. A credit
returns when the back end takes a result, and when a request goes into the
miss table at CC. The five FIFO entries and the ``be_*`` register hold every
result that has a credit, so nothing overflows and ``be_ready`` drives no path
back into the pipeline. A credit taken by the issue at edge *t* is free
again for the issue at edge *t* + 6, so six credits sustain one result a cycle
while ``be_ready`` is high.

When the ``be_*`` register is refused, results go into the FIFO, which keeps
pipeline order. The ``be_*`` register loads from the CC register directly
only while the FIFO is empty.


Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - wrapper
     - macro
     - words x bits
     - size (um)
     - power for static drop
     - use
   * - ``u_data0`` to ``u_data3``
     - ``ftl_sram_256x128``
     - ``fakeram_256x128``
     - 256 x 128
     - 16.72 x 84.0
     - 2.5 mW each
     - map lines, one bank per way
   * - ``u_tag0`` to ``u_tag3``
     - ``ftl_sram_256x32``
     - ``fakeram7_256x32``
     - 256 x 32
     - 8.36 x 42.0
     - 0.8 mW each
     - tag words, one bank per way
   * - ``u_zone0``, ``u_zone1``
     - ``ftl_sram_2048x39``
     - ``fakeram7_2048x39``
     - 2048 x 39
     - 20.33 x 166.6
     - 3.0 mW each
     - zone descriptors, even and odd zones

The data and tag wrappers are instantiated in ``ftl_map_cache`` and the zone
wrappers in ``ftl_zone_desc``. Each wrapper holds its macro as ``u_macro``.
Every macro has its pins on its left edge on M4 and obstructs M1 to M4 only,
so M5 to M7 route over it.

The macros have typical Liberty only (218 ps clock to output, 50 ps setup and
hold). Timing through them takes a 10% derate at every corner, and
every figure that rests on their timing or power is an estimate.


Floorplan and clocking
----------------------

Outline
~~~~~~~

The outline is a 3:2 rectangle standing upright, its long side running north
to south, at 56% utilization of the area that macros and halos leave free.
The zone banks are 166.6 um tall and must stand upright unrotated, because
rotating them would put their M4 pins on a horizontal edge. A landscape
rectangle of the same area is about 144 um high and cannot hold them.

The first estimate, from Liberty look-ups, is about 8,000 um² of standard
cells. Halos are 2 um on a macro's pin edge, for pin access, and 1 um on its
other edges.

.. list-table::
   :header-rows: 1

   * - item
     - area (um²)
   * - data banks, 4 x 1,404.5
     - 5,617.9
   * - tag banks, 4 x 351.1
     - 1,404.5
   * - zone banks, 2 x 3,387.0
     - 6,774.0
   * - halos
     - 2,793.6
   * - free area, 8,000 / 0.56
     - 14,285.7
   * - core
     - 30,875.6

A core of 2:3 (width to height) with that area is about 144 x 215 um. The
hold buffers at the macro inputs and the scan flip-flops are part of the cell
area. The outline is fixed at RTL freeze from the measured cell area of that
netlist, by the same sum, and never grows afterwards.

Macros
~~~~~~

Macros are placed by the data flow. Orientations are R0 or MY only, so pins
stay on a vertical edge.

- The eight cache banks form one cluster around the hit logic, with their
  pin edges facing it, so the tag compare and way select sit at the macro
  pins. Data banks stand two high on each side of the hit logic, and the tag
  banks stand in columns beside them, two by two. Two data banks with their
  halos take about 172 um of the core's height, which leaves a band along
  the north edge for the AXI manager.
- Where a bank's pin edge faces the back of another bank, its pins escape into
  the channel between them and cross that bank on M5 to M7.
- The fill register sits at the centre of the data banks, because a fill
  drives the write port of all four.
- The zone banks stand near the west edge beside the dispatcher, with their
  pin edges facing east.
- The macros ask 50 ps of hold at each of their 824 inputs. Their clocks
  are taken from the tree ahead of the registers around them, so the inputs
  meet it with few hold buffers (8 in the metal fix). In the low-power
  stepping the clock passes the macro's gate and a buffer at its pin, and is
  taken from the branch that the timer puts 90 ps ahead of the registers'
  leaf, and no input needs a hold buffer. Each pin channel was sized for two to five
  buffers a pin, and now keeps that room for escapes.
- Edges without pins abut the core edge or another macro at the halo.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - count
   * - north
     - ``axi_*``
     - 686
   * - west
     - ``fe_*``
     - 130
   * - east
     - ``be_*``
     - 130
   * - south
     - ``csr_*``, clocks, resets, ``scan_*``
     - 120

The north edge carries about one pin every 0.21 um, so the AXI manager, its
data registers, the miss table and the eviction buffer sit along it. The
front-end pins share the west edge with the zone banks and stand south of
them, beside the ingress. The team's pin order is written out with the
hand-off views.

Clocks, power and layers
~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` tree balances the ten macro clock pins against the flip-flops,
with the clock gates inside the tree. The ``reg_clk`` tree serves the register
half of the crossing near the south edge. ``scan_en`` gets its own buffer
tree.

Signals route on M1 to M7. M8 and M9 carry only power. The grid has M1 and M2
rails, straps on M5, M6 and M7, and an M8 and M9 mesh with the block's power
pins on M9. The macros' M4 power pins are joined by M5 straps over each macro.
The block is flat, so the whole static-drop limit of 2% per rail is its own.
Static drop is held to 1.9% at 800 MHz, because the grid is frozen for the
832 MHz revision and logic power rises 4% there (1.9% x 1.04 = 1.98%).


Timing budgets
--------------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF. Timing uses
5% OCV (0.95 early, 1.05 late), 30 ps setup and 10 ps hold uncertainty, and
the macro derate above. Port budgets are referred to the mean clock arrival
at the port registers, so the tree's insertion delay is not charged to them.
They stay fixed in ps when the clock rises.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - external delay
     - left inside at 800 MHz
     - left inside at 832 MHz
     - left inside at 937.5 MHz
   * - ``fe_*``
     - west
     - 500 ps
     - 720 ps
     - 672 ps
     - 537 ps
   * - ``be_*``
     - east
     - 560 ps
     - 660 ps
     - 612 ps
     - 477 ps
   * - ``axi_*``
     - north
     - 650 ps
     - 570 ps
     - 522 ps
     - 387 ps
   * - ``csr_*``
     - south
     - 2 ns of ``reg_clk``
     - 2,970 ps
     - 2,970 ps
     - 2,970 ps
   * - ``scan_in``, ``scan_out`` (shift)
     - south
     - 4 ns of the shift clock
     - 5,970 ps
     - 5,970 ps
     - 5,970 ps

The inside figure is the period less the external delay and the setup
uncertainty. The minimum external delay is 0 ps. Each port path is one
flip-flop and its wire. The longest is ``axi_wready`` into the hold enables of
the 290 W register bits, which needs a buffer tree of three or four levels.
In ``euonymus_ftl_832_f1`` the paths from ``axi_rvalid``, ``axi_rid``,
``axi_bvalid`` and ``axi_bid`` also pass the response ID check (see
`Response ID check`_). In ``euonymus_ftl_938`` the ID ports reach registers
alone again, and hold repair pads no port path that meets its hold margin,
so every ``axi_*`` input keeps its 387 ps for its buffer, wire and the
clock's variation.
``scan_en`` is held constant in each mode (1 in ``shift``, 0 in ``func``) and
has no budget.

The named one-cycle paths are these:

- CC, from the tag and data bank outputs (218 ps, 240 ps derated) through the
  compare, page select, way select and WB forwarding multiplexer to the CC
  and WB registers. The page is selected in each way before the way select,
  because the page bits are known from CR. The eviction-buffer compare of a
  miss runs beside it.
- ZR, the compare of one key against ``MISS_DEPTH`` entries and the claim,
  and the choice of the line's tail entry. At ``MISS_DEPTH`` 24 the estimate
  leaves about 220 ps of slack at 800 MHz.
- ZL, the write-pointer loop.
- WB, from the fill register to the write data of all four data banks.

Exceptions
~~~~~~~~~~

Every exception has its reason in the constraints:

- ``rst_n`` and ``reg_rst_n`` are asynchronous and end on the first stages
  of their synchronizers, and ``rst_n`` also on the AXI valid mask. Paths
  from them to those stages are bounded at 1.25 ns with data path delay
  only, and their hold is not timed.
- Paths from a holding register of the crossing into the other domain, and
  from the request and acknowledge levels into the first stages of their
  ``ftl_sync``, are bounded at a fixed 1.25 ns with data path delay only in
  every revision, and their hold is not timed. The handshake holds each of
  them stable for at least two periods of the reading clock, and for at
  least three core cycles into the core, so the bound lies inside that time
  at every core period.
- ``rst_n`` reaches ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid``
  through the mask at the ports. That path is bounded at 1.9 ns with data
  path delay only, one core period from the input's reference beside the
  ports' 650 ps, and its hold is not timed. Only the assertion matters,
  because the valid registers are zero again when ``rst_n`` rises.
- In ``func`` the scan ports carry no data. They have budgets of 300 ps on
  the clock of their own chain (``reg_clk`` for chain 15, ``clk`` for the
  others), so that no path is left untimed.

Repair target and Vt mix
~~~~~~~~~~~~~~~~~~~~~~~~

The later 832 MHz revision is a timing ECO on the routed 800 MHz database.
It may change at most 3% of instances, about 1,500, and its period is
1.202 ns, 48 ps shorter. At about seven changes per failing path an ECO fixes
about 250 endpoints, far fewer than a layout repaired only to 1.25 ns leaves
within 48 ps. The 800 MHz flow therefore repairs setup against 1.20 ns, while
the sign-off constraints stay at 1.25 ns.

LVT is the base flavour and SLVT is used where repair needs it. The SLVT cap
is 35% of cells. The ECO's 1,500 changes can move at most 3% of cells to SLVT,
so the 800 MHz layout stops at 32%, leaving those three points to the ECO. A
lower cap at 800 MHz would strand points that the ECO can never use.


Verification plan
-----------------

Reference model
~~~~~~~~~~~~~~~

A reference model is written from this specification and the interface note
before the RTL. It keeps the namespace table, descriptors, open zones, the
allocator, the page map and the relocation cursor at transaction level. For
each accepted request it predicts the translated request, and for each AXI
write the map line that DRAM must hold. It makes no cycle predictions, since
order across lines is free.

Protocol models
~~~~~~~~~~~~~~~

The hazard and replay rules are model-checked in Murphi before
``ftl_hazard`` and ``ftl_miss_table`` are written. ``make model`` runs the
models outside CI. There are two:

- A message model of requests, fills, evictions, write responses, the
  relocation claim and the line sweep of a flush. A message that a state does not expect is an error, and
  the DRAM answers reads and writes of different IDs in any order.
- A pipeline model, cycle by cycle, with ZR and its side register, ZD, CR
  and ZW, CC and ZL, and WB, the miss table with its chains and marks, the
  fill register, the eviction buffer, the claim and the cursor, and only the
  stalls and bypasses stated here.

Both run at the smallest size at which requests collide: three requests and
a miss table of three entries (one kept for relocation). The pipeline model
has one set of two ways with three lines and one eviction entry. It converts
a one-line zone in the direction that its constant ``TO_SEQUENTIAL`` gives,
and ``make model`` runs it in both. The message model has one way with two
lines and both eviction entries. It converts a one-line zone in each
direction and runs one flush, with requests arriving during the sweep. They
check ownership (a line is valid in at most one way and has one newest
copy), data (every read returns the latest write's PPA), order (requests to
one line complete in arrival order) and deadlock. The fixes of R1 to R5, R7,
S1 to S6, F9, M1 to M3 and L6 in the review table each have a switch in the
models, and turning one off must give a counterexample. The pipeline model
passes without the rule for a marked hit (M3), which `Protocol decisions`_
shows is never needed.
Every counterexample becomes a testbench test. The models leave out the
open-zone table, the allocator, the register port and the back end's ready,
which the testbench covers. Of the flush, the message model has only the
line sweep, in which each step is one move that can fall anywhere in the
traffic, and the pipeline model has none. The steps' order and spacing in
the pipeline and the forwarding into them are left to the flush benches.
The pointer sweep is left out of both models. The testbench meets it with
appends that fill their zones and with ZONE_CMD writes, and an append or
write that moves a pointer without filling its zone during the sweep is
taken from the RTL alone. The pipeline model follows
the pipeline as built, with WB the cycle after CC, forwarding from WB, the
hold in ZD while CC may write, the marks, the drain rule, the zone query and
the wait for an eviction before the map write.

Testbench
~~~~~~~~~

The self-checking top-level testbench is written from this specification and
the interface note, not from the RTL. Its protocol models are:

- a front end that drives random valid gaps and holds data stable while
  refused
- a back end with random ``be_ready`` that checks every result against the
  reference model, in arrival order per line
- a map DRAM that reorders reads across IDs, may answer a read before an
  earlier write to the same address, delays write responses, can inject error
  responses, takes a W beat before, with or after its AW and pairs them in
  order, can hold AWREADY and WREADY until both valids are high, and flags
  ARVALID, AWVALID or WVALID high while ``rst_n`` is low
- a register host that runs the four-phase handshake and checks it

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``+test=workload``
     - phases of read hits, zone-mapped requests, same-zone appends,
       conventional write hits and misses for the FIGURE lines, then mixed
       traffic for the power activity, then random back-end stalls
   * - ``+test=cache``
     - write then read and write then write of one line at every distance,
       a read two cycles behind a write to another set, four misses to one
       line, fills on the set of an in-flight write,
       a miss on a line in the eviction buffer, random stress on a small
       address space
   * - ``+test=miss_table``
     - full table with misses in the pipeline, a table full of requests on one
       line, replay order, error responses and requests that arrive after
       one, error responses on lines whose second read joined the first at
       CC in entries up to 15, a read joined at CC in each entry from 1 to 22
       behind a failing primary with the lines released one pair at a time
       from the top, relocation during a full table, the same-line
       order cases M1 to M3 with the gap between the requests swept, a
       request marked while it waits in ZR for an entry until its marking
       entry has completed, and the replays of 16 filled misses while
       ``be_ready`` is low and read hits hold every egress credit
   * - ``+test=reloc``
     - both directions under traffic, appends at the cursor line, lines
       cached and dirty, requests held on the claim, START with
       RELOC_LINES 0 and above 65,536, a stale dirty line
       evicted between the drain and the invalidate, a first line left
       dirty by a descriptor write and converted with no other traffic,
       with an append swept over START and with a fill of its set swept
       over the claim, a write and an append to the last line swept over
       its map-write response, a conversion under full-rate read hits,
       23 reads held on a claimed line, one in each miss-table entry from
       23 down to 1, while its map write waits for its response, and a
       conversion to sequential started while ``be_ready`` is low and read
       hits hold every egress credit
   * - ``+test=zone``
     - every opcode and status, the open-zone limit, same-zone appends, a
       write to a zone whose last page was just written while fills hold the
       cache path, zone reset and finish under traffic, a zone reset sent
       while reads of that zone still wait in the miss table after a
       conversion, write responses SLVERR and EXOKAY, an append that opens a
       zone swept over the release of a zone that fills, and one right
       behind a zone reset and a zone finish, a zone filled in each
       open-zone entry in turn with appends and writes to it through its
       retire window, superblock 0x3FFF refused as a FREE_SB push, as a
       sequential descriptor's base and as RELOC_DEST of a conversion to
       sequential, and taken as a conventional descriptor's base bits and
       as RELOC_DEST of a conversion to conventional
   * - ``+test=reset``
     - each reset alone in mid-traffic, at the minimum length, and together,
       from a random start state, in each cycle of a register transfer, an
       access in the first cycle after each reset, every namespace invalid
       after a core reset, FLUSH and START during the init sweep
   * - ``+test=flush``
     - appends, FLUSH, reset, restore, append, a reset without FLUSH that
       keeps ``fe_req_ready`` low until ENABLE, a ZONE_CMD write that
       meets FLUSH writing the open-zone pointers, and FLUSH writing every
       open-zone entry from entry 1 up in each cycle after its zone's FULL
       descriptor, up to the cycle in which the entry leaves
   * - ``+test=faults``
     - R beats with IDs never issued, with error responses while every host
       entry waits and one OKAY beat that fills the line at MAP_BASE, B
       beats with IDs never issued while an eviction write waits, and an
       upset word in each descriptor bank (DESC_PARITY, read-back, mending
       by FLUSH and by a register write), second R beats to a freed
       miss-table entry and to one issued again for another line, second B
       beats to each writer ID with nothing outstanding and while a newer
       write waits for the write channels, an error response on a line whose
       second read joined the first at CC in the last entry, which only the
       count left too high by those beats lets in, and a core reset that
       clears the miss-table count
   * - ``+test=handshakes +dram_write_both=1``
     - a map DRAM that raises AWREADY and WREADY only with both valids
       high, under dirty evictions, a FLUSH and conversions, and core resets
       with an AR and an AW waiting with their readies low
   * - ``+test=retire``
     - in the bound-assertion bench, FLUSH pointer words written right after
       appends that fill their zones, with ENABLE set during the flush, and
       zones filled by a write or an append and then reset or finished one
       or two cycles later

The bench of ``euonymus_ftl_832_f1`` is ``tb/`` with ``eco/f1_bench.patch``.
Its reference model knows which IDs have a response outstanding, its DRAM
model sends stray beats only where the outcome is fixed, and every run ends
by comparing ERROR.STRAY with the model. It changes these runs and adds one:

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``+test=reset +resets=core +stray_percent=3``
     - as above, with random stray beats, and transfers kept over core
       resets and answered during and after them
   * - ``+test=faults``
     - the stray sections above with the release 1.1 outcome: beats with
       IDs never issued, second R beats and second B beats to each writer,
       OKAY and error, each dropped with STRAY
   * - ``+test=strays +stray_percent=5``
     - beats at and around each AR handshake and each write's later AW or
       W handshake, between a writer's AW and W handshakes, in the cycle
       after a real B, on one channel in the same cycle as a response on
       the other, beats after a core reset and during the init sweep,
       ERROR.STRAY set, read and cleared with an event in the clearing
       cycle, and random stray beats in traffic

The map DRAM model checks that no AXI read is sent for a line whose write is
outstanding. Assertions bound into the design (``tb/ftl_bound_checks.sv``)
check that a line is valid in at most one way of its set, that ZL never
takes its same-zone bypass right after a zone release, that no FREE_SB push
reaches a full free queue, that a retiring open-zone entry shows a count of 0
only once its FULL word is written and stays in the table until four cycles
after that write unless a zone reset, finish or conversion of the zone frees
it first, that WB never writes the banks while the init sweep runs or
in a cycle in which CR reads them, that CC uses the bank outputs only after a
read of every bank, and that no level held by the core half of the register
crossing through its reset could reach ``csr_ack``, and that the AXI valid
registers are zero whenever ``rst_n`` rises. They run
in a second bench of sign-off and in the long runs, because sign-off's own
bench may not reach inside the design.

Two long runs stand outside CI under ``make long-runs``: ``+test=rollover``
(2^19 conventional writes, across one superblock end with the next one queued
and one with the queue empty) and ``+test=full_zone`` (a conventional zone of
65,536 lines converted to sequential, which leaves it FULL, and back).

FIGURE lines
~~~~~~~~~~~~

The workload run prints these figures.

.. list-table::
   :header-rows: 1

   * - FIGURE
     - meaning
     - bound
   * - ``read_hit_pages_per_kcycle``
     - read hits completed per 1,000 cycles, sustained
     - at least 990
   * - ``zone_pages_per_kcycle``
     - zone-mapped reads and writes per 1,000 cycles
     - at least 990
   * - ``same_zone_append_pages_per_kcycle``
     - back-to-back appends to one zone per 1,000 cycles
     - at least 990
   * - ``conv_write_pages_per_kcycle``
     - conventional write hits per 1,000 cycles
     - at least 495
   * - ``misses_in_flight_max``
     - most AXI reads outstanding from host traffic, in a burst of misses
       from idle
     - the outstanding limit of the interface note
   * - ``hit_latency_cycles``
     - longest latency in the read-hit phase
     - the latency limit of the interface note
   * - ``zone_latency_cycles``
     - longest latency in the zone-mapped phase
     - the latency limit of the interface note

The throughput bounds allow for the ramp at each end of a 1,000-cycle window.

Surviving mutants
~~~~~~~~~~~~~~~~~

One mutant of sign-off's default control draw of 20 survives in every
revision alike. It changes the open-zone release bypass in
``ftl_zone_map``. A bound assertion (``tb/ftl_bound_checks.sv``) shows that a
zone operation never sits in ZW while a release of its zone is in ZL,
because ZR stops while a zone reset, finish or conversion end drains. The
mutated bypass is therefore never read.

In the ID check, the spare layout, the metal fix, the low-power stepping
and its flush fix one more mutant of the whole draw survives beside it. It
holds bit 4 of ``fill_error_entry`` at 0 in the read-error compare of entry
15 alone, so an error response with ID 31 would set entry 15 ready with an
error. In these revisions a beat loads the fill register only when its ID
has a read outstanding, and ``read_sent`` carries entries 0 to 23, so a fill
error never names an entry above 23 and the mutant is equivalent. A
k-induction proof of that property on ``ftl_axi`` passes, and it fails once
``read_sent[31:24]`` is left free. The proof was run outside the repository.
No bench run can reach the mutant, and none was added. In the 800 MHz
revision, which has no ID check, the faults run's error beats with IDs 24 to
31 reach the fill register, and ID 31 sets entry 15 ready, so the faults run
catches it there (``runs/mutant_tests.rst``).

In the 800 MHz revision's control draw a second mutant survived. It holds
``claim_release`` at 0 where it clears the ``on_claim`` flag of miss-table
entry 18, so a request held there on a claimed line waits for ever. A hold
at ZR needs two free entries, so entry 0 never takes one. In that revision
no section of the reloc run held a request on a claim below entry 19, while
in every later revision the timing of its second section lets one reach
entry 18. The reloc run
now ends by holding 23 reads on the claimed line of a conversion to
conventional, with the line's map write held, so that they take entries 23
down to 1. It checks that none completes before the write response and that
all complete after it. With the mutant switched on, the new section fails in
the 800 MHz revision, and it fails on its own in the later revisions where
it was run alone. Sign-off's mutant check of release 1.6 catches it in every
revision (``runs/mutant_tests.rst``).

A fault that no drawn mutant made also passed every run: ZR issuing an
operation from the side register that makes a result (a replay or a copy
command) without an egress credit. In the 800 MHz revision's runs such an
operation waited for a credit in only four cycles, and the runs passed with
the credit check removed. The miss-table and reloc runs now end with
sections that hold ``be_ready`` low while twelve read hits take the six
credits and fill the FIFO and the ``be_*`` register, so that 16 replays, or
the 16 copy commands of a conversion to sequential, wait for a credit (in
292 and 347 cycles at 800 MHz). With the credit check removed, results
complete out of line order or never, the conversion ends while none of its
copy commands could leave, and both runs fail in every revision
(``runs/credit_test.rst``).

Two more draws, with seeds 2 and 3, were run as a review of the bench and
bind nothing. They catch 28 of 30 and 17 of 20, and 29 of 30 and 19 of 20.
Each of their seven survivors changes a state that a bound assertion shows
is not reached, or a STATUS.IDLE edge that the register crossing hides. The
bound assertions run in the second bench, which sign-off's mutant check does
not simulate, so they kill no mutant there. The FLUSH run that kills seed
3's control mutant 106 times its pointer writes against every open-zone
entry except entry 0, which the sweep writes before any request can reach
it. The same fault in entry 0 would survive (``runs/mutant_draws.rst``).
