First full sign-off at 800 MHz
==============================

The first whole ``signoff run`` on the routed layout (``make signoff``, RTL
of commit 71f1703, in which the miss-table selects are bounded) passed 27 checks and
failed two::

    FAIL  goals        7 of 8 items passed, 0 s
            fail ir_drop_pct: 1.9014 (at most 1.9)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for euonymus_ftl: run once with --record, and commit it

The drop of 1.90% stayed within the locked 2%, but not within the plan's
1.9%, which leaves room for the 4% more logic power of the 832 MHz
revision on the frozen grid. The worst point was the ground pin of the east
tag bank (``u_map_cache.u_tag3``, 13.3 mV), and the supply side read 1.74%.
The ground bumps lie in three rows against four for the supply, so the drop
grows with the lateral distance through the top mesh. The M8 and M9 straps
stood 21.6 um apart, and signals never use those layers, so their
pitch was halved to 10.8 um at the same 1.6 um width. The supply bumps' feed points moved
5.4 um east with their straps, still under the same pads.

The second run, with ``--record`` so that ``runs/signoff.csv`` holds its
figures, ended SIGNOFF PASS::

    PASS  ir           2 of 2 items passed, 841 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS euonymus_ftl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - static drop (%)
     - 1.90
     - 1.18
   * - setup slack, SS (ns)
     - +0.169
     - +0.169
   * - hold slack, FF (ps)
     - +1.6
     - +1.7
   * - power (mW)
     - 49.42
     - 49.42
   * - cell area (um²)
     - 7,724.1
     - 7,724.1

The own checks passed on the routed netlist after the second run: scan shift
through all 16 chains, the four-state reset check, the SLVT share (481 of
48,966 cells, 1.0%) and the floorplan and scan targets. Hold at the fast
corner has only 1.7 ps to spare; the layout repairs hold to a 10 ps margin
on global routes, and detailed routing takes most of it back. The antenna
check has nothing to judge in this kit, and the DRC deck ran on the windows
that it samples (``drc_stock_markers`` 63,700 in rules that stock blocks
break too, no other marker).
