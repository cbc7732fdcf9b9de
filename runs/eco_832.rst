832 MHz timing ECO
==================

The 832 MHz revision starts from the routed 800 MHz layout as ``make``
rebuilds it, and round 1 (``eco/round1.tcl``) repairs on a copy what the
832 MHz constraints find. The round may only resize cells, swap their
threshold voltage and add buffers. It marks every clock net and every cell on
one as untouchable, keeps the logic, legalizes only the cells it changed with
every other cell locked, and routes again only the nets on their pins. Setup
is repaired with 100 ps of the layout's timer in hand at 1.2019 ns and hold
with 5 ps at either corner, and only where a path misses that margin.

Sign-off at 832 MHz on the unchanged layout
-------------------------------------------

Sign-off's timing group with the 832 MHz configuration passed on the
unchanged 800 MHz layout of the hold change (``runs/clock_branches.rst``)::

    PASS  slack        36 of 36 items passed, 281 s
    figures: period_ns=1.2019 setup_slack_ns=0.071547 hold_slack_ns=0.008447

The worst setup path is the same as at 800 MHz, from ``be_ready`` into
``u_egress.be_data[6]``, 48 ps shorter in slack. Hold does not depend on the
period and stays at +8.4 ps at FF and +19.1 ps at SS. SLVT stays at 1.2%.

Round 1
-------

Both revisions hold 0.10 ns of setup at SS and 5 ps of hold as goals of
their sign-off configurations, because the chip's wires and clock take from
the block's slack at integration. The unchanged layout misses the setup goal
at 832 MHz by 28 ps, so round 1 repairs setup to 100 ps of the layout's own
timer, which read 49.1 ps on the worst path where sign-off read 71.5 ps.
Hold is repaired only where it misses 5 ps.

The timer found 30 endpoints under that margin and repaired all of them by
sizing and threshold swaps. No buffer was added. The count against the start
reads::

    added         0
    removed       0
    resized      11  _34296_ _39305_ _40025_ _54699_ _54701_
    swapped      23  _34283_ _34284_ _35552_ _35563_ _39302_
    moved         3  hold7269 input1 remap6611
    changed      34 of 41484 instances (0.08%), limit 3%
    PASS instances changed

Eleven cells were legalized with every other cell locked, and the router
rerouted the 23 nets on their pins. The equivalence proof of the round's
netlist against the 800 MHz one ends equivalent, with exit code 0.

.. list-table::
   :header-rows: 1

   * - figure at 832 MHz
     - unchanged layout
     - after round 1
   * - setup slack at SS (ns)
     - +0.072
     - +0.113
   * - hold slack at FF and SS (ps)
     - +8.4, +19.1
     - +8.4, +19.1
   * - cell area (um²)
     - 7,336.1
     - 7,335.8
   * - power (mW), static drop (%)
     - 50.70, 1.21
     - 50.71, 1.21
   * - SLVT share
     - 505 cells (1.2%)
     - 531 cells (1.3%)

Sign-off's five worst setup paths of the core clock at SS after the round::

    u_csr.map_base[4]      -> u_axi.axi_araddr[39]   0.1134
    axi_arready            -> clockgate$_311         0.1168
    u_reloc.cursor[1]      -> u_axi.axi_awaddr[29]   0.1173
    axi_arready            -> clockgate$_308         0.1179
    u_csr.map_base[4]      -> u_axi.axi_araddr[38]   0.1205

The path from ``be_ready`` into ``u_egress.be_data[6]``, the worst before the
round, no longer is among them. Hold is unchanged, because no cell on a hold
path was touched.

Frozen check
------------

Sign-off's frozen check compares the round's DEF with the 800 MHz one and
keeps ports, pins, pin order, outline, clock tree and logic. It passes::

    PASS  frozen       6 of 6 items passed
    cells_added 0, cells_removed 0, cells_resized 34, cells_moved 3, nets_rerouted 48

The check counts a threshold swap as a resize, and every net whose wires
changed as rerouted, which takes in neighbours that the router moved. An
earlier version of the round repaired setup to 10 ps, changed no instance
on this layout, and left a DEF equal to the start byte for byte. The check
stopped on that ("frozen.start is the final layout itself") and stood in
the list of open items as a fault of the tool until the round changed
cells.

Other starts
------------

The round was tried on other starts to see it act:

.. list-table::
   :header-rows: 1

   * - start and setup margin
     - instances changed
     - setup after the round (ps, layout timer)
     - hold after the round (ps)
   * - layout of commit ``dcd32a2``, 1.2019 ns, 10 ps
     - 1 (one hold buffer), 0.002%
     - +124.2
     - +5.6
   * - layout of commit ``dcd32a2``, 1.05 ns, 10 ps
     - 44 (1 added, 14 resized, 29 threshold swaps), 0.09%
     - +9.3
     - not read
   * - this layout, 1.2019 ns, 10 ps
     - 0
     - +51.6
     - +8.9
   * - this layout, 1.2019 ns, 100 ps (round 1)
     - 34 (11 resized, 23 threshold swaps), 0.08%
     - +99.5
     - +8.9

The first version of the round padded every thin hold end, not only the
missed ones, and added 1,779 buffers (3.71% of the instances). The count
failed it, and the round now repairs missed ends only.

Unchecked
---------

The round runs at 8 threads, which ``make`` pins. Its DEF came out equal
byte for byte in the working build and in the clean release checkout. The
repeat at 4 threads was run on the version with a 10 ps margin only. The
register-crossing and reset bounds stay at 1.25 ns at 832 MHz. They need
only the two reading periods that the crossing waits, so the bound is safe.
