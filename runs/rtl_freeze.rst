RTL freeze and outline
======================

RTL freeze is declared at commit ``71f1703``, after the first routed layout
and the first full sign-off had run on that RTL. The last changes before it
each came from a report, a review or a failing test: the specification
review's nine findings, the bench's mutant baseline (variable part-selects
that Yosys read as zeros), the layout's worst path into the descriptor write
word, and the equivalence reference's reads past the 24-entry miss table.

The outline is fixed from the measured cell area at ``MISS_DEPTH`` 24:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard-cell area after the scan swap
     - 6,299.6 um²
   * - macro area
     - 13,796.4 um²
   * - free area (core less macros and halos)
     - 11,291 um²
   * - utilization of the free area at sizing, placed
     - 55.8%, 59.4%
   * - core
     - 131.98 x 198.18 um, height over width 1.50
   * - die
     - 134.136 x 200.340 um, 26,873 um²

From here on the outline never grows, and an RTL change needs its reason.
