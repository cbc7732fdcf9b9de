Outline ratio at the full miss table
====================================

The trial floorplan at ``MISS_DEPTH`` 16 came out 134.03 x 184.14 um, a ratio
of height to width of 1.37 where the plan asks for about 1.5. The floorplan
script takes the larger of two widths: the one that a ratio of 1.5 gives for
the core area, and the width of the macro band. At 5,485 um² of cells the
band was the wider one.

With ``MISS_DEPTH`` at 24 the first placement gave::

    outline: cells 6242.6 um2, macros with halos 14864.5 um2, band 134.02 um wide, core 719 rows of 2482 sites (134.03 x 194.13 um)

which is a ratio of 1.45, still set by the band. The band held 2.16 um of
rows between the east tag column and the core edge. Those rows were too
narrow for more than a few cells, and the back-end pins can reach the egress
over the tag column on M5 and above, as the front-end pins already do over
the zone banks. That margin was removed, so the east tag column keeps only its
halo to the core edge, and the band became 131.86 um wide. The floorplan
also takes each flop's scan twin from the library in place of a fixed
growth factor, so that the cell area it sizes on equals the one measured after
the scan swap.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - band width (um)
     - 134.02
     - 131.86
   * - core (um)
     - 134.03 x 194.13
     - 131.87 x 197.37
   * - height over width
     - 1.45
     - 1.50
   * - placed setup slack at SS (ns)
     - +0.057
     - +0.122

With the later netlist of 6,299.6 um² the core is 131.98 x 198.18 um, where
the ratio of 1.5 sets the width and the band fits with 0.12 um to spare.
Rounding up to whole rows and sites gives 1.502. The ratio stays between 1.45
and 1.5 in that sense for any cell area from 5,795 um² up.
Routing was not run on the outline before the change, and its placed
utilization was not measured. After it the placed cells filled 59.7% of the
free area.
