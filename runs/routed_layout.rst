Routed layout with the layout checks of sign-off
================================================

The flow from the synthesized netlist to the GDS took 1 minute 37 seconds on
a netlist of 32,938 cells (``MISS_DEPTH`` 24). The clock tree, routing and
final stages ran on 8 threads. Sign-off then ran its timing and layout checks
on the result, with the function, power and drop checks left out::

    PASS  lvs          7 of 7 items passed, 96 s
    PASS  routing      6 of 6 items passed, 308 s
    PASS  macros       15 of 15 items passed, 414 s
    PASS  electrical   13 of 13 items passed, 455 s
    PASS  slack        36 of 36 items passed, 456 s
    PASS  drc          3 of 3 items passed, 912 s
    PASS  clocks       16 of 16 items passed, 998 s
    figures: die_area_um2=26873 core_area_um2=26155 cell_area_um2=7680.4 wire_length_um=5.13e+05 period_ns=1.25 setup_slack_ns=0.18537 hold_slack_ns=0.003486

The placement, grid and parasitics checks passed as well, and the antenna
check has nothing to judge in this kit. The DRC deck ran on 59 of the die's
294 windows and left 57,728 markers in 14 rules that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack at SS (ns)
     - hold slack (ps)
     - cells
     - cell area (um²)
     - SLVT
   * - placement
     - +0.196
     -
     - 37,721
     - 6,734.9
     - 0.5%
   * - clock tree
     - +0.118
     - +5.2
     - 44,189
     - 7,417.1
     - 0.5%
   * - global route
     - +0.164
     - +8.2
     - 48,415
     - 7,680.4
     - 0.7%
   * - detailed route
     - +0.176
     - +4.2
     - 48,415
     - 7,680.4
     - 0.7%
   * - sign-off, SS and FF
     - +0.185
     - +3.5
     - 48,415
     - 7,680.4
     -

The setup slack is measured against 1.25 ns, so the layout meets 1.20 ns with
about 135 ps to spare. The router left no violation on M2 to M7 and no gcell
edge over its full capacity. Its reserve of a quarter of the tracks was
exceeded on 389 edges, by one track each for nearly all of them. The worst
port register lies 24 ps from the mean clock arrival at SS, and the slowest
register clock edge takes 29 ps at the typical corner.

Not run here: the function checks, power, IR drop, the constraint checks and
the equivalence of the routed netlist, which the full sign-off covers.
