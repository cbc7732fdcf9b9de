Euonymus-FTL floorplan
======================

The ten SRAMs stand in one band across the core, and the logic fills the
channels between them and two thin strips north and south of the band. The
two zone banks sit at the west edge with their pins facing east, towards the
dispatcher. East of them the eight cache banks form one cluster around the hit
logic, with every pin edge facing it. The height of the band is set by two
data banks stacked, and its width by the ten banks side by side with their
channels. The outline follows from the measured cell area at 56% utilization
of the area that macros and halos leave free.

.. image:: layout.png
   :width: 50%

Outline
-------

The core is sized on the netlist after the scan swap, in which every flop is
already its scan twin (SDFHx1 is 1.25 times as wide as DFFHQNx1). The
floorplan script takes each flop's scan twin from the library, so its cell
area equals the one measured on the swapped netlist. The core then needs a free area
of that cell area over 0.56, plus the macros with their halos, in a core whose
height is 1.5 times its width.

.. list-table::
   :header-rows: 1

   * - item
     - area (um²)
   * - cells after the scan swap (32,928 cells, taps aside)
     - 6,299.6
   * - free area, 6,299.6 / 0.56
     - 11,249.3
   * - zone banks with halos, 2 x 21.41 x 167.68
     - 7,180.1
   * - data banks with halos, 4 x 17.80 x 85.08
     - 6,057.7
   * - tag banks with halos, 4 x 9.44 x 43.08
     - 1,626.7
   * - core
     - 26,113.8

A core of 26,113.8 um² at a ratio of 1.5 is 131.94 um wide and 197.92 um
high. Rounded up to whole sites and rows it is 131.98 x 198.18 um (2,444 sites
by 734 rows), a ratio of 1.502, and the die adds four rows (1.08 um) on each
side, 134.14 x 200.34 um. The free area is then 11,290.5 um², which the cells
fill to 55.8%.

The macro band across the core sets the least width. It holds the macros
(2 x 20.33 um of zone banks, 2 x 8.36 um of tag banks and 2 x 16.72 um of data
banks), twelve halo edges of 0.54 um, three pin channels of 4.32 um, the
5.4 um channel east of the zone banks and the 16.2 um hit channel, 131.86 um
in all. The east tag column keeps only its halo to the core edge, because the
back end's pins reach the egress over it on M5 and above. The band therefore
fits the width that the ratio gives, with 0.12 um to spare. Should the cell area fall below
about 6,240 um² before the freeze, the band sets the width and the ratio
drops, to 1.45 at 5,795 um².

These figures come from the current netlist at ``MISS_DEPTH`` 24 and move
with the RTL until the freeze, when the outline is written into the flow's
settings and never grows.

Macros
------

All macros are placed by script from the data flow, found by instance name,
and fixed before the rows are cut. Every macro keeps a halo of 0.54 um (two
rows) free of rows on each edge.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - pins face
     - lower left in the die (um)
   * - ``u_zone0``
     - MY
     - east
     - 1.62, 19.58
   * - ``u_zone1``
     - MY
     - east
     - 27.35, 19.58
   * - ``u_tag0``, ``u_tag1``
     - MY, R180
     - east
     - 54.16, 102.19 and 54.16, 59.11
   * - ``u_data0``, ``u_data1``
     - MY, R180
     - east
     - 67.92, 102.19 and 67.92, 17.11
   * - ``u_data2``, ``u_data3``
     - R0, MX
     - west
     - 101.92, 102.19 and 101.92, 17.11
   * - ``u_tag2``, ``u_tag3``
     - R0, MX
     - west
     - 124.04, 102.19 and 124.04, 59.11

- The zone banks are neither rotated nor flipped top to bottom. A rotation
  would put their M4 pins on a horizontal edge. Their read data leave at the
  south half of the east edge, where the dispatcher sits, and their address
  pins at the north end, near the ingress.
- The lower bank of each cache column is flipped top to bottom (R180, MX), so
  that the read data of all eight cache banks leave near the middle of the
  band. The tag compare, way select and PPA select of the CC stage are drawn
  there, within about 40 um of every read port, and so is the fill register,
  whose data drive the write ports of all four data banks.
- The tag columns stand beside the data columns, on the outer side, with
  their pins facing the back of the data banks. Their read data (22 bits of
  each way) cross the data bank on M5 to M7, which is shorter than taking the
  128 bits of a data bank across a tag bank.
- Each tag column is 84 um high, so 42 um of the column above and below it is
  free for logic.
- The band stands 0.45 of the remaining height below the north edge, which
  leaves 13.1 um north of it and 16.0 um south of it at this outline.
  The zone banks are nearly as tall as the band and share its top edge.

Channels
--------

Each pin edge faces a channel of rows. A data bank has 139 inputs and 128
outputs on its 84 um edge, a tag bank 42 inputs and 32 outputs on 42 um, a
zone bank 52 inputs and 39 outputs on 166.6 um.

- The macros ask 50 ps of hold on every input at every corner, so the floorplan allows up
  to five buffers an input. For a data bank that is 695 BUFx2 (0.073 um²
  each), 51 um² or 82 um² at the placement density of 0.62, which takes
  1.0 um of the channel along its pin edge. The rest of a 4.32 um pin channel
  (80 sites across, 90 M5 tracks) holds the escapes to M5 and the
  first cells of the logic behind the pins.
- The hit channel is 16.2 um wide (about 340 M5 tracks). It takes the CC
  stage, the WB registers and the fill register, behind 640 read data pins
  and 556 data bank inputs.
- The 5.4 um channel between the zone banks and the cache cluster takes the
  escapes and hold buffers of the east zone bank and the logic of ZD.

Pins
----

Pins stand on M4 on the west and east edges and on M5 on the north and south
edges, at least two tracks apart and 4 um from each corner. Each interface is
kept together and in bit order. The pin placement writes
``pin_order.tcl`` beside the placed design, a list of ``place_pin`` commands
that the chip team can replay. The hand-off list ``doc/pin_order.txt`` is
generated from the routed DEF by ``make pin-order``. It gives every port with
its edge, layer and centre in the die, west and east edges from south to
north and north and south edges from west to east.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - slots at two tracks
   * - north
     - ``axi_*``
     - 686
     - 1,314
   * - west
     - ``fe_*``
     - 130
     - 2,003
   * - east
     - ``be_*``
     - 130
     - 2,003
   * - south
     - ``csr_*``, ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``scan_*``
     - 120
     - 1,314

The zone banks cover the west edge from 19.6 to 186.2 um, 1.6 um from it. The
front-end pins therefore reach the ingress over the north end of the banks,
on M5 and M6 above their M4 obstruction. The back-end pins cross the east tag
column in the same way.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on the cell rows
     - 0.018
     - 0.54
   * - M5
     - straps, and over each macro across its M4 supply pins
     - 0.12
     - 2.16
   * - M6
     - straps
     - 0.288
     - 4.32
   * - M7
     - straps
     - 0.544
     - 10.8
   * - M8
     - mesh
     - 1.6
     - 21.6
   * - M9
     - mesh, the block's supply pins
     - 1.6
     - 21.6

A pitch holds one VDD and one VSS strap. The M5 straps over the macros meet
the M4 supply pins of every SRAM (one pair each 0.768 um) and the core's M6
straps above them. Two via arrays need a wider cut pitch than the default,
because the kit's spacing rules for V6 and V8 are larger than the default
arrays give: 0.078 um between M6 and M7 and 0.114 um between M8 and M9.
The rails nearest a macro get their vias from the core straps, which run up
to the macro's edge, so no rail ends unconnected.

The rails are one cut wide, so each rail is fed only where an M5 strap
crosses it, through two or three cuts on each via level. The M5 pitch of
2.16 um keeps every cell within 1.1 um of rail from its feed. With the other pitches as in the table, a trial with a
clock tree and global routes estimated 42.5 mW at the slow corner and default
activity, and a static drop of 1.05% on VDD and 0.87% on VSS, with every M9
strap a source. The SRAM power in it comes from their typical-only views, so
these figures are estimates. Before the tree, with ideal clocks, the same
estimate reads two to three times the power and up to 10% of drop, because
the cells' internal power is read at a clock slew of zero. The grid is judged
only behind a tree.

Scan chains
-----------

Every flop of the netlist becomes its scan twin after the floorplan, under the
same name. After the first global placement the flops of each clock are
grouped by their clock branch, the net on their clock pins, which is a clock
gate's output or the root. A scan input fed from a flop of another branch
sees the skew between the two branches and needs hold padding, so a chain
takes one branch's flops in a row. A branch of more than 24 flops, about one
leaf of the tree, is cut into pieces by location. The pieces are cut into
vertical strips by their centres, one strip a chain, west to east, and a
strip closes at its share of the flops. A chain climbs through the pieces in
the west half of its strip and comes down through the east half, so both of
its ends lie near the scan ports on the south edge. Of the 10,305 links
between scan flops, 1,082 cross a branch. Chains 0 to 14 hold the ``clk``
flops and chain 15 the ``reg_clk`` flops, so no chain mixes the
clocks, and the constraints time each scan port on the clock of its chain. A
chain that would end on a flop fed from the other clock or from a reset port
(the first stage of a synchronizer) ends on the flop before it instead. Each
scan port has its own buffer beside it. The cells and nets that stitching
adds have names without brackets, because a parasitics file reads a bracket
as a bus bit and would leave such a net without its wire.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 14
     - ``clk``
     - 682 or 683
   * - 15
     - ``reg_clk``
     - 89

Clock tree
----------

Both clocks get a tree of BUFx12f cells, built with a skew limit of 30 ps.
That is under half of the 62.5 ps (5% of the period) by which sign-off lets a
port register's clock stray from the mean arrival. The tree is estimated with
the resistance of M5, on which its trunks run, and routed on M4 to M7. The
clock gates stay in the tree as its leaves' drivers and are balanced against
the free branches. The scan enable is buffered for its load and not timed,
because both sign-off modes hold it constant.

The SRAMs take no part in building the tree. Left in it, they would get a
tree of their own that clocks them well ahead of the registers. Their clock
pins are taken off the clock before the tree is built. Afterwards each SRAM
gets a BUFx12f of its own beside its clock pin, fed from the branch that
serves the registers around it but three stages nearer the root than their
leaf. The SRAM then takes its clock about 80 ps before those registers, which
covers the 50 ps of hold that its inputs ask, and its read data leave
earlier. The paths into the descriptor banks' address give up the same time,
and are the tightest SRAM paths with about +180 ps at SS. The trade is
recorded with the leads of two and four stages in ``runs/clock_branches.rst``.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - latency at SS, late derate (ps)
     - spread (ps)
   * - ``clk``, registers
     - 10,232
     - 296 to 337
     - 41
   * - ``clk``, SRAMs
     - 10
     - 218 to 234
     -
   * - ``reg_clk``
     - 89
     - 109 to 126
     - 17

After the tree the constraints are read again, so that the port budgets count
from the mean arrival at the registers. Setup is then repaired to 50 ps of
slack, which is the same as a period of 1.20 ns because the port budgets stay
fixed in ps. The constraints keep 1.25 ns, and the 50 ps are left for the 832
MHz revision. Hold is repaired at SS and FF together, to 5 ps beyond the 10 ps
of hold uncertainty after the tree and to 10 ps on the global routes, because
detailed routing has taken up to 5 ps of hold slack from them. The hold repair
may use the kit's delay cells (HB1 to HB4), which the platform bars together
with its weakest drives. It adds about 2,350 cells, mostly at the scan inputs
where a chain moves between branches and at the input ports. The layout
loads both corners at once, and its port budgets can then count from another
reference register than sign-off's, which loads one corner, so the input
ports are repaired 6 ps beyond their budget for hold.

Clock tree of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 937.5 MHz grade keeps the macros, channels, pins and grid of the
stepping. Its trial at 1066.6 ps (``runs/speed_grade_trial.rst``) gave no
path through the floorplan a reason to move: every path into or out of an
SRAM kept 160 ps or more, and the misses were all at input ports. The tree
plan of the stepping was derived again for the shorter period:

- Port registers. Sign-off allows 5% of the period or 30 ps between a port
  register's clock and the mean, 53 ps at 1066.6 ps. The skew bound of
  30 ps stays, and the grade's tree measures 26 ps at SS and 23 ps at FF
  at the port registers (``make g938-clock-figures`` on the layout of
  ``runs/handshake_mends.rst``).
- Slew. The aim of 60 ps at SS is 5.6% of the period and reads about
  40 ps at the typical corner, against sign-off's 60 ps, so the leaves keep
  up to 24 sinks within 30 um and the BUFx4f to BUFx12f cells.
- SRAM clock advance. A lead moves slack one for one from the paths into
  an SRAM to those out of it. With 90 ps, the trial's worst paths into and
  out of the SRAMs kept +166 and +160 ps, so the lead stays at 90 ps. In
  the grade the SRAM clocks arrive 114 ps ahead of the register mean at SS.
- Insertion. The registers' clocks arrive 347 to 403 ps after the clock
  port at SS. The 5% OCV on that path costs each input port about 35 ps of
  its 387 ps, which the trial's input paths could spare once hold repair
  stopped padding them.

Routing
-------

Signals and clocks route on M2 to M7, and M1 carries only the cells' own pins
and the wire that reaches them. M8 and M9 carry only the supply mesh. Global
routing keeps a quarter of every layer's tracks in reserve. After it, setup
and hold are repaired again on the routed wire estimates and the routes are
updated. Detailed routing then runs to no violation, and the kit has no
antenna rules, so the antenna check finds nothing. The rows are filled
afterwards with plain filler cells of the flavour of their neighbours, which
add nothing but rails. The kit's decaps are not used, because their M1 shapes
could meet the routed pin wires. Sign-off's routing check reads the filled
layout again with the router's rules.

The flow writes ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
and, through KLayout with the platform's layer map and the kit's cell
layouts, ``final.gds``. The SRAMs have no layout in the kit and stay empty
cells in the GDS.

Checks
------

``scripts/check_floorplan.tcl`` holds the placed design and the flow's
settings to the targets below. Each check was seen to fail on a damaged copy
of the placed design.

- The placed cells, taps aside, fill between 54% and 62% of the free area.
- No row and no cell enters a macro's halo.
- Zone banks are R0 or MY with their pins east, and every cache bank faces
  the hit channel.
- Every port lies on its interface's edge.
- Signals and clocks stay on M1 to M7, and only the supplies use M8 and M9.
- Each of the 16 chains runs from its ``scan_in`` to its ``scan_out``
  through scan flops of one clock, every scan flop lies on a chain, and no
  chain ends on a synchronizer's first stage.

The placement of the current netlist fills 59.7% of the free area.
