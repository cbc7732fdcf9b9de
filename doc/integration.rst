Euonymus-FTL integration notes
==============================

Euonymus-FTL is handed to the chip as one hardened block, ``euonymus_ftl``,
in ASAP7. It comes in eight revisions with one footprint. The 800 MHz
revision is the layout of the flow, and the 832 MHz revision is that layout
after the timing ECO rounds, which resize cells, swap their threshold voltage
and add buffers. Both are release 1.0. Release 1.1 adds a third revision,
the 832 MHz layout after a functional ECO that checks the IDs of AXI
responses (``euonymus_ftl_832_f1``), for the next stepping. Release 1.2 adds
that layout with spare cells in its filler sites
(``euonymus_ftl_832_f1_spares``), which is the next stepping's tape-out
layout, and a metal-only fix of it that gives the revision in the ID register
(``euonymus_ftl_832_f2``). All five leave the ports, pins, outline, power
grid and clock tree as they are, so a chip floorplan and hookup made for one
revision serve the others. The timing views, the cells inside and, from the
third revision on, ERROR bit 3 and the length of scan chain 5 differ, and
the ID register of the fifth reads 0x4654_4C02. Release 1.3 adds the
low-power stepping, release 1.4 its flush fix and release 1.5 the 937.5 MHz
speed grade. Each is laid out with its own clock tree or changed in metal,
on the same die, pins and grid (see the sections on each below).

What is seen at the ports and registers is given in *Euonymus-FTL
interface*. This note gives what the chip team needs to place, clock, reset,
supply and test the block. Figures that a later layout or ECO run changes
stand in `Measured figures`_ at the end, each with the run that gives it.

Block and revisions
-------------------

.. list-table::
   :header-rows: 1

   * - revision
     - ``clk`` period
     - functional constraints
     - routed database
     - views
   * - 800 MHz, current stepping (release 1.0)
     - 1.25 ns
     - ``constraints/func.sdc``
     - ``build/euonymus_ftl/11_final.odb``
     - ``build/views/800/``
   * - 832 MHz, release 1.0
     - 1.2019 ns (1201.9 ps in the constraints)
     - ``constraints/func.sdc`` with ``core_period`` set to 1201.9 before it
       is read
     - ``build/euonymus_ftl_832/final.odb``
     - ``build/views/832/``
   * - 832 MHz with the response ID check, next stepping (release 1.1)
     - 1.2019 ns
     - as the 832 MHz revision
     - ``build/euonymus_ftl_832_f1/final.odb``
     - ``build/views/832_f1/``
   * - the same with spare cells, next stepping's tape-out (release 1.2)
     - 1.2019 ns
     - as the 832 MHz revision
     - ``build/euonymus_ftl_832_f1_spares/final.odb``
     - ``build/views/832_f1_spares/``
   * - metal fix with the revision in the ID register (release 1.2)
     - 1.2019 ns
     - as the 832 MHz revision
     - ``build/euonymus_ftl_832_f2/final.odb``
     - ``build/views/832_f2/``
   * - low-power stepping, the metal fix's function laid out anew with
       clock gates and spares (release 1.3)
     - 1.2019 ns
     - as the 832 MHz revision
     - ``build/euonymus_ftl_832_lp/final.odb``
     - ``build/views/832_lp/``
   * - flush fix of the low-power stepping, a metal-only change of it
       (release 1.4)
     - 1.2019 ns
     - as the 832 MHz revision
     - ``build/euonymus_ftl_832_lp_f3/final.odb``
     - ``build/views/832_lp_f3/``
   * - 937.5 MHz speed grade, the flush fix's function laid out anew
       (release 1.5)
     - 1.0666 ns (1066.6 ps in the constraints)
     - ``constraints/func_938.sdc``, which sets ``core_period`` to 1066.6
       and reads ``constraints/func.sdc``
     - ``build/euonymus_ftl_938/final.odb``
     - ``build/views/938/``

- The die is 134.136 x 200.340 um. The views are drawn for placement in R0,
  with the front end to the west, the back end to the east, the map DRAM to
  the north and the register port, clocks, resets and scan to the south.
- The block holds ten SRAM macros. The kit has no layout for them, so they
  are empty cells in the block's GDS, and the chip's DRC and LVS see them as
  the block's own sign-off does, as abstracts.
- Signals use M1 to M7 and the supply mesh M8 and M9, which is the top
  metal. The abstract blocks every layer over the whole die, so no chip
  wire crosses the block.
- The cell in the LEF and both Liberty files is ``euonymus_ftl``, with the
  ports of the interface note. The library names carry the revision and
  corner (``euonymus_ftl_800_ss``, ``euonymus_ftl_832_ff``,
  ``euonymus_ftl_832_f1_ss``), so that a chip flow tells the revisions
  apart.
- A chip simulation of the RTL or of the netlist must take the SRAM models
  in ``tb/models/``. The kit's models OR each write into the old word and
  never clear a bit.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - functional period
     - shift period
     - source at the chip
   * - ``clk``
     - 1.25 ns or 1.2019 ns, and 1.0666 ns for the speed grade
     - 10 ns
     - the map DRAM's DFI clock, which also clocks the DRAM controller's
       AXI port, so that fills cross no clock domain. The speed grade
       pairs with LPDDR5X at 7,500 MT/s, whose DFI clock is 937.5 MHz.
   * - ``reg_clk``
     - 5 ns
     - 10 ns
     - the register bus clock, asynchronous to ``clk``

- The sign-off constraints drive the clock ports from a BUFx2 like every
  other input. The timing models are written with no driving cell on the
  clock ports (``clock_port_driver`` 0), so they leave the clock driver to
  the chip's own tree. The models give each clock pin's load.
- The port budgets count from the mean clock arrival at the block's
  registers, not from the clock port. The chip's tree must treat each clock
  port as a sink with the insertion delay of the models' clock tree paths,
  so that the block's registers line up with their neighbours'.
- Both clocks must run while either reset is asserted.
- In shift mode the tester drives both clock ports at 100 MHz.

Resets
------

``rst_n`` resets the core and the AXI interface, and ``reg_rst_n`` the
register domain. Both are asynchronous and active low, and each is brought
into both clock domains by two-flop synchronizers inside the block, so the
chip may assert and release them at any time.

- Each assertion must last at least 8 ``reg_clk`` cycles with both clocks
  running, which is 40 ns in functional mode (32 ``clk`` cycles at
  800 MHz) and 80 ns at the shift period.
- Either reset may be asserted alone. ``rst_n`` also resets the DRAM
  controller's AXI side, so the chip drives both from one reset. The front
  end and the back end hold their valids low while ``rst_n`` is asserted.
- ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` fall with ``rst_n``
  through a gate at the ports, without a register, as AXI4 asks of a
  manager.
- The constraints bound the wire from each reset port to the first stages
  of its synchronizers to 1.25 ns, and the path from ``rst_n`` to the three
  AXI valids to 1.9 ns with the ports' budgets counted in, and time no hold
  on them. The chip has no timing to meet on these ports beyond a clean
  edge.
- While ``scan_en`` is 1 a reset has no effect apart from that gate.
- After a core reset ``fe_req_ready`` stays low until the tag banks are
  swept (256 ``clk`` cycles) and firmware sets ENABLE, as the interface
  note describes.

Map DRAM
--------

The block raises AW and W of a write in the same cycle, so the DRAM
controller may hold AWREADY and WREADY until it sees both valids, as AXI4
allows. It must deliver a B beat while an R beat waits for
``axi_rready``. A fill leaves the fill register only once an eviction-buffer
entry is free, and ``axi_rready`` stays low while that register holds a
line. With both entries waiting for their write responses, only a B beat
frees one. A controller that keeps B behind a refused R beat therefore hangs
the block.

Port budgets
------------

The constraints of every revision hold the block to these budgets. They stay
fixed in ps in every mode, and the minimum external delay is 0 ps. Every port
on ``fe_*``, ``be_*`` and ``axi_*`` is driven from or captured in a
flip-flop at the block edge.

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
     - 500 ps of ``clk``
     - 720 ps
     - 672 ps
     - 537 ps
   * - ``be_*``
     - east
     - 560 ps of ``clk``
     - 660 ps
     - 612 ps
     - 477 ps
   * - ``axi_*``
     - north
     - 650 ps of ``clk``
     - 570 ps
     - 522 ps
     - 387 ps
   * - ``csr_*``
     - south
     - 2 ns of ``reg_clk``
     - 2,970 ps
     - 2,970 ps
     - 2,970 ps
   * - ``scan_in``, ``scan_out``, functional mode
     - south
     - 300 ps of the chain's clock
     - the chains carry no data
     - the chains carry no data
     - the chains carry no data
   * - ``scan_in``, ``scan_out``, shift mode
     - south
     - 4 ns of the 10 ns shift clock
     - 5,970 ps
     - 5,970 ps
     - 5,970 ps

The budgets assume the following at the chip:

- Every input is driven by a ``BUFx2_ASAP7_75t_L``, and every output sees
  4 fF, which stands for the neighbour's flip-flop and a short route. The
  timing models leave the clock ports' driver out, as above.
- The external delay holds the neighbour's clock-to-output, its logic and
  the chip route. A stronger driver or a lighter load only helps, and a
  long route must fit in the external delay.
- ``scan_en`` is held constant in each mode and has no budget.

The timing models describe the real port arcs, so the chip checks its paths
with them and not with the budgets.

Pins
----

Every signal pin stands on the die edge, at least 4 um from a corner. Within
an interface the pins are 0.096 um (two tracks) apart. Each interface is kept together
and in bit order. The pins of the east and west edges are on M4 and those
of the north and south edges on M5.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports, in order along the edge
     - span (um)
   * - north, west to east
     - M5
     - ``axi_ar*``, ``axi_aw*``, ``axi_b*``, ``axi_r*``, ``axi_w*``
     - x 59.24 to 126.54
   * - west, south to north
     - M4
     - ``fe_req_valid``, ``fe_req_ready``, ``fe_req_data[0]`` to ``[127]``
     - y 158.80 to 171.18
   * - east, south to north
     - M4
     - ``be_valid``, ``be_ready``, ``be_data[0]`` to ``[127]``
     - y 155.24 to 167.63
   * - south, west to east
     - M5
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - x 49.93 to 53.00
   * - south
     - M5
     - ``csr_req``, ``csr_ack``, ``csr_write``, ``csr_addr``,
       ``csr_wdata``, ``csr_rdata``
     - x 60.59 to 68.46
   * - south
     - M5
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - x 68.56 to 68.84

``doc/pin_order.txt`` gives every port with its edge, layer and centre in
the die. It is generated from the routed DEF (``make pin-order``) and is the
same for every revision. ``make views`` traces the order again from each
revision's DEF and fails when any differs from it.

The layouts with the AXI handshake, reset and reserved-superblock mends
placed the pins anew, so this pin map is not that of release 1.5. Every
interface keeps its edge, layer, pitch and bit order, but the spans above
moved (the south pins by up to 54 um) and ``axi_ar*`` now comes ahead of
``axi_aw*`` on the north edge. A chip floorplan made for release 1.5 must
take the new ``doc/pin_order.txt``. The flow still places pins by interface
group from the netlist, so a later full layout can move them again unless it
replays this list.

Supply
------

The block's supply pins are its M9 straps, 1.6 um wide, which run north to
south from y = 1.07 to 199.27 um. There is one VDD and one VSS strap every
10.8 um, VDD centred at x = 11.88 + 10.8k um and VSS at x = 6.48 + 10.8k um
(k = 0 to 11). M9 is the top metal, so the supply reaches the block through
bumps whose pads land on these straps.

The static drop was analysed with the bumps below. Each rail's bumps stand
50 um apart along the straps, and the VSS rows lie halfway between the VDD
rows. Each bump has a 16 um pad on one strap of its net and feeds it at
three points, 8 um apart along the strap.

.. list-table::
   :header-rows: 1

   * - rail
     - strap centres x (um)
     - bump centres y (um)
     - bumps
   * - VDD
     - 22.68, 65.88, 109.08
     - 20, 70, 120, 170
     - 12
   * - VSS
     - 28.08, 71.28, 114.48
     - 45, 95, 145
     - 9

- The drop figure comes from the sign-off tool's static analysis at TT
  (0.7 V), with every bump point above held at the supply and the power of
  the testbench's sustained workload. The SRAMs' share of that power comes
  from their typical views and is an estimate.
- The limit is 2% per rail. The 800 MHz revision is held to 1.9%, because
  the 832 MHz revision adds about 4% of logic power on the same grid.
- The block's drop adds to the chip's own, from the supply to the bumps. The
  chip must keep its share small enough that the sum stays within its
  limit.
- A chip bump map must place at least these bumps, on these straps. Fewer
  bumps, or pads that miss the straps, make the figure invalid, and a
  denser map lowers it.

Scan
----

The block has full scan in 16 chains, stitched after global placement. Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``.

- Chains 0 to 14 hold the ``clk`` flip-flops and chain 15 the ``reg_clk``
  flip-flops. No chain mixes the clocks, and none ends on a synchronizer's
  first stage.
- Each chain's length, and whether it gives out the complement of what was
  shifted in, is traced from each revision's DEF and listed in the views'
  ``README.txt``. The scan flip-flops have only an inverted output, so a
  chain inverts when it holds an odd number of inversions.
- To shift, the chip holds ``scan_en`` at 1 and drives both clock ports at
  100 MHz, with 4 ns of the period on each side for the tester. ``scan_en``
  is also the test enable of every clock gate, so every gated register
  shifts.
- ``scan_en`` is not timed, because each mode holds it constant. It must be
  settled before the first shift edge and held until the last.
- In functional mode ``scan_en`` is 0 and the scan ports carry no data. A
  chip without scan ties ``scan_en`` and ``scan_in`` low.

Changes in the revision with the response ID check
---------------------------------------------------

``euonymus_ftl_832_f1`` is the 832 MHz layout with 284 cells added, 27
removed and none of the others moved or resized. For the chip:

- ERROR bit 3 (STRAY) is set when the DRAM controller sends an R or B beat
  whose ID has no response outstanding. The beat is accepted and dropped.
  Firmware clears the bit by writing 1, as the other ERROR bits. The ID
  register reads 0x4654_4C01, as in release 1.0.
- The DRAM controller must answer each AR with one R beat and each write
  with one B beat, after its AW and W beats. A controller that answered a write
  before its data, which AXI4 forbids and release 1.0 took, now sets STRAY.
- Scan chain 5 holds 683 flip-flops (682 before) and gives out the
  complement of what was shifted in. The other chains are unchanged.
- The timing views are this revision's own. The paths from ``axi_rvalid``,
  ``axi_rid``, ``axi_bvalid`` and ``axi_bid`` pass the new check, so their
  setup arcs are longer than in the 832 MHz revision, within the same
  650 ps budget.
- The netlist of the views is the patched one, and chip simulations of the
  RTL take the sources that ``make f1-sources`` writes, which are ``rtl/``
  with ``eco/f1_rtl.patch`` applied.

Changes in the metal-fix revision
---------------------------------

``euonymus_ftl_832_f2`` is the spare layout with four spares rewired and
nine nets routed again. No cell or filler is added, removed or moved, so only
the masks of M1 to M7 and their vias differ from the spare layout. For the
chip:

- The ID register reads 0x4654_4C02. Bits 7:0 (REVISION) are 0x02 in this
  revision and 0x01 in the others (*Euonymus-FTL interface*, Revisions of
  the ID register). Nothing else at the ports or registers changes.
- The fix takes ``spare_c07_inv_0``, ``spare_c07_nor2``,
  ``spare_c08_inv_0`` and ``spare_c08_nor2``, by the read data register of
  the register port. The spares left are listed by ``make f2-checks``.
- The timing views are this revision's own. The paths into read data bits 0
  and 1 pass two more gates, with over 0.4 ns of setup slack left.
- Chip simulations of the RTL take the sources that ``make f2-sources``
  writes, ``rtl/`` with ``eco/f1_rtl.patch`` and ``eco/f2_rtl.patch``.

Changes in the low-power stepping
---------------------------------

``euonymus_ftl_832_lp`` is a new layout of all layers with the function of
the metal fix, so a chip that takes it changes every mask. At the block's
boundary nothing changes. The die, the macros' places and orientations, the
pins, their order and layers, and the M8 and M9 grid are those of the
released layout, and the floorplan check compares every one of them. For
the chip:

- The block takes 36.9 mW in the workload at 832 MHz instead of 50.7 mW
  (*Power of the low-power stepping*). Of the saving 13 mW rest on the SRAM
  views, which charge an idle edge as much as an access, so it is an
  estimate and the real saving is smaller. The grid's static drop falls with
  it.
- Each SRAM's clock passes its own clock gate, enabled by the macro's access.
  The gate's test enable is tied low, so in shift mode too an SRAM is clocked
  only in cycles in which the shifting registers happen to drive its ``ce``,
  as a free clock would have clocked it. A chip test that expected every
  shift edge at the SRAMs must not rely on it. The register gates still open
  on ``scan_en``, and the 16 chains are unchanged in number and clocks.
- The clock tree is new. Its latency, skew at the port registers and the
  model clock paths are in the measured figures below, and the port budgets
  hold as before.
- ID reads 0x4654_4C02, as in the metal fix. The spares are placed by the
  same stage, on the same grid, and ``make lp-checks`` lists them.
- Chip simulations of the RTL take the sources that ``make lp-sources``
  writes, ``rtl/`` with the patches of the metal fix and
  ``eco/lp_rtl.patch``. They need ``tb/models/ICGx1_ASAP7_75t_L.v`` as
  before.

Changes in the flush fix
------------------------

``euonymus_ftl_832_lp_f3`` is the low-power stepping with the flush fix of
``eco/f3_rtl.patch`` made from its spare cells and metal alone. It is the
layout that tapes out next. Every base layer, the clock tree, the pins and
their order, the outline and the M8 and M9 grid are those of the stepping,
and sign-off's frozen check holds them. For the chip:

- Nothing changes at the pins or in the scan chains. The two patched terms
  lie inside the block between registers, and the views are written again
  from the new database.
- ID reads 0x4654_4C03. Firmware reads REVISION to know whether it must keep
  ENABLE at 0 from the FLUSH write until FLUSH_BUSY clears.
- A flush step leaves each written-back line invalid, so with ENABLE set
  during a flush no line can have two writes outstanding, and a miss never
  reads a map line older than the last write to it. After any flush, the
  first access to each line that was dirty is a miss. The planned reset
  (ENABLE 0, FLUSH, reset) is unchanged.
- Chip simulations of the RTL take the sources that ``make f3-sources``
  writes, the stepping's with ``eco/f3_rtl.patch`` on top.

The erratum of the flush (design review, L6) stays in every earlier
revision, and so does its firmware rule:

.. list-table::
   :header-rows: 1

   * - revision
     - REVISION
     - stale map line with ENABLE set during a flush
     - firmware rule
   * - ``euonymus_ftl``, ``euonymus_ftl_832``, ``euonymus_ftl_832_f1``,
       ``euonymus_ftl_832_f1_spares``
     - 0x01
     - yes
     - ENABLE at 0 from the FLUSH write until FLUSH_BUSY clears
   * - ``euonymus_ftl_832_f2``, ``euonymus_ftl_832_lp``
     - 0x02
     - yes
     - as above
   * - ``euonymus_ftl_832_lp_f3``
     - 0x03
     - no
     - none

Changes in the speed grade
--------------------------

``euonymus_ftl_938`` is a full-layer stepping with the flush fix's function
at 937.5 MHz, for the high-IOPS model whose map DRAM is LPDDR5X at
7,500 MT/s. Its ``clk`` is that DRAM's DFI clock (1.0666 ns), which also
clocks the DRAM controller's AXI port, so that fills still cross no clock
domain. ``reg_clk`` and the shift clock are unchanged. For the chip:

- The die, outline, ports, pins, pin order and the M8 and M9 grid are the
  flush fix's, and sign-off's frozen check holds them against its routed
  database. A chip floorplan and hookup made for the flush fix serve the
  grade.
- Every port keeps its budget in ps, so less of each period is left inside
  the block (see `Port budgets`_). The timing models of the grade are
  written at 1066.6 ps and must be used with the grade's clock.
- Nothing changes in cycles at the ports. Requests, completions, AXI
  handshakes, fills, write responses, refusals, the flush and the resets
  take the same cycles as in the flush fix, and the bench's latencies (7
  and 7 cycles) and throughput figures are the same. Inside, the AXI
  manager compares a response's ID one cycle after the beat, and the
  register file forms ERROR.STRAY so that it reads as before.
- ID reads 0x4654_4C04. 0x04 has the fields and behaviour of 0x03, so
  ENABLE may be set during a flush.
- The grade has its own clock tree and cells, so the clock tree paths of the
  models, the scan chains' lengths and the hold figures differ from the
  flush fix's (see `Measured figures`_). The chains still end on no
  synchronizer and keep their order by clock branch.
- Chip simulations of the RTL take the sources that ``make g938-sources``
  writes, the flush fix's with ``eco/g938_rtl.patch`` on top.

Spare cells
-----------

The tape-out layout of the next stepping, ``euonymus_ftl_832_f1_spares``, is
``euonymus_ftl_832_f1`` with clusters of spare cells in its filler sites, so
that a later fix can be made in the metal layers alone. The spares take no
part in the function, and no cell of the start moves.

We expect the fixes of this block to be small changes of control logic: a
control or status bit of the wrong sense, a term missing from an address
decode or an enable, a select between two values, or a one-bit flag that
must come a cycle later. Each cluster holds the cells for one such fix, or
for part of a larger one with its neighbours.

.. list-table::
   :header-rows: 1

   * - cell
     - in each cluster
     - in the layout
     - serves
   * - ``INVx2``
     - 2
     - 168
     - an inverted bit, and the inputs of the gates below
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - 84 each
     - a term added to or taken from a decode
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 84 each
     - a term of three inputs, or an AND-OR in one stage
   * - ``AO22x1``
     - 1
     - 84
     - a two-input select, with an inverter on the select (the kit has no
       multiplexer)
   * - ``BUFx4``
     - 1
     - 84
     - a long or heavily loaded wire after a fix
   * - ``SDFHx1``
     - 1
     - 84
     - a one-cycle delay or a held flag
   * - ``TIELOx1``
     - 1
     - 84
     - the tie of the cluster's inputs

The spares are 756 cells and 84 ties, 840 instances or 1.99% of the
42,119 of the start, and 98.0 um² (0.87 point of the free area). All are
LVT of the drives that the flow itself uses.

Cluster centres stand on a grid of 10.8 um across and 21.6 um up the rows,
and every edge of a channel between two macro columns lies within 5.4 um of
a column of points. A point inside a macro, a halo or a pin band (4.32 um
along each core edge) moves to the nearest free sites, and is dropped if it
lands within 8.1 um of a cluster already placed. A point on the rows always
keeps its cluster, so the crowded logic of the register file gets clusters
of its own. Free sites are sought within half a pitch each way, then within
a whole pitch, so that a crowded window leaves no hole in the grid. A full
grid of this pitch leaves no site more than 16.2 um from a point. The macro
columns, the pin bands and crowded windows stretch that to 22.70 um in the
spare layout, under the north pins, and the check samples the rows each
0.54 um, so we hold every site to 23 um from a cluster centre. A gate taken
at that distance adds at most 46 um of wire, there and back.

- Every spare is named ``spare_cNN_TYPE`` (``spare_c07_nor2``), and its
  cluster's tie is ``spare_cNN_tie`` on the net ``spare_cNN_lo``.
  ``doc/spare_map.txt`` lists each cluster's centre in the die and its free
  spares. A metal fix finds the nearest free spare of a type by name and
  place, as ``eco/metal1.tcl`` does.
- Every input is tied low to its cluster's tie cell, and every output is
  left open. A spare is free while all its inputs sit on the tie net and its
  output drives nothing. The database marks the spares untouchable, so no
  timing repair takes one.
- The flop's clock, scan enable, scan input and data are tied low as well.
  It draws no clock power, adds no sink to the tree and stays out of the
  chains. A fix that uses it joins its clock to a leaf net with the same
  clock gate as the register that it replaces or feeds, chosen by the slack
  of the paths that the leaf already launches (the nearest leaf is often a
  gated one), and stitches it into a chain. The floorplan check counts it
  as a scan flop from the moment its clock or data leaves the tie. The flop
  has no reset, so its first value comes from the first clock edge with data.
- A metal fix must keep every cell and filler in place, and may change only
  wires and vias on M1 to M7. It takes spares by rewiring their inputs off
  the tie and their outputs onto the logic.
- The scripted fix (``eco/metal1.tcl`` with ``scripts/metal_patch.py``)
  builds a changed register input that is the inverse of its old net, or a
  two-input term of its old net and one other net of the layout (AND, OR,
  XOR and their inverted forms), from inverters, NAND2, NOR2 and AO22. Every
  gate after the first is taken nearest the gate before it. A new register,
  a rewire inside a cone, or a term of more nets is refused, and must be
  made by hand from ``doc/spare_map.txt`` and proved the same way.
- Once a fix has taken spares, every site must still have a free spare of
  each type within 28 um. After the fix of ``euonymus_ftl_832_f2`` the
  farthest is a NOR2 at 26.9 um from the south pin band under the register
  file.

Views
-----

``make views`` writes the views of the eight revisions into
``build/views/800/``, ``build/views/832/``, ``build/views/832_f1/``,
``build/views/832_f1_spares/``, ``build/views/832_f2/``,
``build/views/832_lp/``, ``build/views/832_lp_f3/`` and ``build/views/938/``
from their routed databases. None of them is committed.

.. list-table::
   :header-rows: 1

   * - file
     - corner and mode
     - use
   * - ``euonymus_ftl.gds``
     -
     - layout, with the SRAMs as empty cells
   * - ``euonymus_ftl.lef``
     -
     - abstract for the chip floorplan and router
   * - ``euonymus_ftl.v``
     -
     - netlist without taps and fillers, for flat timing and simulation
   * - ``euonymus_ftl_ss.lib``
     - SS 0.63 V 100 C, functional
     - setup at the chip
   * - ``euonymus_ftl_ff.lib``
     - FF, functional
     - hold at the chip
   * - ``euonymus_ftl_ss.spef``
     - SS
     - flat setup timing
   * - ``euonymus_ftl_tt.spef``
     - TT
     - power and static drop
   * - ``euonymus_ftl_ff.spef``
     - FF
     - flat hold timing
   * - ``euonymus_ftl_func.sdc``, ``euonymus_ftl_shift.sdc``
     - each mode
     - the block's constraints as sign-off applies them
   * - ``pin_order.txt``
     -
     - the pin order, equal to ``doc/pin_order.txt``
   * - ``README.txt``
     -
     - the figures that rest on estimates, and the scan chains

- Each timing model is written in a session with only its corner loaded,
  from the functional constraints at the revision's period. With several
  corners loaded the fast model would take the slow clock-to-output and hide
  hold misses at the chip.
- The models hold the port arcs, the clock tree paths and the block's
  minimum period. Paths inside the block are signed off with the block and
  are not in them.
- Shift mode has no timing model. It is timed flat from the netlist, the
  SPEF and the shift SDC.
- For flat timing at the chip, the netlist is linked under the block's
  instance and each corner's SPEF is read with that instance as its path.
- The kit has one set of extraction rules, so the three SPEF files differ
  only in rounding.
- The SDC files name one register of the block, whose clock arrival is
  nearest the mean at SS, as the reference of the port budgets.

Proofs of the netlists
----------------------

Sign-off's ``rtl`` check proves each revision's routed netlist against its
RTL register by register. Up to the flush fix it ends with this note::

    note: not a full proof: 5 of 32383 compare points rest on 20000 random cycles
    (u_zone_map.open_zones[0], u_zone_map.open_zones[1], u_zone_map.open_zones[2] and 2 more)

(32,370 points at 800 and 832 MHz). The five points are bits 0 to 4 of
``open_zones``, STATUS.OPEN_ZONES, the count of the 32 open-zone valid bits.
No register is merged, copied or encoded anew: synthesis keeps the six
flip-flops by name and builds their count as a tree of full adders, the
check reads the RTL's sum as one adder of 32 terms and builds a tree of its
own, and its SAT sweep cannot match the lower, parity-like bits of two
different trees. Bit 5, which is the AND of all 32 bits, is proved.

The project's own equivalence proof covers the count for the revisions
whose netlist it proves against the RTL: ``make equivalence`` (in CI, the
placed 800 MHz netlist), ``make lp-equivalence``, ``make f3-equivalence``
and ``make g938-equivalence`` (the final netlists). Each proves the netlist
equal to its RTL from any state, with registers free, through synthesis's
own adder stages, and covers ``open_zones`` through what it drives, the
STATUS read on ``csr_rdata``. The proofs of the 832 MHz round, the ID
check, the spare layout and the metal fix compare netlists with netlists,
so for those four the five bits rest on sign-off's random cycles, the
bench on the RTL and the gate-level runs.

The speed grade writes the count as a tree of pairwise sums of full adders
(specification, Open-zone table), with the same value in every cycle. Its
``rtl`` check proves every compare point, with no note.

Estimates
---------

The SRAMs have a typical timing view only, which every corner reads with a
10% derate. These figures rest on it and are estimates:

- Every slack inside the block on a path into or out of an SRAM.
- In a timing model, the minimum period of ``clk`` where an SRAM path sets
  it, and a clock tree path whose earliest or latest sink is an SRAM clock
  pin. Each run decides which applies, and ``README.txt`` lists them for
  each revision and corner. No port arc passes through an SRAM, which each
  run checks, so the port arcs rest on the standard cells alone.
- In the SPEF, the nets on SRAM pins. The SRAMs are abstracts with no metal
  inside, so these nets end on the pin shapes, and wires over an SRAM see
  nothing of it below M5.
- The static drop, through the SRAMs' power.

Measured figures
----------------

The sign-off figures and the chain lengths come from ``signoff run
--record`` and the project's own checks on the mended layouts
(``runs/handshake_mends.rst``). The model figures come from ``make views``
on the same layouts, and are at zero input slew.

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz
     - 832 MHz
     - 832 MHz, ID check
     - ID check and spares
     - metal fix
     - low-power stepping
     - flush fix
     - 937.5 MHz grade
   * - setup slack at SS, functional mode
     - +0.148 ns
     - +0.104 ns
     - +0.115 ns
     - +0.116 ns
     - +0.115 ns
     - +0.105 ns
     - +0.105 ns
     - +0.086 ns at 1.0666 ns
   * - hold slack at FF and at SS
     - +7.9 ps and +27.2 ps
     - +7.9 ps and +27.2 ps
     - +7.9 ps and +27.2 ps
     - +7.9 ps and +27.2 ps
     - +7.9 ps and +27.2 ps
     - +9.2 ps and +20.0 ps
     - +9.2 ps and +20.0 ps
     - +6.7 ps and +17.7 ps
   * - static drop, worse rail, and the power it was analysed with
     - 1.19% at 49.6 mW
     - 1.22% at 50.8 mW
     - 1.22% at 50.8 mW
     - 1.22% at 50.8 mW
     - 1.22% at 50.8 mW
     - 0.77% at 36.9 mW
     - 0.77% at 36.9 mW
     - 0.83% at 39.1 mW
   * - ``clk`` clock tree path in the models, SS
     - 179.5 ps (an SRAM clock pin, estimate) to 299.7 ps
     - the same
     - 179.6 ps (an SRAM clock pin, estimate) to 300.0 ps
     - the same
     - the same
     - 199.5 ps (an SRAM clock pin, estimate) to 371.0 ps
     - the same as the stepping
     - 205.0 ps (an SRAM clock pin, estimate) to 361.4 ps
   * - ``clk`` clock tree path in the models, FF
     - 113.4 ps (an SRAM clock pin, estimate) to 182.0 ps
     - the same
     - 113.4 ps (an SRAM clock pin, estimate) to 182.0 ps
     - the same
     - the same
     - 120.0 ps (an SRAM clock pin, estimate) to 215.4 ps
     - the same as the stepping
     - 118.5 ps (an SRAM clock pin, estimate) to 219.1 ps
   * - ``reg_clk`` clock tree path in the models, SS and FF
     - 83.2 to 93.9 ps, and 49.6 to 55.5 ps
     - the same
     - the same
     - the same
     - the same
     - 106.6 to 124.2 ps, and 63.3 to 73.1 ps
     - the same as the stepping
     - 103.7 to 115.1 ps, and 61.3 to 67.2 ps
   * - flip-flops in chains 0 to 14, and in chain 15
     - 682 (683 in chains 7 and 14), and 89
     - the same
     - 682 (683 in chains 5, 7 and 14), and 89
     - the same
     - the same
     - 682 (683 in chains 4, 9 and 14), and 89
     - the same as the stepping
     - 684 or 685 (685 in chains 1, 3, 4, 6, 8, 9, 11, 13 and 14), and 89

The 832 MHz round resizes 4 cells and swaps the threshold of 9 off the
clock tree. The 832 MHz revisions therefore share the 800 MHz clock tree,
and the two 1.0 revisions the hold slack and the chains. The functional ECO
adds one sink to a leaf of ``clk``. The
spare flops' clocks are tied, so the spare layout and the metal fix keep
that tree and its sinks. The low-power stepping has a tree of its own
(*Power of the low-power stepping*), whose register clocks arrive about 70 ps
later at SS than the released tree's, and the port budgets follow it. The
flush fix keeps the stepping's tree, sinks and chains. The grade has a tree
of its own on the stepping's plan, and its new registers lengthen the
chains by two or three flip-flops each.
