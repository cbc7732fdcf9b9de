Design review
=============

The plan behind the specification was reviewed before design work, from the
requirements and the plan alone, by working concrete cases through it. Rows R
come from that review and rows S from a second one that worked further cases.
Rows F were found while the specification was written, and rows M by the
protocol models. Every fix below is
part of the specification, and each row names the testbench run or the run
record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A write to page 0 of a cached line is followed one cycle later by a
       read of page 0. The read reaches the banks between the write's read
       and its write-back and returns the old PPA. A write of page 1 in its
       place merges into the stale line and loses the first write's PPA.
       Holding such requests instead cuts a sequential write stream to a
       third.
     - WB follows CC directly, and CC takes the line and tag word of a write
       on the same set and way from WB. Writes to a cached line are not
       holds.
     - ``+test=cache``
   * - R2
     - high
     - Reads of the four pages of an uncached line arrive in four cycles.
       The first is known to miss only at CC, so all four send an AXI read.
       The fills return in any order and the line lands in several ways.
     - When the first read takes its entry at CC, the younger reads of the
       line already past ZR are marked and join its chain with no AXI read.
       Later ones are held at ZR on the entry.
     - ``+test=cache``
   * - R3
     - high
     - A write hits a clean line in way 2 and is between CR and WB. A fill
       to the same set sees the line clean, picks way 2 and overwrites the
       merged line.
     - Fills run through ZR, CR, CC and WB. A write to the set in WB is
       forwarded to the fill's CC, so a victim that holds a merged line is
       evicted with it.
     - ``+test=cache``
   * - R4
     - high
     - With 15 of 16 entries busy, three reads of uncached lines pass ZR in
       three cycles. The second misses with no entry left, CC stops, no fill
       can replay and the block hangs. Held requests can also take every
       entry and starve the relocation engine.
     - A request passes ZR only while the free entries exceed the requests
       in ZD, CR and CC by more than one. One entry is kept for relocation.
     - ``+test=miss_table``
   * - R5
     - high
     - A zone converting to conventional has write pointer 12 and cursor 8.
       An append passes ZR as the cursor reaches 12, and the engine writes
       pages 12 to 15 unmapped before the append moves the pointer. The
       other direction copies a PPA before an in-flight write lands.
     - The engine claims each line, new requests to it are held, and it
       converts the line only under the drain rule of the specification.
     - ``+test=reloc``
   * - R6
     - high
     - After power-up the tag banks hold random valid and dirty bits. The
       first miss to a set evicts a random dirty line over a real map line,
       and the AXI valids are unknown in four-state simulation. The kit's
       macro models OR each write into the old word, so zero clears nothing.
     - After every core reset an init sweep zeroes the tag words and the
       PLRU state while ``fe_req_ready`` is low. The project's macro models
       write whole words.
     - ``+test=reset``
   * - R7
     - high
     - A conventional zone converted to sequential keeps its lines cached,
       some dirty. Converted back, a read hits a stale line, and the dirty
       line later overwrites the new map in DRAM.
     - Converting to sequential invalidates each line after its copy
       commands. Converting to conventional invalidates a cached copy before
       the cursor passes the line.
     - ``+test=reloc``
   * - R8
     - high
     - A core reset just after the core acknowledges a read completes the
       handshake with zero data. A register reset during a write leaves the
       core acting on cleared address and data for a few cycles.
     - Each reset is synchronized into both domains, both halves of the
       crossing are reset while either reset is asserted, ``csr_ack`` is low
       during a core reset and the holding registers have no reset.
     - ``+test=reset``
   * - R9
     - medium
     - An open zone's write pointer is kept in flip-flops only. A core reset
       clears it, and the next append to that zone writes a page that is
       already programmed.
     - The block leaves reset disabled. FLUSH writes back dirty lines and
       open-zone pointers before a planned reset, and firmware restores open
       zones' descriptors before it sets ENABLE.
     - ``+test=flush``
   * - R10
     - medium
     - The 832 MHz ECO may change about 1,500 instances. At about seven
       changes per failing path it fixes about 250 endpoints, fewer than a
       layout repaired only to 1.25 ns leaves within 48 ps. An SLVT cap of
       25% at 800 MHz would strand ten points that the ECO can never use.
     - The 800 MHz flow repairs setup against 1.20 ns with sign-off at
       1.25 ns, SLVT may reach 32% at 800 MHz, and static drop is held to
       1.9% at 800 MHz.
     - run records of the 800 MHz closure (``runs/routed_layout.rst``,
       ``runs/full_signoff.rst``: setup +0.169 ns against 1.25 ns, SLVT
       1.0%, drop 1.18%); the ECO rounds' instance counts are not built yet
   * - S1
     - high
     - A dirty line V is evicted by a fill of another line in its set while
       a read of V is already past ZR. The read misses at CC and sends an
       AXI read while V's write is outstanding. DRAM may answer with the old
       line, which is then cached as valid.
     - A miss at CC is also compared with the eviction buffer, including a
       line entering it that cycle. A match waits for the write response,
       then replays.
     - ``+test=cache``
   * - S2
     - high
     - The engine claims line L and a read of L is held on the claim. The
       engine waits for every entry on L, the held read included, and the
       read waits for the engine. The conversion never ends and the miss
       table fills.
     - The drain waits only for entries made before the claim, which replay
       past the claim and complete. Requests held on the claim are
       excluded.
     - ``+test=reloc``
   * - S3
     - high
     - During a conversion to conventional the cursor passes the write
       pointer. An append then gets a page that reads as unmapped below the
       cursor, or takes the cache path and overwrites page 0's mapping.
     - Writes, appends, trims, zone resets and finishes to the zone under
       conversion complete with ZONE_BUSY, and the engine takes the pointer
       through the zone path behind every earlier append.
     - ``+test=reloc``
   * - S4
     - high
     - A read follows a write to the same cached line by one cycle. It
       reaches CC while the write is in OUT, between the bank read and WB,
       and returns the old PPA. A test with a two-cycle gap passes.
     - WB is the cycle right after CC, so the write is in WB when the read
       reaches CC and is forwarded. No stage lies between them.
     - ``+test=cache``
   * - S5
     - high
     - A read held on the claim of a line being converted to sequential
       replays into CR after the engine has copied and invalidated the line.
       It misses, fetches the old map line and returns a superseded PPA
       instead of the destination page.
     - Held and waiting requests replay through ZR, read the descriptor and
       cursor again, and go ahead of new requests.
     - ``+test=reloc``
   * - S6
     - high
     - The engine has claimed an uncached line and sixteen reads of it
       arrive. Each is held and takes an entry, the kept one included. The
       engine's lookup then misses with no entry, and the block hangs. A hold
       can likewise take an entry reserved for a request in ZD, CR or CC.
     - A held request takes an entry only under the same reservation rule
       as a passing one. Otherwise it waits in IN.
     - ``+test=miss_table``
   * - F1
     - high
     - A read hit meets an empty egress. If the egress FIFO has its own
       output register behind the OUT register, ``be_valid`` is loaded at
       edge 7 and sampled at edge 8, over the latency limit.
     - The OUT register is the ``be_*`` register while the FIFO is empty.
     - ``+test=workload``
   * - F2
     - medium
     - A read is accepted two cycles after a conventional write. Its CR
       would fall in the write's WB cycle, so it waits in ZD and is sampled
       at edge 8. The pipeline has no spare cycle, so any wait
       breaks the latency limit.
     - None in the pipeline. The limit holds for a request that waits
       nowhere, and the latency figures are measured in phases of one kind
       of request. The interface wording needs the same condition.
     - ``+test=workload``
   * - F3
     - high
     - ``be_ready`` falls while results leave at one a cycle. The result at
       the first refused edge and four already past ZR arrive before the
       registered stall acts, one more than a four-entry FIFO holds. Run as
       a credit loop, four entries and the port register give five slots on
       a six-cycle loop, 833 pages per 1,000 cycles.
     - ZR issues against six credits, returned at the back-end handshake
       or at a miss, which five FIFO entries and the port register hold.
     - ``+test=workload`` (back-end stall phase), and the last sections of
       ``+test=miss_table`` and ``+test=reloc``, in which replays and copy
       commands wait for a credit with ``be_ready`` low
   * - F4
     - medium
     - A conversion to sequential runs under full-rate read hits. Its copy
       commands either take the port ahead of a result or wait for a gap
       that never comes, and the conversion stops.
     - Each copy command issues from the side register at ZR with its own
       credit, after fills and replays and ahead of new requests.
     - ``+test=reloc``
   * - F5
     - high
     - Four reads miss on one line (a primary and three waiters). After the
       fill the primary replays and matches the waiters' entries, so it is
       held again with a new, younger entry. The oldest waiter then matches
       that entry, and so on. No request on the line ever completes.
     - Replays are not compared at ZR. The requests of a line wait in a
       chain, and a replay that misses again keeps its entry and place.
     - ``+test=miss_table``
   * - F6
     - high
     - At depth 16 a primary and fourteen waiters on one line leave one free
       entry. After the fill the primary needs more than one free entry to
       pass ZR, and nothing else frees one, so the block hangs.
     - A replay keeps its own entry and needs no other, so it passes ZR
       without the reservation check.
     - ``+test=miss_table``
   * - F7
     - high
     - Firmware sets FLUSH right after a core reset, while the init sweep
       runs. IDLE reads 1, so FLUSH starts, and a step on a set not yet swept
       writes a random dirty line over a real map line. A START in the same
       window looks lines up in random tags.
     - IDLE is 0 until the sweep is done, and the engine takes its first
       step after the sweep.
     - ``+test=reset``
   * - F8
     - high
     - The namespace table is clock-gated on its register write. A core
       reset arrives with the gate off, the valid bits keep their value, and
       a request to a namespace that should be invalid is translated.
     - A gate whose group holds a reset flip-flop is enabled while its
       domain's reset is asserted.
     - ``+test=reset``
   * - F9
     - medium
     - During a conversion to conventional a stale dirty copy of the claimed
       line is evicted by another fill between the drain and the
       invalidate. Its AXI write and the engine's map write have different
       IDs, so the stale line can land last.
     - After the invalidate the engine waits again for any eviction entry
       on the line before its own write.
     - ``+test=reloc``
   * - F10
     - medium
     - An append fills the last page of zone Z and its descriptor is written
       FULL. A write to Z that read the old descriptor waits in ZD behind
       fills for more than four cycles, finds the retiring entry gone, and
       reopens Z from the stale pointer.
     - A request that waits in ZD reads its descriptor again every cycle,
       so it reaches ZL within three cycles of the read that it uses.
     - ``+test=zone``
   * - F11
     - low
     - With ``MISS_DEPTH`` at 8, one entry is kept for relocation, so host
       traffic reaches seven outstanding reads and misses the sign-off goal
       of eight.
     - ``MISS_DEPTH`` is chosen from 9 to 24.
     - ``+test=workload``
   * - M1
     - high
     - Read A of an uncached line passes ZR. Read C of the line is held at
       ZR while A is still between ZD and CC. A then misses and takes an
       entry younger than C's, so C replays first and leaves before A.
     - A request that must be held waits in ZR while a request of its line
       is in ZD, CR or CC.
     - ``+test=miss_table``
   * - M2
     - high
     - Write W misses on line L. Read R of L passed ZR before W's entry
       existed and waits in ZD while L's fill is written. W's entry is freed
       as it re-enters ZR, so R finds no older entry, hits and leaves first
       with the old PPA.
     - An entry is freed only when its request completes, and a replay that
       misses again keeps it.
     - ``+test=miss_table``
   * - M3
     - high
     - Read A misses on line L. Read B of L is already past ZR and waits in
       ZD until L's fill is written. A replays behind B, and B hits and
       leaves first.
     - When a request takes an entry at CC, the younger requests of its line
       in ZR, ZD and CR are marked and enter the miss table behind it, even
       on a hit.
     - ``+test=miss_table``

AXI response ID check
---------------------

The check of AXI response IDs in ``euonymus_ftl_832_f1`` changes the
microarchitecture, so its change plan was reviewed in the same way, from the
requirements, the specification and the plan, against the release 1.0 RTL
and the routed 832 MHz layout. Rows A come from that review, and row A7 from
the message model. The runs of ``+test=...`` below are those of the
``euonymus_ftl_832_f1`` bench.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - A1
     - high
     - The plan counted a write as outstanding from its AW handshake.
       Eviction entry 0 sends AW 16, and the DRAM controller holds
       ``axi_wready`` low for six cycles and answers B 16 in between. The
       entry is freed, a read of its line is sent and returns the old line
       from DRAM, and the line is cached with stale PPAs. On the claimed
       line of a conversion, the map write races the eviction write.
     - A write is outstanding from its W handshake. The check masks the
       writer while ``axi_awvalid`` or ``axi_wvalid`` is high with its ID.
     - ``+test=strays`` (section at the W handshake), and a mutant with
       the AW rule fails it
   * - A2
     - high
     - The select of the arriving ``axi_rid`` came out of synthesis ten
       gates deep, with the port behind a 62 ps hold cell. In the routed
       layout it left ``fill_full`` between +48 and -52 ps of setup at SS,
       against the goal of +100 ps.
     - The new logic takes a buffer of its own at each response port and is
       mapped again for depth with the ports' late arrival. Repair may then
       rebuild the new gates only.
     - sign-off setup slack of ``euonymus_ftl_832_f1``
       (``runs/function_eco.rst``)
   * - A3
     - medium
     - ERROR.STRAY placed at the mean of its pins lands near the register
       file, 175 um from the AXI pins, and the stray path then misses
       setup by 80 to 230 ps.
     - A new register is placed by the logic that drives it, and nets that
       carry the ports' arrival pull the new gates four times as hard.
     - sign-off setup slack (``runs/function_eco.rst``)
   * - A4
     - medium
     - The patch replaces the D logic of ``fill_full`` and ``b_valid``,
       and with it their hold chains. Without them ``axi_bvalid`` to
       ``b_valid`` misses hold by 15 ps at FF. Repaired at D, the chains
       sit in series with the select and cost up to 127 ps of setup.
     - Each short branch from a response port that misses hold gets a
       delay cell ahead of the first new gate on it, so the long branches
       keep their setup slack.
     - sign-off hold at FF (``runs/function_eco.rst``)
   * - A5
     - low
     - ``axi_rready`` and ``axi_bready`` are registers, so a beat offered
       up to the third ``clk`` edge after ``rst_n`` falls is accepted as the
       core reset takes effect, and is lost without STRAY.
     - Stated in the interface specification (Response IDs). Release 1.0
       behaves the same.
     - no run aims at that edge (listed in the README)
   * - A6
     - low
     - The release 1.0 ECO count fails any added register, and the 832 MHz
       frozen check holds the logic, so neither accepts the one new
       flip-flop.
     - The change count names the one register that the ECO may add, and
       the revision's sign-off configuration holds ports, pins, outline,
       clock tree and the power layers, not the logic.
     - change count of ``make f1``, frozen check of
       ``euonymus_ftl_832_f1``
   * - A7
     - high
     - Message model under the release 1.0 rule: an R beat with ID 0
       arrives before any request and is taken as the fill of entry 0,
       which holds no primary miss.
     - The response ID check.
     - ``+test=faults``, ``+test=strays``

Spare cells and the metal fix
-----------------------------

The spare plan of ``euonymus_ftl_832_f1_spares`` and the ID register fix of
``euonymus_ftl_832_f2`` were reviewed in the same way, from the
requirements, the spare plan and the change, on the first spare layout (70
clusters, a reach of 22 um). Three plausible metal fixes were worked through
the spare map: the direction bit of the relocation engine inverted
(``u_reloc.to_seq``), the STATUS address added to the decode that clears
ERROR.CFG, and ``flush_start`` delayed by one cycle. By hand each fits in one
cluster or less. Rows P come from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - The scripted fix builds only ``op(L, N)`` at a register's data pin.
       On the three fixes above it stops each time: the inverted bit and the
       decode term are no single term of a layout net, and the delay adds a
       register. Its builds never use AOI21, OAI21, BUFx4 or the flop.
     - An inverted register input is now built from one inverter. A term of
       more nets, a rewire inside a cone and a new register are refused by
       name and left to a fix by hand from the spare map; the integration
       notes say so.
     - the inverted direction bit through ``make f2-patch`` and
       ``eco/metal1.tcl`` on a scratch copy (``spare_c15_inv_0``, proved
       equivalent); the other two refused (``runs/spare_eco.rst``)
   * - P2
     - medium
     - A spare flop joined to the nearest leaf net of its domain lands on a
       gated leaf for 63 of the 70 flops, and would capture only when that
       gate opens.
     - The integration notes now join it to a leaf with the same clock gate
       as the register that it replaces or feeds, chosen by slack.
     - none: no fix of release 1.2 takes a spare flop
   * - P3
     - medium
     - A spare flop with its clock and data rewired but scan enable and scan
       input still tied passes the floorplan check off every chain, because
       the exemption only compared the scan enable's net with the scan
       input's.
     - A spare flop leaves the chain count only while clock, data, scan
       enable and scan input all sit on its cluster's tie.
     - ``make spares-checks-fault`` (clocked spare flop off the chains)
   * - P4
     - medium
     - After the ID fix took three spares of one cluster and a NOR2 of the
       next, the nearest free NOR2 to the read data register was 21.5 um
       away, and 4,893 sites off the pin bands were over 22 um from a free
       NOR2. The grid point by the register file had been dropped as too
       near another cluster.
     - A grid point on the rows always keeps its cluster, so the register
       file has a cluster beside it, and the check holds each
       type of free spare within 28 um of every site once a fix has taken
       spares.
     - ``make f2-checks`` (farthest free NOR2 26.9 um)
   * - P5
     - low
     - The stated bound of 44 um of added wire failed on the ID fix itself:
       one term ran through spares in two clusters, 47.6 um, because each
       gate was chosen by its own distance to the middle of the term.
     - Every gate after the first is taken nearest the gate before it, and
       the build whose chain of wire is shortest wins; both terms now use one
       cluster each. The bound is stated per gate.
     - ``make f2`` (``spare_c07`` and ``spare_c08``)
   * - P6
     - low
     - The reach was 22.13 um at the last site of the top row, which the
       check's 1.08 um sampling missed, and it passed at 22 um.
     - The check samples each 0.54 um and the last site of every row, and
       adds half a step. The reach is stated as 23 um.
     - ``make spares-checks``
   * - P7
     - low
     - The grid's pitch across was said to be half the narrowest span
       between the macro channels; the channels are 14.3 to 28.1 um apart.
     - Restated: every channel edge lies within 5.4 um of a column of points.
     - ``make spares-checks``

Low-power stepping
------------------

The power plan of ``euonymus_ftl_832_lp`` (*Power of the low-power stepping*)
was reviewed before its RTL was patched, from the requirements, the plan and
the metal fix's RTL, with the trial clock tree database of the stepping and
the released layout as measured by the timer on placement parasitics. The
cases worked were a write and a read in the cycle that a macro's gate opens,
accesses back to back and after a long idle, a line fill, the tag sweep
after each reset, the first cycle after each reset, shift and capture, the
four-state start, glitches of ``ce``, the SRAM hold and read-data paths, and
the register gating rule, and in these the plan's logic held. Rows L1 to L5
come from that review. Row L6 was found while the flush was written into the
interface note from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - high
     - The gate at the macro's clock pin drives the macro's 25 fF itself:
       140 ps and a 291 ps edge at SS by Liberty, 150 ps in the trial. At FF
       the macros then lag the registers that drive their addresses by up to
       30 ps (``u_zone0`` from 12 ps ahead to 30 ps behind), the tree stage
       added 1,525 hold buffers against 1,277, and the worst read-data slack
       from a tag bank fell from 249 to 148 ps.
     - The gate and a BUFx12f stand at the clock pin, and the buffer drives
       the pin, so the gate drives one buffer input (22 ps at SS).
     - ``make lp``: no macro input is driven by a hold cell (8 of 824 in the
       metal fix)
   * - L2
     - medium
     - The enable setup budget counted the uncertainty twice and took the
       gate's setup as under 50 ps. The table gives 52 to 66 ps, and with a
       150 ps gate the enable of zone bank 1 would have kept 78 ps.
     - Recomputed in the plan for the gate beside its buffer; sign-off
       times every gate's enable.
     - sign-off of ``euonymus_ftl_832_lp`` (gating checks in ``slack``)
   * - L3
     - medium
     - The SRAM clock lead was counted in tree stages, but the trial's trunk
       held BUFx4f cells, so one stage ranged from 23 to 99 ps.
     - Each gate climbs the tree until the timer puts its macro 90 ps ahead
       of the leaf that serves its registers.
     - ``make lp`` (``flow/lp/cts.tcl`` prints each macro's lead)
   * - L4
     - low
     - The plan left 3 mW between the estimate and the 40 mW goal; at
       832 MHz a view costs 2.37 mW and the gates remove 12.9 to 14.4 mW,
       which leaves 2.3 mW.
     - Restated in the plan.
     - power of ``euonymus_ftl_832_lp`` in sign-off
   * - L5
     - low
     - The specification said that every clock gate's test enable is
       ``scan_en`` and that the macro inputs meet hold without buffers. The
       SRAM gates tie the test enable low, and L1 broke the second
       statement.
     - Both statements amended for the stepping.
     - ``doc/spec.rst``
   * - L6
     - medium
     - ENABLE set while a flush runs. A line written after its flush step
       and then evicted while the step's write-back is still outstanding has
       two writes to one address outstanding, on AWIDs 16 and 17, and the
       map DRAM may keep the older. A later miss returns the PPAs from
       before the write. The directed bench ``tb/ftl_flush_enable_tb.sv``
       shows it with a flush write-back of 400 cycles (AWID 16) and the
       eviction's write of 4 (AWID 17): line 0x280 was written with PPA
       0x04040004 and a miss read 0x04040000.
     - The released revisions up to ``euonymus_ftl_832_lp`` keep it, since
       their function is frozen: the interface note requires ENABLE to stay
       0 from the FLUSH write until FLUSH_BUSY clears, as the planned reset
       already does. ``euonymus_ftl_832_lp_f3`` fixes it at its cause: the
       flush step leaves a written-back line invalid, so a later miss on it
       waits for the write response (rows W1 to W4 below).
     - ``make model-cases`` (``FIX_L6``), and ``make flush-enable-runs``,
       which fails with the listed miss on every revision before the fix
       and passes on ``euonymus_ftl_832_lp_f3``; its
       control run, with ENABLE set after FLUSH_BUSY clears, passes on all.
       The flush bench's own sign-off configuration runs it on the fix's
       RTL, synthesis and final netlist.

Flush fix
---------

The fix of row L6 in ``euonymus_ftl_832_lp_f3`` (``eco/f3_rtl.patch``) was
reviewed before its layout was changed, from the requirements, the
specification's flush, ordering, cache and eviction sections, the interface
note and the patched RTL. The cases worked were a read, a write, a trim and
a miss on the line from two cycles ahead of its step in CC to three cycles
behind it, the step meeting a fill or an eviction of its set with both
eviction entries busy, a conversion of the line's zone in either direction,
a flush with nothing dirty, a refused FLUSH, a core reset and a register
reset in the middle of a flush, the first cycle after each, and a flush with
ENABLE at 0 throughout. In these the fix held: a written-back line leaves the
cache in the cycle its line enters the eviction buffer, a request one cycle
behind sees the way invalid through the WB forwarding and is held on the
eviction entry, and ``zd_block`` keeps any request out of CC two cycles
behind. No pair of a map DRAM read and write, or of two writes, to one line
is left unordered (``runs/flush_fix.rst``). A conversion's lookup or
invalidation landing one to three cycles behind a step on its own line never
occurred in the runs, and rests on the reasoning alone.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - W1
     - low
     - The interface note's opening said that the revisions differ at the
       ports and registers only where Response IDs and the ERROR register
       say so. The ID register differs from the metal fix on, and after a
       flush in ``euonymus_ftl_832_lp_f3`` a read of a line that was dirty
       sends an AR and counts a miss where the stepping hits.
     - The opening lists every revision and points to the ID register and
       Flush sections.
     - ``doc/interface.rst``
   * - W2
     - low
     - Row L6 pointed to rows that did not exist, under a letter that rows
       F1 to F11 already use.
     - This review's rows are W1 to W4.
     - ``doc/design_review.rst``
   * - W3
     - medium
     - The directed bench sends its write hundreds of cycles after the step.
       It never puts a request one cycle behind the step, forwards a write
       into the step, or fills the way that a step has just written back,
       so a fix that failed in those cycles would pass it.
     - ``tb/ftl_flush_stress_tb.sv`` sends random traffic to the set that
       the sweep is on, with conversions and resets in the middle of some
       flushes, and checks every completion and the map DRAM. In the
       review's runs, on the stepping 17 of 19 seeds failed with two writes of one line
       outstanding or a stale PPA; on the fix every seed passed (45 with
       traffic alone, 40 with a conversion to sequential, 15 to
       conventional, 13 with a reset), with 60 requests one cycle behind a
       step and 547 writes forwarded into one.
     - ``make flush-enable-runs`` (seven stress runs on the fix, one
       listed miss on the stepping)
   * - W4
     - low
     - With ENABLE at 0 throughout, the fix still changes the cache after a
       flush: 1,024 dirty lines flushed and then read once each gave
       MISS_COUNT +1,024 and 6,168 cycles on the fix, against +0 and 1,031
       cycles on the stepping. HIT_COUNT rose by 1,024 on both, because a
       miss's replay counts as a hit.
     - None needed: the map DRAM and descriptors end as before, and the
       planned reset loses nothing. The interface note states the misses.
     - ``make flush-enable-runs`` (stress run with ``+hits_after``)

Speed grade
-----------

The change plan of the 937.5 MHz grade ``euonymus_ftl_938`` was reviewed
before its RTL was written, from the requirements, the plan and the flush
fix's RTL. The trial at 1066.6 ps (``runs/speed_grade_trial.rst``) called for
one change of the microarchitecture: the response ID check moves behind the
response registers, so that ``axi_rid`` and ``axi_bid`` reach registers
alone. The plan put the check for the fill and the release on the registered
ID, compared with a copy of the outstanding set of the beat's own cycle, and
set ERROR.STRAY in the cycle after the beat. The cases worked were back to
back R beats, a stray R beat before a good one, an R beat in the cycle of
its own AR handshake, RRESP errors with and without an outstanding ID, B
beats for IDs 16, 17 and 18 back to back and beside stray ones, the flush
write-backs, the idle output, the miss table's S_READ exit, a reset in
mid-beat and scan. The review also ran the planned AXI manager beside the
flush fix's in lock step, with random traffic and resets. Rows G come from
that review.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - medium
     - In the plan every beat set ``fill_full``. A stray R beat then held
       ``idle`` low for one cycle, so STATUS.IDLE read 0, a FLUSH written
       in that cycle was refused with ERROR.CFG, and a stray beat at the end
       of a flush's drain cleared FLUSH_BUSY one cycle late.
     - A beat sets ``fill_loaded``. ``fill_full``, which the rest of the
       block reads (idle, ``axi_rready``, the fill outputs), is
       ``fill_loaded`` with the outstanding bit that was kept beside the
       beat, so it never rises for a stray beat.
     - lock-step run of the AXI manager against the flush fix's, below;
       ``+test=strays``, ``+test=faults``
   * - G2
     - medium
     - With ERROR.STRAY one cycle after the beat, a B error and a stray R
       beat one cycle later no longer set ERROR.AXI and ERROR.STRAY at one
       edge. The clearing sweep of ``+test=strays`` then reads AXI 0 and
       STRAY 1 in the step where the clear lands between them. Sign-off's
       coverage run of that test failed so on the first patch (``ERROR
       [cycle 14576] ERROR.AXI 0 and ERROR.STRAY 1, set at one edge and
       cleared by one write (delay 8)``).
     - ERROR.STRAY keeps the decode of the arriving ID and is set at the
       edge that takes the beat, as in the flush fix. Only the fill and the
       release read the registered ID. One register endpoint
       (``u_csr.error_stray``) keeps logic behind ``axi_rid`` and
       ``axi_bid``.
     - ``+test=strays``; the lock-step run; the grade's sign-off slack
   * - G3
     - medium
     - ``fill_valid`` and ``fill_error_valid`` now end in a select of the
       kept outstanding set by ``read_id``. Behind them stand the hazard
       tracker's takes and every miss-table state, the layout that the
       Response ID check section turned down at 832 MHz.
     - None in the RTL. The select starts at registers, and the trial kept
       +127 ps in the miss table and +135 ps in the hazard tracker. The
       grade's sign-off reads these endpoints.
     - ``runs/speed_grade.rst``
   * - G4
     - low
     - The plan left open the clock of the new registers, the reset of the
       B beat flag and the B select outside IDs 16 to 18. A select written
       as ``write_outstanding_q[b_id - 16]`` reads X in a four-state
       simulation for any other ID.
     - ``read_outstanding_q`` is loaded with the read data on the read
       gate's clock, ``write_outstanding_q`` with ``b_id`` on the B
       handshake, ``b_beat`` is reset as ``b_valid`` was, and the B select
       compares each of the three IDs.
     - ``make check-reset`` on the grade's RTL; ``+test=faults``
       (``dup_bid=16``)

The review also listed what the documents must state: the grade's ID value
(0x4654_4C04, REVISION 0x04) in the revision table, with the flush driver
rule reading "0x03 or more", and the Response ID check section rewritten
for the registered check and its new flip-flops, which lengthen the scan
chains. The lock-step run (``make g938-axi-lockstep``) drives the grade's
AXI manager and the flush fix's with the same random beats, stray R and B
beats among them, and 50 resets a run, and compares every output in every
cycle, ``idle`` and ``stray_event`` included.
