Euonymus-FTL interface
======================

Euonymus-FTL takes one 4 KiB page request per cycle from the NVMe front end,
translates its namespace-relative logical page to a physical page address
(PPA) and passes the translated request to the flash back end. Conventional
zones are translated through a four-way page-map cache backed by the map DRAM.
Sequential zones are translated from the zone base and write pointer. This
note gives what is seen at the ports and registers. The block's internal
structure is in the specification.

Release 1.0 has two revisions on the same RTL, ``euonymus_ftl`` at 800 MHz
and ``euonymus_ftl_832`` at 832 MHz. Release 1.1 adds
``euonymus_ftl_832_f1`` at 832 MHz, which checks the IDs of AXI responses,
and release 1.2 the same with spare cells and the metal fix
``euonymus_ftl_832_f2``. Release 1.3 adds the low-power stepping
``euonymus_ftl_832_lp``, and release 1.4 its flush fix
``euonymus_ftl_832_lp_f3``. Release 1.5 adds the speed grade
``euonymus_ftl_938`` at 937.5 MHz, which has the flush fix's function: at
every port and register it behaves as the flush fix in every cycle, and
only its ID register differs. Apart from the clock, the revisions differ at
the ports and registers only where `Response IDs`_, the ERROR register,
`Revisions of the ID register`_ and `Flush`_ say so. Every revision raises
AW and W together, holds the AXI valids low during ``rst_n`` and reserves
superblock 0x3FFF, as this note gives.

Every port on ``fe_*``, ``be_*`` and ``axi_*`` is driven from a flip-flop or
captured in one at the block edge, and ``axi_arvalid``, ``axi_awvalid`` and
``axi_wvalid`` pass a gate with ``rst_n`` after their flip-flops. All of them belong to ``clk``. The
register port belongs to ``reg_clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz or 832 MHz by revision, the map DRAM's DFI
       clock
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 200 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low; also the reset of the AXI interface, and
       it masks ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid``
       without a register (`Reset`_)
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-domain reset, active low
   * - ``fe_req_valid``
     - in
     - 1
     - ``clk``
     - request valid
   * - ``fe_req_ready``
     - out
     - 1
     - ``clk``
     - request accepted when valid and ready are both high at a rising edge
   * - ``fe_req_data``
     - in
     - 128
     - ``clk``
     - request, see `Request format`_
   * - ``be_valid``
     - out
     - 1
     - ``clk``
     - translated request valid, held high with ``be_data`` unchanged until
       ``be_ready`` is high at a rising edge
   * - ``be_ready``
     - in
     - 1
     - ``clk``
     - back end accepts
   * - ``be_data``
     - out
     - 128
     - ``clk``
     - translated request, see `Translated request format`_
   * - ``axi_ar*``
     - out/in
     -
     - ``clk``
     - ``axi_arvalid``, ``axi_arready`` (in), ``axi_arid[4:0]``,
       ``axi_araddr[39:0]``, ``axi_arlen[7:0]``, ``axi_arsize[2:0]``,
       ``axi_arburst[1:0]``
   * - ``axi_r*``
     - in/out
     -
     - ``clk``
     - ``axi_rvalid``, ``axi_rready`` (out), ``axi_rid[4:0]``,
       ``axi_rdata[255:0]``, ``axi_rresp[1:0]``, ``axi_rlast``
   * - ``axi_aw*``
     - out/in
     -
     - ``clk``
     - ``axi_awvalid``, ``axi_awready`` (in), ``axi_awid[4:0]``,
       ``axi_awaddr[39:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]``,
       ``axi_awburst[1:0]``
   * - ``axi_w*``
     - out/in
     -
     - ``clk``
     - ``axi_wvalid``, ``axi_wready`` (in), ``axi_wdata[255:0]``,
       ``axi_wstrb[31:0]``, ``axi_wlast``
   * - ``axi_b*``
     - in/out
     -
     - ``clk``
     - ``axi_bvalid``, ``axi_bready`` (out), ``axi_bid[4:0]``,
       ``axi_bresp[1:0]``
   * - ``csr_req``
     - in
     - 1
     - ``reg_clk``
     - register request, held high until ``csr_ack`` rises
   * - ``csr_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, stable while ``csr_req`` is high
   * - ``csr_addr``
     - in
     - 16
     - ``reg_clk``
     - byte address, stable while ``csr_req`` is high
   * - ``csr_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data, stable while ``csr_req`` is high
   * - ``csr_ack``
     - out
     - 1
     - ``reg_clk``
     - access done; stays high until ``csr_req`` falls
   * - ``csr_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``csr_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs

Request format
--------------

``fe_req_data`` carries one page request.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - opcode
     - 0 read, 1 write, 2 zone append, 3 trim, 4 zone reset, 5 zone finish;
       6 and 7 are invalid
   * - 3
     - reserved
     - ignored
   * - 7:4
     - nsid
     - namespace, 0 to 15
   * - 39:8
     - lpage
     - namespace-relative logical page
   * - 55:40
     - tag
     - command tag, returned unchanged
   * - 95:56
     - handle
     - pass-through handle, returned unchanged
   * - 127:96
     - reserved
     - ignored

The namespace table gives each namespace a first zone and a zone count. A
zone holds 2^18 pages. ``lpage[31:18]`` is the zone within the namespace and
``lpage[17:0]`` the page offset in it. The global page number (GPN) is
``{first_zone + lpage[29:18], lpage[17:0]}``, 30 bits. A request to a
namespace that is not valid, or with ``lpage[31:18]`` not below the zone
count, completes with status RANGE.

Translated request format
-------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - kind
     - the request's opcode (0 to 7), or 8 for a copy command from the
       relocation engine
   * - 7:4
     - status
     - see `Status codes`_
   * - 23:8
     - tag
     - request tag; 0 for a copy command
   * - 55:24
     - ppa
     - physical page address ``{superblock[13:0], page[17:0]}``
   * - 87:56
     - aux
     - old PPA of a conventional write or trim, assigned namespace-relative
       page of an append, source PPA of a copy command, otherwise all ones
   * - 127:88
     - handle
     - request handle; 0 for a copy command

A PPA of all ones means unmapped. Superblock 0x3FFF is reserved, because
its last page is that PPA. It is refused wherever it can enter (FREE_SB,
ZONE_CMD and RELOC_CTRL in `Registers`_), so no write, append or copy
command is given the all-ones PPA. Where the status is not OK or UNMAPPED the
ppa and aux fields are all ones, except in a copy command, whose ppa still
names the destination page. A zone reset or finish that completes OK
returns ppa and aux all ones.

Status codes
------------

.. list-table::
   :header-rows: 1

   * - code
     - name
     - when
   * - 0
     - OK
     - translated
   * - 1
     - UNMAPPED
     - read of a page that has no mapping; ppa is all ones
   * - 2
     - RANGE
     - namespace not valid, or page outside the namespace
   * - 3
     - INVALID
     - opcode 6 or 7; append, zone reset or zone finish on a conventional
       zone; trim on a sequential zone; append whose page offset is not 0
   * - 4
     - ZONE_STATE
     - write or append to a FULL, READ_ONLY or OFFLINE zone; read of an
       OFFLINE zone; zone reset or finish of a READ_ONLY or OFFLINE zone
   * - 5
     - WRITE_POINTER
     - write to a sequential zone at a page other than its write pointer
   * - 6
     - TOO_MANY_OPEN
     - write or append would open a 33rd zone
   * - 7
     - ZONE_BUSY
     - write, append, trim, zone reset or zone finish to the zone under
       conversion
   * - 8
     - NO_SPACE
     - conventional write with no free superblock left
   * - 9
     - DESC_PARITY
     - the zone descriptor read for the request has a parity error
   * - 10
     - DRAM_ERROR
     - the map line fill for the request returned an AXI error response

Zone descriptor
---------------

Each of the 4,096 zones has a 39-bit descriptor. Even zones are held in one
bank, odd zones in the other.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - type
     - 0 conventional, 1 sequential
   * - 3:1
     - state
     - 0 EMPTY, 1 OPEN, 2 CLOSED, 3 FULL, 4 READ_ONLY, 5 OFFLINE
   * - 17:4
     - base
     - base superblock of a sequential zone, never 0x3FFF
   * - 36:18
     - wp
     - write pointer, 0 to 2^18
   * - 37
     - parity0
     - makes the XOR of bits 18:0 and this bit 0
   * - 38
     - parity1
     - makes the XOR of bits 36:19 and this bit 0

The parity bits are computed by the block on every descriptor write. The
state field of a conventional zone is ignored.

Operations
----------

Conventional zones (type 0):

.. list-table::
   :header-rows: 1

   * - opcode
     - result
   * - read
     - ppa from the page map; status UNMAPPED if it is all ones
   * - write
     - a new PPA from the allocator becomes the page's mapping; ppa is the new
       PPA and aux the old one
   * - trim
     - the page's mapping becomes all ones; ppa is all ones and aux the old
       PPA; status OK
   * - append, zone reset, zone finish
     - INVALID

Sequential zones (type 1), page offset ``off`` and write pointer ``wp``:

.. list-table::
   :header-rows: 1

   * - opcode
     - result
   * - read
     - ``{base, off}`` if ``off < wp``, else UNMAPPED; ZONE_STATE if OFFLINE
   * - write
     - accepted only at ``off == wp`` (else WRITE_POINTER); ppa
       ``{base, off}``; the pointer advances by one
   * - append
     - the page offset must be 0; written at ``wp`` as a write; aux is the
       namespace-relative page that was written
   * - trim
     - INVALID
   * - zone reset
     - state EMPTY and ``wp`` 0; not allowed on READ_ONLY or OFFLINE
   * - zone finish
     - state FULL and ``wp`` 2^18; not allowed on READ_ONLY or OFFLINE

A write or append to an EMPTY or CLOSED zone opens it (state OPEN). A
descriptor that reads OPEN while its zone has no open-zone entry, as after a
core reset, is taken as CLOSED at its pointer, so a write or append opens an
entry there. Up to 32
zones can be open, and their write pointers are kept in the open-zone table
in flip-flops, not in the descriptor bank. A write or append that would open
a 33rd zone completes with TOO_MANY_OPEN. A zone leaves the open-zone table
when it is reset, finished or converted, or when its write pointer reaches
2^18, where its state becomes FULL. The descriptor bank receives the open
zone's pointer on FLUSH and when the zone leaves the table. Writes and
appends to a FULL, READ_ONLY or OFFLINE zone complete with ZONE_STATE. A
zone reset or finish, or a successful write or append, to one zone completes
in arrival order with every other request to that zone.

A zone reset or finish frees the entry at once, so a write or append
accepted in the next cycle can take it. A zone that fills keeps its entry
for a while. Counted in core cycles from the rising edge that accepts the
write or append that fills it:

- its FULL descriptor is written in cycle 7, and the entry stays in the
  table up to cycle 12, unless a zone reset, finish or conversion of the
  zone frees it first
- a write or append that opens another zone looks at the table 5 cycles
  after its own acceptance, so one accepted in cycles 1 to 7 still finds
  the filled zone's entry taken (TOO_MANY_OPEN when the other 31 are open
  too), and one accepted in cycle 8 or later finds it free

These figures hold while the requests are not stalled at the pipeline's
entry. A request that reads a descriptor of the same bank (zone number of
the same parity) in cycle 7, that is one accepted in cycle 5, delays the
FULL write and the release by one cycle, and each further such read in
the following cycles by one more.

A FLUSH that writes the pointers of the open-zone table while a filled
zone's entry is still in it, after the FULL descriptor and up to the cycle
in which the entry leaves, writes that zone's descriptor as FULL with its
pointer at 2^18, never as OPEN.

Conventional write allocation takes pages of the current superblock in order,
from page 0 to 2^18 - 1, then takes the next superblock from the free queue
that firmware fills through FREE_SB. A conventional write that finds the
current superblock used up and the queue empty completes with NO_SPACE and
changes no mapping.

Ordering
--------

Completions on ``be_*`` may leave out of order across map lines (four pages,
``GPN[29:2]``). The outcome where requests meet is fixed as follows.

.. list-table::
   :header-rows: 1

   * - requests meet on
     - outcome
   * - one page
     - completions in arrival order, each seeing every earlier request's
       effect (a read after a write returns the write's PPA)
   * - one map line, different pages
     - completions in arrival order; a write never loses another page's
       mapping in that line
   * - different map lines
     - order is free
   * - one sequential zone
     - writes, appends, zone resets and finishes complete in arrival order;
       a read after them sees their effect
   * - the zone under conversion
     - reads are translated by the cursor (below the cursor the new map type,
       at or above it the old one; a read of the claimed line waits and
       takes the new one) and complete in arrival order per line. Writes,
       appends, trims, zone resets and finishes complete with ZONE_BUSY,
       and so does a write accepted before the start that still waits for
       its map line when the line is claimed. A write, append or trim of
       the last line that is held on the line's claim, and a zone reset or
       finish that waits behind it, completes against the zone's state
       after the conversion (see `Conversion of a zone`_), as does every
       request accepted two or more cycles after the last map-write
       response of a conversion to conventional
   * - a copy command and a request
     - order is free between them
   * - an error and other requests of its line
     - a request that completes with a status other than OK or UNMAPPED
       changes nothing, and its completion is not ordered against the other
       requests of its line

A read hit or a zone-mapped request that waits nowhere completes in 7 cycles
with ``be_ready`` high, counted from the rising edge that accepts it to the
rising edge at which ``be_valid`` is first seen high with its result. Each
cycle that it waits adds one. A request waits:

- behind a fill, replay, conversion or flush operation that enters the
  pipeline ahead of it or waits at its entry
- behind a conventional write or trim, which may write the cache banks
- behind a descriptor write or ZONE_CMD read of its descriptor bank
- behind a draining zone reset, zone finish or conversion end
- while no miss-table entry or egress credit is free for it

A read hit accepted two cycles after a conventional write therefore
completes in 8 cycles. A read miss completes after its map line arrives from
DRAM.

Throughput with ``be_ready`` held high: one read hit or zone-mapped request
per cycle, and one conventional write hit every two cycles. Up to
``MISS_DEPTH - 1`` map-line reads can be outstanding on AXI, because one miss
table entry is kept for the relocation engine.

Map DRAM (AXI4 manager)
-----------------------

The full page map lies in the map DRAM at ``MAP_BASE + GPN[29:2] * 16``. A map
line holds four PPAs, page 0 of the line in bits 31:0.

- Reads: one 16-byte transfer, ``arlen`` 0, ``arsize`` 4 (16 bytes),
  ``arburst`` INCR. ``arid`` is the miss-table entry. The line is taken from
  ``axi_rdata[127:0]`` when ``araddr[4]`` is 0 and from ``[255:128]`` when it
  is 1. Reads with different IDs may return in any order. ``axi_rready`` is
  low in the cycle after every accepted R beat and while the fill register
  holds a line, and high otherwise outside a core reset.
- Writes: one 16-byte transfer for a dirty eviction, a FLUSH write-back or a
  relocation line. ``awlen`` 0, ``awsize`` 4, ``awburst`` INCR, ``wlast`` 1,
  the line on both halves of ``wdata`` and ``wstrb`` selecting the half of
  ``awaddr[4]``. ``awid`` is 16 plus the writer (0 and 1 for the two
  eviction-buffer entries, 2 for the relocation engine). AW and W of a
  write are raised in the same cycle, and each stays high until its own
  handshake. The next write is raised only after both. ``axi_bready`` is high outside a core reset.
- A non-zero ``rresp`` on a response (see `Response IDs`_) caches nothing
  and sets ERROR.AXI. The request whose miss sent the read completes with
  DRAM_ERROR, as does every request of the line that joined it in the miss
  table. A request of the line that was held at the pipeline's entry reads
  the line again after the response and can complete OK. A non-zero
  ``bresp`` on a response sets ERROR.AXI.
- A request to a line whose write-back is outstanding waits until the write
  response has returned, then reads the line again (the AXI interface does
  not order a read behind a write).

In ``euonymus_ftl_938`` every beat is taken and sent in the same cycle as in
``euonymus_ftl_832_lp_f3``. ``axi_rready`` and ``axi_bready`` follow the
same cycles, a fill reaches the cache and a write response frees its writer
in the same cycle after the accepting edge, and a miss completes in the
same number of cycles from its R beat. The grade compares a response's ID
with the outstanding reads and writes one cycle after the beat, on a copy
of them taken at the accepting edge, so the outcome of `Response IDs`_ is
unchanged.

Response IDs
~~~~~~~~~~~~

A read ID is outstanding from the cycle after its AR handshake until its R
beat is accepted. A write ID is outstanding from the cycle after the later
of its AW and W handshakes until its B beat is accepted, because AXI4
allows no write response before both. An R or B beat is a response when
its ID is outstanding at the edge that accepts it. A beat accepted at the
same edge as its own AR handshake, or as the later of its own AW and W
handshakes, is therefore not a response. The block issues ARIDs 0 to
``MISS_DEPTH - 1`` and AWIDs 16 to 18, and the read and write IDs are
separate (ARID 16 and AWID 16 are two IDs).

In ``euonymus_ftl_832_f1`` a beat that is not a response is dropped:

- It is accepted like any other beat, so the DRAM controller's R and B
  channels never stall on it. An R beat sets ``axi_rready`` low for the next
  cycle, as every accepted R beat does.
- Nothing is cached, no miss-table entry is freed, replayed or completed,
  and no write is retired. STATUS and the counters do not change.
- ERROR.STRAY is set. ERROR.AXI is not set, even for a non-zero ``rresp`` or
  ``bresp``.

The DRAM controller must return one R beat for each AR and one B beat for
each AW, after its handshake. Any other beat is a fault of the controller,
and the block takes it as follows. Each case holds for every value of
``rresp`` and ``bresp``.

.. list-table::
   :header-rows: 1

   * - beat
     - outcome in ``euonymus_ftl_832_f1``
   * - R with an ID of ``MISS_DEPTH`` to 31 (24 to 31)
     - dropped, STRAY
   * - R with ID *n* below ``MISS_DEPTH`` while entry *n* has no read
       outstanding (the entry is free, waits to replay or to send its read,
       or its AR has not been accepted)
     - dropped, STRAY
   * - second R to ID *n*, with no new AR on *n* accepted since the
       response
     - dropped, STRAY
   * - B with an ID other than 16, 17 and 18
     - dropped, STRAY
   * - second B to 16, 17 or 18, in the cycle after the response or later,
       with no newer write of that writer sent since
     - dropped, STRAY
   * - B to 16, 17 or 18 before both the AW and the W beat of that
       writer's write have been accepted
     - dropped, STRAY. The write is sent and is retired by its own B beat.
   * - second B to 16, 17 or 18 while that writer holds a newer write whose
       AW or W beat has not been accepted
     - dropped, STRAY, as above
   * - R or B at the same edge as its own AR handshake, or as the later
       of its own AW and W handshakes
     - dropped, STRAY. The ID is outstanding from the next cycle, and its
       response is taken when it arrives.
   * - R or B during a core reset
     - not accepted, because ``axi_rready`` and ``axi_bready`` are low (see
       `Reset`_). Both are registers, so a beat offered up to the third
       rising edge of ``clk`` after ``rst_n`` falls is still accepted at
       that edge. The core reset clears what it would have changed, so the
       beat is lost without STRAY, as in release 1.0
   * - R or B after a core reset, for a read or write that was outstanding
       before it
     - dropped, STRAY (set after the reset, which clears ERROR)
   * - R or B during the init sweep
     - dropped, STRAY, because nothing is sent on AR or AW during the
       sweep
   * - a beat that is not a response on one channel, in the same cycle as
       a response on the other
     - each channel is taken alone. The response is taken, the other beat
       is dropped and STRAY is set.

A beat on an outstanding ID cannot be told from its response. A second beat
that arrives late, after its ID has been issued again, and a beat that
arrives ahead of the real response, are both taken as the response of the
read or write outstanding on that ID. The real response then arrives with no
response outstanding and is dropped with STRAY, so the fault is flagged one
beat late. If the ID has been issued again by then too, that beat is taken
in turn, and STRAY is set by the first beat on the ID that finds nothing
outstanding.

- On a read, the beat is the fill of the entry's new line. With ``rresp``
  OKAY the new line is cached clean from the half of the old beat's data
  that the new line's address selects, and its translations are wrong until
  the line leaves the cache or a core reset. With a non-zero ``rresp`` the
  new read's requests complete with DRAM_ERROR and ERROR.AXI is set, as for
  an error response to that read.
- On a write, the newer write of that writer is retired early. An eviction
  entry is freed, and a relocation map write counts as done, so the cursor
  advances. Until the real B beat arrives, a read of the line can be sent
  and overtake the write in the map DRAM, and the line is then cached from
  the older copy until it leaves the cache. A non-zero ``bresp`` sets
  ERROR.AXI.
- In both cases a write or trim that makes such a line dirty stores its
  wrong PPAs in the map DRAM on write-back, where they stay until those
  pages are written again, across core resets too.

Response IDs in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``euonymus_ftl`` and ``euonymus_ftl_832`` do not record which IDs are
outstanding, and ERROR bit 3 reads 0 in them. They take every R or B beat as
the response for whatever the block holds on its ID at the time. Both keep
this behaviour, so their outcome on these faults is given here.

IDs that were never issued:

- An R beat with an ID of ``MISS_DEPTH`` or more completes no request and
  frees no miss-table entry. With a non-zero ``rresp`` it sets ERROR.AXI and
  nothing is cached.
- With ``rresp`` OKAY the beat is taken as the fill of the map line at
  ``MAP_BASE`` (GPN 0 to 3), from the half of ``axi_rdata`` that bit 4 of
  ``MAP_BASE`` selects. The line is cached clean as a fill of it would be,
  and reads of GPN 0 to 3 return its PPAs until it leaves the cache. If that
  line is already cached or its fill is outstanding, the cache can hold it
  twice, and the translation of GPN 0 to 3 is undefined until the next core
  reset. No error is flagged.
- A B beat with an ID other than 16 to 18 completes no write. A non-zero
  ``bresp`` sets ERROR.AXI.

Second beats to an issued ID:

- An R beat with ID *n* below ``MISS_DEPTH`` is the fill of miss-table entry
  *n*, whatever the entry holds. With ``rresp`` OKAY the beat is cached clean
  as the map line of the request in the entry (the request that it last held
  when it is free), from the half of ``axi_rdata`` that this line's address
  selects, and no error is flagged. A non-zero ``rresp`` caches nothing and
  sets ERROR.AXI.
- The request in entry *n* then replays at once, ahead of an older request
  of its line and of the answer to its own read, and is translated from the
  beat or completes with DRAM_ERROR. When the entry has been issued again
  for another line, requests of that line therefore get the PPAs of the old
  line, and the beat that answers the new read is a second beat when it
  arrives.
- When entry *n* is free, the request that it last held is performed a
  second time and completes again on ``be_*`` with its tag and handle. A
  write takes another PPA.
- If the line is already cached, or is filled again later, the cache can
  hold it in two ways, and its translations are undefined until the next
  core reset.
- Each such beat to a free entry leaves the miss table counting one more
  free entry than it has, until the next core reset. STATUS.IDLE then stays
  0, so FLUSH is refused and sets ERROR.CFG. Under a nearly full table a
  miss can then overwrite a busy entry, whose request never completes. After
  ``32 - MISS_DEPTH`` such beats (8 with 24 entries) the count wraps to 0,
  and requests stop completing until the next core reset.
- A B beat with ID 16 or 17 ends the write of eviction-buffer entry 0 or 1,
  and ID 18 the relocation engine's map write. A non-zero ``bresp`` sets
  ERROR.AXI. When that writer has no write outstanding, the beat changes
  nothing else.
- When the writer holds a newer write whose AW has not been raised yet,
  that write is never sent and the map DRAM keeps the older line. After a
  lost eviction, reads of that line miss and return the PPAs from before the
  writes that made it dirty. A lost relocation write still advances the
  cursor, and the converted line reads its old map. Either holds until those
  pages are written again, across core resets too.
- When the newer write has been sent, it still completes, but it counts as
  done at once. A request to its line can then read the older line from DRAM
  before the write lands, and the line is translated from that copy until
  the copy leaves the cache. The write's own response is then a second beat
  in turn. This case is taken from the RTL and is not simulated.

Registers
---------

Register accesses use a four-phase handshake on ``reg_clk``. The host raises
``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable. The
block performs the access once in the core domain and raises ``csr_ack``,
with ``csr_rdata`` valid for a read. The host then drops ``csr_req``, and the
block drops ``csr_ack``. A new request may be raised once ``csr_ack`` is low.
An access takes about 4 ``reg_clk`` cycles plus 6 ``clk`` cycles. Addresses
not listed, unaligned ones included (all 16 bits are decoded), read 0 and
ignore writes. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ID
     - RO
     - bits 31:8 read 0x4654_4C ("FTL"); bits 7:0 REVISION give the
       revision (`Revisions of the ID register`_)
   * - 0x0004
     - CTRL
     - RW
     - bit 0 ENABLE: requests are accepted only while it is 1. Clearing it
       stops acceptance only, and a running conversion goes on, as a flush
       does. Bit 1 FLUSH: write 1 to start a flush (reads 1 while it
       runs). A FLUSH written
       together with ENABLE 1, or while a flush runs, is refused and sets
       ERROR.CFG; the ENABLE bit of the same write still takes effect.
   * - 0x0008
     - STATUS
     - RO
     - bit 0 INIT_DONE (tag sweep finished); bit 1 IDLE (init sweep done,
       and no request, fill, write-back, descriptor write or AXI transfer in
       flight, and no conversion running); bit 2 FLUSH_BUSY; bit 3
       RELOC_BUSY; bits 13:8 open zones; bits 20:16 free-queue entries
   * - 0x000C
     - ERROR
     - W1C
     - bit 0 CFG (a write that needed ENABLE low, a refused FLUSH or START,
       superblock 0x3FFF at FREE_SB, ZONE_CMD or START);
       bit 1 AXI (error response); bit 2 NO_SPACE (a write found no
       superblock); bit 3 STRAY (an R or B beat whose ID had no response
       outstanding was dropped), in ``euonymus_ftl_832_f1`` only, reading 0
       in release 1.0. An event in the same cycle as the clear of its bit
       wins.
   * - 0x0010
     - MAP_BASE_LO
     - RW
     - bits 31:4 of the page-map base; bits 3:0 read 0
   * - 0x0014
     - MAP_BASE_HI
     - RW
     - bits 7:0: bits 39:32 of the page-map base
   * - 0x0020
     - FREE_SB
     - WO
     - bits 13:0: push one free superblock; ignored when the queue holds
       16. 0x3FFF is never pushed and sets ERROR.CFG.
   * - 0x0024
     - ALLOC_POS
     - RO
     - bits 17:0 next page, bits 31:18 current superblock. Until the
       first superblock is taken bits 31:18 read all ones (the reserved
       superblock) and bits 17:0
       read 0. After the last page of a superblock bits 17:0 read 0 until
       the next write takes a new one, and bits 31:18 keep the old
       superblock.
   * - 0x0030
     - RELOC_ZONE
     - RW
     - bits 11:0 zone; bit 16 direction (0 sequential to conventional, 1
       conventional to sequential)
   * - 0x0034
     - RELOC_DEST
     - RW
     - bits 13:0 destination superblock (to sequential only), never
       0x3FFF
   * - 0x0038
     - RELOC_LINES
     - RW
     - bits 16:0 number of map lines to convert, 1 to 65,536; a START with
       0 or more than 65,536 is refused and sets ERROR.CFG
   * - 0x003C
     - RELOC_CTRL
     - RW
     - bit 0 START: write 1 to start (reads 1 while busy). A START written
       while busy or while ENABLE is 0 is ignored without ERROR.CFG. One
       with RELOC_LINES 0 or above 65,536, or of a conversion to
       sequential with RELOC_DEST 0x3FFF, is refused and sets ERROR.CFG
       in any case.
   * - 0x0040
     - RELOC_CURSOR
     - RO
     - bits 16:0 map lines converted so far
   * - 0x0050
     - HIT_COUNT
     - RO
     - each hit at CC of a host request or of its replay counts once, so
       a request that misses and then hits on its replay counts once;
       wraps at 2^32
   * - 0x0054
     - MISS_COUNT
     - RO
     - map-line reads sent, wraps at 2^32
   * - 0x0100 + 4n
     - NS_CFG[n]
     - RW
     - namespace n = 0 to 15: bits 11:0 first zone, bits 24:12 zone count
       (0 to 4,096), bit 31 valid. Write needs ENABLE low.
   * - 0x0200
     - ZONE_INDEX
     - RW
     - bits 11:0 zone for ZONE_CMD
   * - 0x0204
     - ZONE_DESC_LO
     - RW
     - descriptor bits 31:0
   * - 0x0208
     - ZONE_DESC_HI
     - RW
     - bits 4:0: descriptor bits 36:32 (parity is computed); bits 6:5
       (RO) read the stored parity of the last ZONE_CMD read, 0 after a
       core reset, and a register write to HI leaves them
   * - 0x020C
     - ZONE_CMD
     - WO
     - bit 0 read the descriptor of ZONE_INDEX into ZONE_DESC_LO and HI;
       bit 1 write it from them.
       A write needs ENABLE low. A write of a sequential descriptor with
       base 0x3FFF is refused and sets ERROR.CFG. With both bits set only
       the write is done. The read takes the next slot of its bank ahead of requests, so
       LO and HI hold the result by the next register access.

A write that needs ENABLE low and finds it high has no effect and sets
ERROR.CFG. A descriptor read returns the stored word, so an open zone's
write pointer there is the one from before it was opened until FLUSH.

Revisions of the ID register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

REVISION tells a driver which register fields exist and how the flush
behaves. A driver that reads 0x02 or more knows that ERROR.STRAY exists.
Release 1.0, which has no STRAY, and the two revisions before the metal fix,
which have it, all read 0x01, so there the driver must take the chip's
stepping. A driver that reads 0x03 or more knows that ENABLE may be set
while a flush runs without the stale map line of `Flush`_, and below 0x03 it
must keep ENABLE at 0 from the FLUSH write until FLUSH_BUSY clears. 0x04 has
the fields and the behaviour of 0x03.

.. list-table::
   :header-rows: 1

   * - revision
     - ID
     - REVISION
   * - ``euonymus_ftl``, ``euonymus_ftl_832`` (release 1.0)
     - 0x4654_4C01
     - 0x01
   * - ``euonymus_ftl_832_f1``, ``euonymus_ftl_832_f1_spares``
     - 0x4654_4C01
     - 0x01
   * - ``euonymus_ftl_832_f2`` (metal fix)
     - 0x4654_4C02
     - 0x02
   * - ``euonymus_ftl_832_lp`` (low-power stepping)
     - 0x4654_4C02
     - 0x02
   * - ``euonymus_ftl_832_lp_f3`` (flush fix of the low-power stepping)
     - 0x4654_4C03
     - 0x03
   * - ``euonymus_ftl_938`` (937.5 MHz speed grade)
     - 0x4654_4C04
     - 0x04

Flush
~~~~~

A flush runs in three parts:

- The line sweep takes one step for each set and way of the cache, from set
  0 way 0 to set 255 way 3. A step that finds its way valid and dirty sends
  the line to an eviction-buffer entry for write-back. Up to
  ``euonymus_ftl_832_lp`` the step marks the way clean and the line stays in
  the cache. In ``euonymus_ftl_832_lp_f3`` the step marks the way invalid,
  so the line leaves the cache as after a fill's eviction. Steps enter the pipeline ahead of new requests and behind fills,
  replays and conversion operations, at one step every two cycles. With
  nothing dirty the sweep takes about 2,050 core cycles. Dirty lines make it
  longer, because every step needs a free eviction entry and a write-back
  holds one until its response.
- The pointer sweep then writes the descriptor of every valid open-zone
  entry, entry 0 first, with the entry's base and its pointer in that cycle,
  as OPEN or, for a zone that has filled, as FULL (see `Operations`_). It
  takes one entry in each cycle in which no request passes the zone path's
  write-pointer stage, so with no such request it needs 33 cycles.
- The flush then waits until no AR is waiting, the fill register is empty
  and no write-back or map write is outstanding.

CTRL.FLUSH and STATUS.FLUSH_BUSY read the same bit, which is 1 from the
write that starts the flush to the end of the last part. STATUS.IDLE is 0
during the flush, except that it can read 1 for one cycle between the two
sweeps when nothing else is in flight. Firmware therefore waits for
FLUSH_BUSY to clear, not for IDLE.

Each CTRL write is taken as follows.

.. list-table::
   :header-rows: 1

   * - written
     - outcome
   * - bit 0 ENABLE
     - always written, while a flush runs too and when the FLUSH bit of the
       same write is refused. It never sets ERROR.CFG. A flush that runs
       goes on whatever ENABLE becomes.
   * - bit 1 FLUSH as 1, with ENABLE 0 both in the register and in the
       written word, IDLE 1 and no flush running
     - the flush starts
   * - bit 1 FLUSH as 1 in any other case
     - refused, and ERROR.CFG is set. A flush that runs goes on unchanged.

Note that FLUSH written as 0x2 while ENABLE is 1 is refused and also clears
ENABLE.

ENABLE may be set while a flush runs. Requests are then accepted and
translated as at any other time, and each completes as it would without the
flush, apart from the case of two outstanding writes below in the revisions
up to ``euonymus_ftl_832_lp``. While the line
sweep runs, a new request is issued only in a cycle that the steps leave.
With nothing dirty a stream of read hits gets one request in every five
cycles, between pairs of steps, so the latency and throughput figures of
`Ordering`_ do not hold then. A request on the zone path holds the pointer
sweep for one cycle. This covers every
zone-mapped request, every request that completes with RANGE, INVALID,
DESC_PARITY or ZONE_BUSY, and the copy commands of a conversion. A stream of
them at one per cycle keeps FLUSH_BUSY at 1 for as long as it lasts.

What the flush leaves in the map DRAM and in the descriptor bank depends on
where a request meets it:

.. list-table::
   :header-rows: 1

   * - request accepted while the flush runs
     - outcome
   * - read, hit or miss
     - translated as usual, from a clean or a dirty line
   * - read, write or trim of a line that its step wrote back, in
       ``euonymus_ftl_832_lp_f3``
     - a miss, which waits for the step's write response and then reads the
       line from the map DRAM, as after a plain eviction
   * - write or trim of a line before the step of its set and way
     - the step writes the line back with the change
   * - write or trim of a line after its step, also of a line filled into a
       way after that way's step
     - the line is dirty again and stays dirty after the flush, so the map
       DRAM holds it without the change until it is written back again
   * - miss whose fill evicts a dirty way
     - the victim is written back as outside a flush
   * - write or append to a zone whose entry the pointer sweep has passed,
       including a zone that it opens into such an entry
     - the descriptor keeps the flushed pointer, or for a zone that the
       request opens the pointer from before the open, until the next FLUSH
       or until the zone leaves the table
   * - write or append to an open zone whose entry the pointer sweep has not
       reached
     - the pointer sweep writes the pointer that includes it
   * - zone reset or finish, or a write or append that fills the zone
     - the descriptor ends as the request leaves it (EMPTY, or FULL with
       its pointer at 2^18), whether or not the pointer sweep has passed the
       entry

Where a request and the flush meet on one line or one open zone, the order
between them is free. The register crossing hides the start of the flush,
and the ports show the position of the line sweep only through its
write-backs on AW. Only the copy in the map DRAM or in the descriptor bank
depends on that order.

When FLUSH_BUSY clears, every line that was dirty at the start has reached
the map DRAM with at least the changes made before the start. Every zone
that was open at the start has a descriptor with its pointer from the start
or a newer one. The map DRAM and the descriptors match the cache and the
open-zone table only when ENABLE stays 0 from the FLUSH write until
FLUSH_BUSY clears, and the planned reset in `Reset`_ needs exactly that.

Up to ``euonymus_ftl_832_lp``, a line written after its step and then
evicted while the step's write-back is still outstanding has two writes
outstanding at once, on AWIDs 16 and 17. The AXI interface does not order
writes with different IDs, so the map DRAM can end with the step's older
copy. A later miss on the line reads that copy, and the pages written after
the step translate to their earlier PPAs until they are written again. These
revisions therefore need ENABLE at 0 from the FLUSH write until FLUSH_BUSY
clears. In ``euonymus_ftl_832_lp_f3`` the written-back line leaves the
cache, so a request to it misses and waits for the write response, as after
a plain eviction, and the line can have only one write outstanding. The
first access after the flush to each line that was dirty at its step is then
a miss, with ENABLE at 0 during the flush too.

The testbench checks a refused FLUSH only with IDLE 0, and it sets ENABLE
during a flush only with RANGE reads and appends. The other refusals and the
rows for the cache path are taken from the RTL and are not covered by the
testbench. The case of two outstanding writes is shown by a directed bench
of its own (``tb/ftl_flush_enable_tb.sv``). Up to ``euonymus_ftl_832_lp``
its miss reads the PPA from before the write, and in
``euonymus_ftl_832_lp_f3`` the PPA written.

``euonymus_ftl_938`` flushes as ``euonymus_ftl_832_lp_f3`` does, step for
step and cycle for cycle: the sweep's steps, the refusals of FLUSH, START
and ENABLE writes, FLUSH_BUSY and the first misses after a flush come in
the same cycles.

Conversion of a zone
~~~~~~~~~~~~~~~~~~~~

A conversion is started as follows. Firmware writes
RELOC_ZONE, RELOC_DEST and RELOC_LINES, then sets START. Converting a
sequential zone to conventional writes, for each of the first RELOC_LINES
lines, four PPAs ``{base, off}`` (all ones at or above the write pointer) to
the page map and advances the cursor. RELOC_LINES must be at least the write pointer
divided by four, rounded up, and the page map of the lines at or above it
must already read unmapped. Both hold for a zone that reached sequential
through a conversion (its remaining pages were trimmed before it) and for a
zone configured sequential over an unmapped page map. At the end the
descriptor reads 0 (conventional, every other field 0) and the zone leaves
the open-zone table. Converting a conventional zone to sequential
sends one copy command for each page of the first RELOC_LINES lines, with
status OK, ``aux`` the old PPA and ``ppa`` ``{RELOC_DEST, off}``. The copy
command of an unmapped page has status OK and ``aux`` all ones, and the back
end fills that page. Where the old line could not be read from DRAM, its
four copy commands carry status DRAM_ERROR and aux all ones. At the end the
descriptor reads sequential, base RELOC_DEST, ``wp`` ``4 * RELOC_LINES``,
state FULL when that is 2^18 and CLOSED otherwise. Pages of the lines at or above RELOC_LINES
must be trimmed before the start, so that the zone leaves no mapping behind
in the page map or the cache.

While the conversion runs, writes, appends, trims, zone resets and zone
finishes of the zone complete with ZONE_BUSY and change nothing. The engine
claims each line before it converts it, and a request that reaches a
claimed line waits until the line is converted. On every line but the last
the waiting request still finds the conversion running. On the last line it
replays after the conversion has ended and completes against the zone's new
state:

.. list-table::
   :header-rows: 1

   * - request held on the last line
     - to conventional
     - to sequential
   * - write
     - conventional write: a new PPA from the allocator, ``aux`` the
       converted PPA, or NO_SPACE
     - WRITE_POINTER, because the page lies below ``wp`` (``4 *
       RELOC_LINES``), or ZONE_STATE when the zone is FULL
   * - append
     - INVALID
     - appended at ``wp``, which opens the zone (or TOO_MANY_OPEN)
   * - trim
     - the page is unmapped, ``aux`` the converted PPA
     - INVALID
   * - read
     - translated by the new map type, as on every line
     - translated by the new map type, as on every line

An append addresses page 0, so it meets the last line only in a one-line
conversion. A zone reset or finish of the zone waits at the pipeline's
entry while a request of the zone is held, and then also completes against
the new state (INVALID after a conversion to conventional). The column for
a conversion to sequential is taken from the RTL and is not simulated.

For a conversion to conventional the ports show when this happens, against
the B beat of the last line's map write (``bid`` 18). With the pipeline
otherwise idle, and counted in core cycles from the rising edge that takes
that B beat to the rising edge that accepts a write, append or trim of the
zone:

.. list-table::
   :header-rows: 1

   * - accepted
     - outcome
   * - at or before the B beat, on the last line while it is claimed
     - held, then completes against the new state
   * - in cycle 1
     - ZONE_BUSY
   * - in cycle 2 or later, on any line
     - completes against the new state, because the block accepts it but
       holds it at the pipeline's entry until the conversion has ended

The last line is claimed once the lines before it are converted and no
request is in flight on it. In a one-line conversion on an idle pipeline,
counted from the core clock edge that takes START, a change to the line
accepted 3 or more cycles before that edge is translated as before the
start (an append takes its page, which the conversion then maps), one
accepted from 2 cycles before to 5 cycles after it completes ZONE_BUSY, and
one accepted 6 or more cycles after it is held. The register crossing hides
that edge from the ports, so between the START write and the B beat each of
these outcomes can be seen, in this order. A request held on the claim can
also complete ZONE_BUSY when a line fill or another waiting request enters
the pipeline in the cycle in which the claim is released (3 cycles after the
B beat).

For a conversion to sequential the ports show it against the last line's
first copy command. With the pipeline otherwise idle and ``be_ready`` high,
and counted from the rising edge at which ``be_*`` takes that copy command
to the rising edge that accepts a write, append or trim of the zone:

.. list-table::
   :header-rows: 1

   * - accepted
     - outcome
   * - in cycle 1 or before, on the last line while it is claimed
     - held, then completes against the new state
   * - in cycle 2
     - ZONE_BUSY
   * - in cycle 3 or later, on any line
     - completes against the new state, held at the pipeline's entry until
       the conversion has ended

The testbench does not cover this window.

Reset
-----

``rst_n`` and ``reg_rst_n`` may change at any time. Each is sampled into its
own domain and into the other one through a two-flop synchronizer, so a
reset takes effect within three cycles of the clock concerned. The
minimum assertion is 8 ``reg_clk`` cycles (40 ns, 32 ``clk`` cycles at
800 MHz and 38 at 937.5 MHz). Both clocks run during reset.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - every core register, the miss table, the open-zone table, the
       allocator and the namespace table are cleared, and dirty map lines are
       lost. Every RW register and both counters read 0, so ENABLE is 0.
       The tag banks are swept to zero in 256 cycles after release;
       STATUS.INIT_DONE then rises. Zone descriptors keep their
       contents. ``fe_req_ready``, ``axi_rready`` and ``axi_bready`` are low
       from the third ``clk`` edge after the assertion, and ``csr_ack`` from
       the third ``reg_clk`` edge, until the block can accept again.
       ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` are low while
       ``rst_n`` is low, from its falling edge, because ``rst_n`` masks
       them at the ports. ``be_valid`` is low from the third ``clk`` edge. A register request raised during the reset is
       performed once after it.
   * - ``reg_rst_n`` alone
     - the register crossing is cleared in both domains, and ``csr_ack``
       is low. Traffic on ``fe_*``, ``be_*`` and ``axi_*`` goes on and
       register contents are kept. A register access in progress is
       performed at most once, with the address and data presented; its
       acknowledge is lost. The host drops ``csr_req`` while ``reg_rst_n``
       is low.
   * - both
     - as ``rst_n`` alone, and the crossing is cleared

``fe_req_ready`` is low until INIT_DONE and ENABLE are both 1. Before a
planned reset firmware clears ENABLE, waits for IDLE and sets FLUSH, which
writes back every dirty map line and every open zone's write pointer. After
any core reset firmware restores the namespace table, MAP_BASE, the free
queue and the descriptors of zones that were open, each as OPEN or CLOSED
with the pointer that the flush wrote, and then sets ENABLE.

Loads and drivers assumed
-------------------------

The constraints drive every input from a ``BUFx2_ASAP7_75t_L`` and load
every output with 4 fF, which stands for the neighbouring block's flip-flop
and a short route at chip level.
