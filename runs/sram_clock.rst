SRAM clocks and clock edges
===========================

The SRAMs are left out while the tree is built, because the tree builder
would otherwise give them a tree of their own, clocked well ahead of the
registers. The first layouts then joined each SRAM clock pin to the leaf of
the register tree whose driver lay nearest. Sign-off's clock check failed on
that layout at the typical corner::

    fail slew/func/TT: 69.161 ps (at most 60), u_axi.axi_bready$_DFF_P_/CLK; 3 of 10120 pins over

The next layout, on a newer netlist, failed the same way::

    fail slew/func/TT: 65.558 ps (at most 60), u_egress.out_result[11]$_DFF_P_/CLK; 7 of 10239 pins over

A third layout with the same scheme showed the cause in the layout's own
report at SS. Both zone banks hung on one leaf, 48 and 22 um from its buffer, and that leaf also clocks the AXI response
registers. It drove 17 pins and 67.7 fF, and its edge reached 90 ps at
``u_axi.axi_bready`` (the report lines are in ``tools/excerpts/layout.txt``).

Each SRAM then got a BUFx12f of its own beside its clock pin, fed from the
net that drives the nearest leaf buffer, so that no leaf carried an SRAM pin.
That cured the clock edges, but on the next placement it failed hold in the
layout at FF by 1.2 ps, at the address pins of ``u_zone0``. The zone banks
stand at the west edge, 54 um from the nearest leaf buffer, and the new
buffer stretched the shared net that far. The zone bank's clock then arrived
49 ps after that of the register that drives its address.

The SRAM's buffer now stands beside the nearest leaf buffer, on the same net,
and drives the long wire to the pin itself. Sign-off's clock check then
passed in both modes::

    slew/func/TT pass 26.308 ps (at most 60), u_miss_table.g_entry[8].stored[51]$_DFF_P_/CLK; 0 of 10321 pins over
    port_skew/func/SS/clk pass 0.012623 ns (at most 0.0625), u_zone_map.retire_count[12][0]$_SDFFE_PP0P_/CLK at 0.2672, mean 0.2799; 0 of 1016 port registers over

and its timing read +0.170 ns of setup at SS and +3.3 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - figure at SS, in the layout
     - on leaves, placement A
     - buffer at the pin, A
     - buffer at the pin, B
     - buffer at the leaf, B
   * - worst register clock slew (ps)
     - 98
     - 40
     - not measured
     - 39
   * - worst SRAM clock slew (ps)
     - 102
     - under 60
     - not measured
     - 56
   * - hold slack after routing, at FF (ps)
     - +4.9
     - +4.7
     - -1.2
     - +4.9
   * - setup slack after routing (ns)
     - +0.161
     - +0.154
     - +0.179
     - +0.159
   * - cell area after routing (um²)
     - 7,702.8
     - 7,661.3
     - 7,591.2
     - 7,597.8

A and B are two placements of the same netlist of 32,888 cells. The clock
gates' own clock pins reach 77 ps at SS. They are not registers, and
sign-off's slew limit counts only register clock pins, 10,239 of them on the
netlist of the second failure.
