Hold repair after the clock tree
================================

The first clock tree run repaired hold against the layout constraints, which
left ``scan_en`` free and timed it as data from a 0 ps minimum input delay on
the ideal clock. Behind a tree of about 300 ps every scan enable pin then
missed hold, the worst by 275 ps (``u_miss_table.pred[1][4]`` at its SE pin),
and the repair stopped at its buffer limit after 9,021 buffers. The lines of
the layout log are kept in ``tools/excerpts/layout.txt``.

Both sign-off modes hold ``scan_en`` constant, so its own paths are never
timed there. The layout constraints now set a false path from ``scan_en``. The
pin is still buffered for its load, and leaving it free still lets both the
capture and the shift paths of every scan flop be timed.

The second run, with a hold margin of 15 ps, still found 9,208 endpoints to
repair and inserted 8,944 buffers. Before repair the endpoints stood as
follows at SS and FF together.

.. list-table::
   :header-rows: 1

   * - hold slack below
     - endpoints
     - on a scan input
     - at an SRAM input
   * - 0 ps
     - 2,446
     - 1,555
     - 371
   * - 5 ps
     - 3,964
     - 3,041
     - 380
   * - 15 ps
     - 9,304
     - 8,136
     - 414

Most of them are scan inputs fed straight from the next flop's output, where
the two flops hang under different clock gates. The 10 ps of hold uncertainty
already covers the flow's error, so the layout repairs to 5 ps beyond it.

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers after the tree
     - design area with SRAMs (um²)
     - hold slack (ps)
   * - scan enable timed as data, margin 15 ps
     - 9,021 (limit reached)
     - 21,734
     - +7.1
   * - false path on the scan enable, margin 15 ps
     - 8,944
     - 21,735
     - +7.1
   * - margin 5 ps
     - 7,389
     - 21,572
     - +5.3

Sign-off later read +3.8 ps at FF on the routed design (see the record of the
first routed run).

Delay cells
-----------

The platform bars every cell whose name holds ``xp``, its weakest drives, and
with them the kit's delay cells HB1xp67 to HB4xp67. On a short path between
neighbouring scan flops one delay cell does the work of two or three BUFx2.
Hold repair alone may use them. On the same placed netlist the tree stage
gave:

.. list-table::
   :header-rows: 1

   * - figure after the tree
     - buffers only
     - delay cells allowed
   * - hold cells
     - 8,307
     - 5,779
   * - cells
     - 48,219
     - 45,691
   * - cell area (um²)
     - 7,772.6
     - 7,493.3
   * - setup slack (ns)
     - +0.104
     - +0.101
   * - hold slack (ps)
     - +5.1
     - +5.2

Global routing adds hold cells again, 1,700 to 3,400 in the runs so far,
because its wire estimates differ from those of the tree stage. The saving
over the whole flow is therefore smaller than after the tree. On the next
netlist the routed layout with delay cells read +0.161 ns of setup and
+4.9 ps of hold, and sign-off read +0.163 ns and +3.7 ps at FF.

Hold margin on the global routes
--------------------------------

Detailed routing moves hold slack against the estimate of the global routes.
On one netlist of 32,938 cells the layout's worst hold fell from +6.9 ps on
the global routes to +2.1 ps after detailed routing, at the inputs of
``u_data3`` from the WB line register. Sign-off has read 1 to 1.5 ps less
hold than the routed layout in every run so far, which would have left well
under 1 ps. The repair on the global routes now aims at 10 ps, while the one
after the tree keeps 5 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - 5 ps on the global routes
     - 10 ps on the global routes
   * - hold cells added on the global routes
     - 2,334
     - 4,221
   * - hold slack on the global routes (ps)
     - +6.9
     - +8.2
   * - hold slack after routing (ps)
     - +2.1
     - +4.2
   * - setup slack after routing (ns)
     - +0.186
     - +0.176
   * - cell area after routing (um²)
     - 7,570.3
     - 7,680.4

Sign-off read +3.5 ps of hold at FF and +0.185 ns of setup at SS on the layout
with 10 ps.
