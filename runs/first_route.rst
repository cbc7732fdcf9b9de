First routed layout
===================

The first run through the clock tree, routing, fill and GDS took about a
minute from the placed design. Detailed routing ended with no violation, and
the antenna check found nothing. Sign-off's timing, electrical, clock and
routing checks then ran on the routed DEF. Setup, slew, capacitance and the
router's rules passed, but hold failed in both modes at every corner::

    fail hold/func/FF: -0.014836 ns (at least 0), scan_in[0] to u_map_cache.plru[232][2]$_SDFFE_PP0P_/SI; 3 of 21804 endpoints miss, by 0.02506 ns in all
    fail hold/shift/SS: -0.012256 ns (at least 0), scan_in[0] to u_map_cache.plru[232][2]$_SDFFE_PP0P_/SI; 1 of 21804 endpoints miss, by 0.01226 ns in all

The layout read +13.3 ps on the same path. In the sign-off report the net
from the scan input's buffer to the first flop of chain 0 carried 0.57 fF, the
pin alone, although the flop stands 87 um from the buffer. The timer had
refused the parasitics of the scan port buffers and their nets::

    [WARNING STA-1650] .../parasitics/FF.spef line 255824, net scan_in_buffer\[10\] not found.

Scan stitching had named these cells and nets with brackets, such as
``scan_in_buffered[0]``. A parasitics file reads the bracket as a bus bit, so
the names did not match and 64 nets went unannotated. Stitching now names them
``scan_in_buffer_0``, ``scan_in_buffered_0`` and ``scan_out_buffer_0``. After
the change the timer annotated every net and the parasitics check passed.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - before
     - after
   * - worst setup slack, func at SS (ns)
     - +0.126
     - +0.171
   * - worst hold slack, func at FF (ns)
     - -0.015
     - +0.004
   * - worst hold slack, func at SS (ns)
     - -0.012
     - +0.021
   * - nets without parasitics
     - 64
     - 0

The run after the change also took a newer netlist (33,762 cells in place of
32,884), so the setup figures are not a like-for-like comparison. The layout's
own figures followed sign-off closely on the second run: +0.171 ns of setup
at SS and +4.8 ps of hold, against +0.171 ns and +3.8 ps.

Not run on these layouts: drc and lvs of the GDS, power, IR drop and the
function checks, which the full sign-off covers.
