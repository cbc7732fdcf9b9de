Release 1.0
===========

The release was built in a clean checkout of commit ``fe1e3e2`` with an empty
build folder. ``make signoff SIGNOFF_FLAGS=--record`` synthesized the RTL,
ran the layout to GDS, applied the 832 MHz round to a copy, and ran the two
sign-off configurations side by side on 8 threads each, then the own checks
of both layouts and the long testbench runs. It took 19 min 48 s, of which
the build from RTL to both GDS files took about 2 min. The recorded figures
were committed as ``runs/signoff.csv`` in ``1d01a87``, and ``signoff run
--release`` then ran on each configuration in the same build.

::

    SIGNOFF PASS euonymus_ftl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN euonymus_ftl_832 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The 832 MHz run is open on its frozen check alone. Round 1 changes no
instance, so the revision's DEF equals the 800 MHz one and the check stops
("frozen.start is the final layout itself", ``runs/eco_832.rst``).

Release runs
------------

::

    SIGNOFF PASS euonymus_ftl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ERROR frozen       0 of 1 items passed, 9 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    SIGNOFF FAIL euonymus_ftl_832 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

Both release runs passed the record check against ``runs/signoff.csv`` (23
of 23 figures). At a release an open row fails, so the 832 MHz revision's
frozen row, which the plain run reports as open, fails its release run. The
release is therefore not complete: the 800 MHz revision passes the release
bars and the 832 MHz revision does not.

Own checks
----------

::

    utilization of the free area: 59.7% (6740 of 11291 um2)
    core 131.98 x 198.18 um, height over width 1.50
    SCAN SHIFT PASS: 747 edges through 16 chains
    RESET X PASS: control outputs known from the third edge of reset to 457 core cycles
    SLVT 505 of 41484 cells (1.2%), LVT 40979, RVT 0; limit 32%
    changed       0 of 41484 instances (0.00%), limit 3%
    PASS the 832 MHz configuration follows the 800 MHz one
    SCAN SHIFT PASS: 747 edges through 16 chains          (832 MHz layout)
    SLVT 505 of 41484 cells (1.2%), LVT 40979, RVT 0; limit 35%
    long run rollover: BENCH PASS in 3 s
    long run full_zone: BENCH PASS in 8 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz
     - 832 MHz
   * - setup slack, SS (ns)
     - +0.120
     - +0.072
   * - hold slack, FF and SS (ps)
     - +8.4, +19.1
     - +8.4, +19.1
   * - static drop (%)
     - 1.18
     - 1.21
   * - power (mW)
     - 49.54
     - 50.70
   * - port register skew (ps)
     - 12.7
     - 12.7
   * - SLVT share (%)
     - 1.2
     - 1.2
   * - placed cells, cell area (um²)
     - 41,484, 7,336.1
     - 41,484, 7,336.1
   * - routed wire (mm)
     - 519.3
     - 519.3
   * - lines and branches covered (%)
     - 99.5, 98.5
     - 99.5, 98.5
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The build repeated the layout of the working build exactly: every figure
equals that of the sign-off run recorded in ``runs/clock_branches.rst``.
``make views`` then ran in the release checkout on the same build and wrote
the views of both revisions in 3 min 45 s. The pin order traced from each
revision's DEF equals ``doc/pin_order.txt``.
