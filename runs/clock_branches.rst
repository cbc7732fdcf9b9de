Hold cells: scan order by clock branch and early SRAM clocks
============================================================

The signed-off layout of commit ``dcd32a2`` carried 10,339 hold cells, a
fifth of its 48,966 placed cells, and sign-off read only +1.7 ps of hold at
FF. The record of the hold repair names two causes.

- The chains were cut by location alone, so 7,686 of the 10,305 links
  between scan flops joined flops under different clock gates. Each such
  scan input sees the skew between two branches of the tree.
- The SRAMs ask 50 ps of hold at every pin, and each took its clock from a
  buffer of its own fed at the level of the registers' leaves. It arrived
  at 302 to 320 ps at SS, after the registers (238 to 296 ps), so every
  SRAM input was padded.

Scan order
----------

``flow/scan_stitch.tcl`` now groups the flops of each clock by the net on
their clock pins, which before the tree is the output of their clock gate
or the root. A branch larger than 24 flops, about one tree leaf, is cut
into pieces by halving across its longer side, because the tree gives its
far ends separate leaves anyway. The pieces are cut into one vertical
strip per chain by their centers, and a strip closes at its share of the
flops, so the chains stay within one flop of each other. A chain climbs
through the pieces in the west half of its strip and comes down through the
east half, so that both ends still lie at the south edge where the scan
ports stand. Each chain still holds the flops of one clock.

On the same placement, links that cross a branch fell from 7,686 to 1,082,
and the wire between neighbouring scan flops, measured from cell to cell,
grew from 24.5 to 48.8 mm. A limit of 48 flops gave 912 crossings and
54.1 mm, so the limit stays at 24.

SRAM clock arrival
------------------

The SRAMs' paths do not bind setup. On the signed-off layout the worst
path out of an SRAM had +220 ps at SS (a tag bank into the miss table), the
worst into one +231 ps (the descriptor banks' address), while the worst
register path had +169 ps. An earlier SRAM clock therefore trades setup
into the banks, which they can spare, for hold into them.

``flow/cts.tcl`` now places each SRAM's clock buffer at its clock pin and
feeds it ``sram_clock_lead`` stages nearer the root than the leaf buffer
nearest the pin. Leads of two, three and four stages were compared on the
same placement at global route, figures in ps at SS unless marked:

.. list-table::
   :header-rows: 1

   * - lead (stages)
     - SRAM clock arrival
     - worst into an SRAM
     - worst out of an SRAM
     - worst hold into an SRAM, FF
     - hold cells
   * - 2
     - 200 to 241
     - +175
     - +165
     - +12.6
     - 2,793
   * - 3
     - 171 to 216
     - +126
     - +207
     - +43.1
     - 2,305
   * - 4
     - 161 to 190
     - +142
     - +225
     - +37.5
     - 2,347

The layout takes three stages. That leaves the SRAMs about 100 ps ahead of their
registers at SS, which removes their hold padding, and keeps at least
+120 ps on both sides of the banks, so the 832 MHz revision keeps more than
70 ps there. The descriptor banks' address is now the tightest SRAM path
(+181 ps after routing), and the tag reads no longer are.

Port hold
---------

With the two changes and the global routes' hold margin of 10 ps, sign-off
read +4.5 ps of hold at FF, at ``fe_req_data[49]`` into
``u_ingress.slot[1][48]``, where the layout's own report read +8.7 ps.
Sign-off sets the port budgets against a reference register picked in a
session of one corner, and the layout loads both corners and can pick
another one. ``flow/flow.sdc`` therefore lets the input ports arrive 6 ps
earlier for hold in the layout only. A hold margin of 15 ps on the global
routes instead would have added 3,800 cells for the same result, because
most same-branch scan links sit between 10 and 15 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - commit ``dcd32a2``
     - this change
   * - hold cells
     - 10,339
     - 2,352
   * - placed cells
     - 48,966
     - 41,484
   * - cell area (um²)
     - 7,724.1
     - 7,336.1
   * - power (mW)
     - 49.42
     - 49.54
   * - setup slack, SS (ns)
     - +0.169
     - +0.120
   * - hold slack, FF (ps)
     - +1.7
     - +8.4
   * - hold slack, SS (ps)
     - +21.0
     - +19.1
   * - static drop (%)
     - 1.18
     - 1.18
   * - routed wire (mm)
     - 478.5
     - 519.3

The right column is sign-off's run on the layout of this change
(``signoff run``, all checks). The setup slack fell by 49 ps. A run of the
same scripts whose constraints left the clock ports without a driving cell
read +0.166 ns and +7.5 ps, so most of the loss is the tree's and the
repair's variation between two placements, not the change. Its worst path
runs from ``be_ready`` into ``u_egress.be_data[6]``, and three delay cells
that pad a short path from the egress queue into the same D pin sit on it.

Worst paths after the change
----------------------------

From the layout's own timing of the routed design, with the functional
constraints and one corner loaded at a time (``report_checks -format end``,
columns required, arrival and slack in ps). Setup at SS, each group's worst:

::

    register to register, core clock
    u_axi.axi_araddr[39]$_DFFE_PP_/D                      1466.6 1337.5  129.1
    u_egress.credits[2]$_SDFF_PP1_/D                      1469.9 1338.9  131.0
    u_axi.axi_araddr[38]$_DFFE_PP_/D                      1468.0 1336.1  131.9
    u_axi.axi_awaddr[29]$_DFF_P_/D                        1471.7 1339.2  132.5
    u_axi.axi_araddr[37]$_DFFE_PP_/D                      1473.1 1335.3  137.8
    register to register, register clock
    u_csr_cdc.csr_ack$_DFFE_PP_/D                         5053.7  347.0 4706.7
    out of an SRAM
    u_miss_table.free_count[3]$_SDFFE_PP1P_/D             1473.5 1211.4  262.1
    u_miss_table.free_count[4]$_SDFFE_PP1P_/D             1473.1 1209.8  263.2
    u_egress.out_result[4]$_DFF_P_/D                      1469.3 1188.4  280.9
    into an SRAM
    u_zone_desc.u_zone0.u_macro/addr_in[7]                1380.1 1131.1  248.9
    u_zone_desc.u_zone0.u_macro/addr_in[9]                1380.1 1128.3  251.8
    front end, input and output
    u_ingress.fe_req_ready$_SDFF_PP0_/D                   1465.3 1106.4  358.9
    fe_req_ready (output)                                 1011.5  473.1  538.4
    back end, input and output
    u_egress.be_data[6]$_DFFE_PP_/D                       1458.9 1361.7   97.2
    u_egress.be_data[5]$_DFFE_PP_/D                       1458.9 1336.4  122.5
    be_data[37] (output)                                   942.9  509.4  433.5
    DRAM port, input and output
    clockgate$_297/ENA                                    1421.7 1310.2  111.5
    clockgate$_308/ENA                                    1392.5 1279.7  112.8
    axi_wvalid (output)                                    852.9  582.6  270.3
    register port, input and output
    u_csr_cdc.u_request_gate.u_icg/ENA                    4957.9 2217.4 2740.5
    csr_ack (output)                                      3077.6  292.4 2785.2

Sign-off's worst setup path at SS is the same ``be_ready`` path at
+119.6 ps. Hold at FF, the five worst, and the worst into an SRAM:

::

    u_map_cache.plru[176][0]$_SDFFE_PP0P_/SI               183.1  192.0    8.9
    u_egress.tail[1]$_SDFFE_PP0P_/SI                       192.0  201.2    9.2
    u_miss_table.g_entry[11].stored[92]$_DFF_P_/SI         190.6  200.0    9.4
    u_miss_table.g_entry[15].stored[117]$_DFF_P_/SI        187.2  196.7    9.5
    u_dispatch.zd_op[116]$_DFFE_PP_/SI                     190.1  199.7    9.6
    u_map_cache.u_data0.u_macro/wd_in[73]                  195.8  221.5   25.6

Sign-off read +8.4 ps at FF, from ``u_map_cache.plru[227][2]`` into the
scan input of ``u_map_cache.plru[176][0]``.

Unchecked
---------

The path excerpts come from the layout's own extraction, which has no
via resistance; sign-off extracts its own. The leads were compared at
global route only, not after routing.
