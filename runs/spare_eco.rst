Spare cells and the metal-only fix
==================================

``euonymus_ftl_832_f1_spares`` is the routed layout with the response ID
check (``euonymus_ftl_832_f1``) with spare cells added by ``eco/spares.tcl``,
and ``euonymus_ftl_832_f2`` is that layout after the metal-only fix of
``eco/metal1.tcl``, which raises the ID register's low byte to 0x02. The runs
below were made on this machine, the layout stages at 8 threads. Slacks are
sign-off's at SS for setup and at FF and SS for hold unless they name the
layout timer.

Spare grid
----------

The first run put 12 spares and a tie in each cluster (two each of INV,
NAND2 and NOR2, and AOI22, AO22, AOI21, OAI21, BUFx4 and SDFHx1) on a square
grid of 16.2 um. It gave 72 clusters and 936 instances, 2.24% of the 41,741
of the start, and the spare check found a site 24.88 um from any cluster::

    farthest site from a cluster: 24.88 um at (66.31, 131.35), reach 20.00 um
    FAIL a site lies 24.88 um from the nearest cluster, over 20.00 um

That site lies in the channel between ``u_tag0`` and ``u_data0``. The grid's
column at 57.8 um falls inside the tag column and snapped to the channel on
its west side, so the east channel had no cluster between 104 and 144 um. A
pitch of 10.8 um across puts a column of points within 5.4 um of every
channel edge, and 21.6 um up the rows keeps the count. With AOI22 and the
second NOR2 left out, 79 clusters gave 869 instances (2.08%), and the hit
channel had three columns of clusters. Dropping a point that lands within
8.1 um of a placed cluster, and the second NAND2, gave 70 clusters and 700
instances (1.68%), with the farthest site 21.95 um away at the north-east
corner of the core.

The review of that layout (``doc/design_review.rst``, rows P1 to P7) found
that the spacing rule had also dropped the grid point by the register file,
whose logic leaves few runs of filler wide enough for the flop, and that the
check's sampling missed the last site of each row (22.13 um). A point on the
rows now always keeps its cluster, and the rows are sampled each 0.54 um and
at their last site. The layout of release 1.2 has 73 clusters::

    spares: 730 cells in 73 clusters, 1.72% of 42471 instances
    farthest site from a cluster: 22.14 um at (133.03, 199.12), reach 23.00 um
    PASS spares

.. list-table::
   :header-rows: 1

   * - figure
     - ``euonymus_ftl_832_f1``
     - with spares
   * - setup slack at SS
     - +0.113 ns
     - +0.115 ns
   * - hold slack at FF and SS
     - +8.4 ps, +18.4 ps
     - +8.4 ps, +18.4 ps
   * - static drop
     - 1.21% at 50.71 mW
     - 1.21% at 50.71 mW
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
   * - instances, cell area
     - 41,741, 7,363.8 um²
     - 42,471, 7,449.0 um²
   * - nets routed again
     -
     - 159 (73 tie nets, the rest neighbours that the router moved)

The worst setup path of both is ``axi_arready`` into the clock gate
``clockgate$_311``, and the worst hold path at FF
``u_map_cache.plru[227][2]`` to ``u_map_cache.plru[176][0]``; neither passes
near a spare. The router cleared 150 violations around the new tie pins in
four passes. Sign-off's frozen check passes with logic, placement, ports,
pins, pin order, outline, clock tree and M8, M9 and V8 held and the spares
excepted, and its equivalence and RTL checks pass against the patched RTL of
``euonymus_ftl_832_f1``. The first figures column is the release 1.1 record,
the second the sign-off run of commit ``dc5b47e``.

Finding the fix
---------------

``scripts/metal_patch.py`` first compared the structure of every endpoint
between the synthesis before and after the patch and sent those that
differed to the solver. Synthesis maps the whole netlist anew, so 8,413
endpoints differed in structure, and the run took 21 minutes. It now
compares all endpoints on random patterns and lets the solver decide only
the 684 endpoints of the patched module, in 35 s::

    endpoints decided by the solver in u_csr.: 684
    changed endpoints: 2
        u_csr.acc_rdata[0]$_DFFE_PP_ = andnot(_30844_, _30816_), proved
        u_csr.acc_rdata[1]$_DFFE_PP_ = or(_30861_, _30816_), proved

``_30816_`` is the layout's decode of address 0x0000. The equivalence proof
of the finished layout decides the rest, so an endpoint outside the module
that changed only on rare patterns would fail that proof, not pass unseen.

Metal fix
---------

The first run of ``eco/metal1.tcl`` stopped at its first rewire
(``ODB-0370``), because the spares, and the registers since round 1, are
untouchable in the database; the script now clears that flag on the cells it
rewires. The next run chose each gate by its own distance to the middle of
the term, which took the NOR2 of the ``acc_rdata[1]`` term from one cluster
and its inverter from another, 47.6 um of added wire on that path. Every gate
after the first is now taken nearest the gate before it::

    metal1: u_csr.acc_rdata[0]$_DFFE_PP_ = andnot(_30844_, _30816_) on spare_c08_inv_0 spare_c08_nor2
    metal1: u_csr.acc_rdata[1]$_DFFE_PP_ = or(_30861_, _30816_) on spare_c07_nor2 spare_c07_inv_0
    metal1: 9 nets to route again

The nets routed again are ``spare_c07_lo``, ``spare_c08_lo``, ``_30816_``,
``_30844_``, ``_30861_`` and the four new ``eco_metal_net_0`` to ``3``. The
change count finds no cell added, removed, resized or moved, and sign-off's
frozen check holds the base layers, fillers included. The paths through the
spares keep +0.41 ns of setup and +58 ps of hold at FF in the layout timer.

.. list-table::
   :header-rows: 1

   * - figure
     - spare layout
     - metal fix
   * - setup slack at SS
     - +0.115 ns
     - +0.113 ns
   * - hold slack at FF and SS
     - +8.4 ps, +18.4 ps
     - +8.4 ps, +18.4 ps
   * - static drop
     - 1.21% at 50.71 mW
     - 1.21% at 50.72 mW
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
   * - nets routed again
     - 159
     - 9

Spares left after the fix, from ``make f2-checks``: 73 each of AO22, AOI21,
BUFx4, NAND2, OAI21 and SDFHx1, 144 INVx2 and 71 NOR2. The farthest site
from a free NOR2 is then 26.86 um away, in the south pin band under the
register file, within the 28 um that the check holds for each type.

The ID test
-----------

The bench of the metal fix (``tb/`` with ``eco/f1_bench.patch`` and
``eco/f2_bench.patch``) expects 0x4654_4C02. Run by sign-off on the RTL of
``euonymus_ftl_832_f1``, with a scratch configuration that is not
committed, every one of its eleven runs ends BENCH FAIL at the power-up read
of the ID register::

    FAIL  bench        0 of 11 items passed, 42 s
            fail run/test=workload,seed=1: BENCH FAIL, after: ERROR [cycle 88] ID reads 46544c01 after power-up

On the patched RTL all of them pass in the sign-off runs above. The
simulator was not run on the ID test.

Metal fixes of the review
-------------------------

The three fixes that the review worked by hand were each synthesized as an
RTL patch and given to ``scripts/metal_patch.py`` on the release layout.
The inverted direction bit of the relocation engine is now found and built::

    u_reloc.to_seq$_DFFE_PP_ = not(net8366, ), proved
    metal1: u_reloc.to_seq$_DFFE_PP_ = not(net8366, ) on spare_c15_inv_0

On a scratch copy of the spare layout ``eco/metal1.tcl`` routed it (3 nets)
with +0.96 ns of setup and +41.7 ps of hold at FF on that path in the layout
timer, and the proof against the patch's synthesis ended equivalent, with
exit code 0. The other two are refused, as the integration notes
say::

    endpoint ('flop', 'u_csr.error_cfg$_SDFF_PP0_') is no single term of a layout net; a larger fix is needed
    the two syntheses differ in their registers, SRAM inputs or ports; a metal fix adds none

Not run or left open
--------------------

- No fix of this release takes a spare flop, so the rule for its clock and
  chain is written down but not exercised by a run.
- The scripted fix builds only an inverted register input or a two-input
  term of two layout nets at a register's data pin. Larger fixes are left to
  the spare map and a proof by hand.
- The per-type reach after a fix is sampled on every second row.
- The DRC deck runs on a sample of the die's windows, so the counts of
  markers in the rules that stock blocks break too (66,133 and 66,137) come
  from different windows and are not compared.
