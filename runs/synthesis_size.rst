Synthesis size against the miss-table depth
===========================================

The plan asks for about 50,000 cells and lets ``MISS_DEPTH`` move between 8
and 24 once trial synthesis gives the area. The full RTL was synthesized at
three depths with the flow's synthesis script at 1.25 ns and counted the cells
of the mapped netlist, the ten SRAMs included.

.. list-table::
   :header-rows: 1

   * - ``MISS_DEPTH``
     - cells
     - registers
     - area with SRAMs (um²)
   * - 8
     - 24,970
     - 8,136
     - 17,841.9
   * - 16
     - 28,871
     - 9,128
     - 18,471.0
   * - 24
     - 32,884
     - 10,120
     - 19,092.3

The counts are from 4 synthesis threads, as ``make`` runs it. With 2 threads
the same sources gave 24,901, 28,893 and 32,690 cells, so the thread count
moves them by under 1%.

Each step of 8 entries adds about 4,000 cells and 1,000 registers. ``MISS_DEPTH``
is set to 24, the end of its range and the value nearest 50,000 cells.
The design still stays far below 50,000 there, at about two thirds of the
planned size. No logic is added to reach it, because every cell must serve the
function.

The layout adds clock buffers, hold buffers at the SRAM inputs and on the
scan paths, and port and repair buffers, so the routed design holds about
48,000 cells. These are counted apart from the synthesized netlist.
