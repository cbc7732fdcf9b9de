Functional ECO: AXI response ID check
=====================================

``euonymus_ftl_832_f1`` is the routed 832 MHz layout (``euonymus_ftl_832``
after round 1) brought to the patched RTL of ``eco/f1_rtl.patch``. ``make
f1`` synthesizes the patched RTL with the release script, compares it with
the layout's netlist (``scripts/eco_patch.py``), adds the new logic in
``eco/function1.tcl`` and repairs timing in ``eco/function2.tcl``. The runs
below were made on this machine at 8 threads and decided the flow. Every
slack is the layout timer's at SS unless it names sign-off.

Tests on the frozen and the patched RTL
---------------------------------------

The bench of the revision (``tb/`` with ``eco/f1_bench.patch``) was run in
Verilator as sign-off builds it and in the simulator, once on ``rtl/`` as
frozen and once patched. On the frozen RTL the three runs that carry the new
outcome end BENCH FAIL and the other eight pass. First errors in Verilator::

    +test=reset +resets=core +seed=6 +stray_percent=3
      completion for no outstanding request: kind 0 status 10 tag 5a8a ...
    +test=faults +seed=10 ...
      ERROR.STRAY and ERROR.AXI after error beats with IDs never issued:
      register 000c reads 00000002, expected 00000008 under mask 0000000a
    +test=strays +seed=11 +stray_percent=5
      completion for no outstanding request: kind 0 status 10 tag 5202 ...

The bench stops printing after 40 errors, so each section of the strays run
was also run alone, in a scratch copy of the bench that is not committed.
Every section failed on the frozen RTL in both simulators, each for its own
case: a beat at the AR handshake was taken as a fill of no outstanding
request, a B between AW and W let a read of its line go out while the write
was outstanding, STRAY read 0 after a single stray beat, and random strays
in traffic gave wrong translations.
On the patched RTL all eleven runs end BENCH PASS in both simulators, as do
120 further seeds of the reset, faults and strays runs in Verilator and 40
in the simulator, and the bound assertions' bench with its four runs.

Nine hand mutants of the new logic were each caught, in Verilator: the AR
channel mask, the miss table's AR register mask, the previous-cycle B mask
and the W-waiting mask removed, the AW rule of the first plan, STRAY not
cleared, the clear winning over an event, B strays not flagged, and ID 18
checked on ``reloc_sent`` alone. The clear-against-event mutant is caught by
the strays run only.

Patch of the first run
----------------------

The comparison found four endpoints whose function changed:
``u_axi.fill_full``, ``u_axi.b_valid``, ``u_csr.acc_rdata[3]`` and the new
``u_csr.error_stray``. Their cones needed 200 new gates and left 27 gates
of the old cones without a load. With the new gates placed at the mean of
their pins::

    figures: stage function1 wns_ps -299.493 tns_ps -758.659 hold_ps 8.857
    axi_rid[0] to u_csr.error_stray   -299.5 ps
    axi_rid[0] to u_axi.fill_full     -287.5 ps
    axi_bid[0] to u_axi.b_valid       -171.6 ps

The select of the arriving ID came out of synthesis ten gates deep after the
port's own 62 ps hold cell (``input267``, HB2xp67), and ERROR.STRAY was
pulled 100 um south to the register file. The port reaches the capturing
flops 50 ps after their clock's mean, 650 ps of budget later, which leaves
about 430 ps for the whole select.

Two syntheses were tried against it and dropped. With the 832 MHz period
synthesis encoded ``free_count`` anew and the comparison found 4,953 gates to
change. With the response ports' input delay raised to 950 ps it still built
twelve levels and reported -138 ps itself.

What closed it
--------------

- The new logic takes a buffer of its own at each response port, placed at
  the pin, so it no longer sits behind the hold cells. Nets that carry the
  ports' arrival pull the new gates four times as hard in placement, and a
  new register is placed by the logic that drives it.
- ABC maps the new logic again for depth, with the ports 0.56 ns later than
  the registers. function1 then read -1.5 ps.
- function2 lets repair rebuild the new gates alone, every other cell held,
  then sizes as round 1 does. Setup rose to +104 ps.

The first patched layout failed sign-off's timing group on three points::

    fail SS: 10 of 42950 loaded nets have no or partial parasitics:
        eco_port_axi_bid_0_, ...
    fail slew/func/SS: 6 pins over; worst eco_cell_218/A1 0.4345 ns (at most 0.32)
    fail hold/func/FF: -0.007653 ns, axi_rid[4] to u_axi.fill_full$_SDFFE_PP0P_/D

The port buffers had the names of their nets, which the parasitics file
reads as one object, so they were renamed. ``repair_design`` now follows the
rebuild, because the remapped gates are of the smallest drive. Hold from the
response ports reads 17 ps worse in sign-off, which takes the reference
clock from the fast corner alone. A pass that padded the new endpoints to
30 ps put four delay cells in series with the select and cost 50 ps of
setup. The flow instead times the ports 20 ps early and puts a delay cell in
front of the first new gate on each short branch that still misses 5 ps,
nine in all, so the long branches keep their slack. Setup then read
+102 ps and sign-off's timing group passed.

The comparison's truth tables for cones of 16 inputs were cut to the first
8,192 of 65,536 rows, so one reused net in the ``acc_rdata[3]`` read-back
was wrong. The register-paired proof against the patched synthesis found it
(``NOT-EQUIVALENT``, ``u_csr.acc_rdata[3]``). The evaluation now keeps every
row, and a net with more than 16 inputs is reused only when the SMT solver
proves it equal. The patch grew to 240 gates, and the proof then gave
``EQUIVALENT``, as it has on every build since.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS
     - hold
     - gates added
     - notes
   * - first patch, function1
     - -299.5 ps
     - +8.9 ps
     - 200
     - ten-level select behind the hold cell
   * - port buffers and weighted places, after repair
     - +66.8 ps
     - +8.9 ps
     - 197
     - synthesis's select, rebuilt by repair
   * - remapped for depth, after repair
     - +104.2 ps
     - +8.8 ps
     - 236
     - sign-off: setup +0.114 ns, hold -7.7 ps at FF, 6 slew misses, 10
       nets unextracted
   * - hold pad at D
     - +50.4 ps
     -
     - 236
     - dropped
   * - delay cells on short branches, sign-off
     - +0.113 ns
     - +8.4 ps at FF
     - 240
     - every check but frozen and the record passed

The frozen check then named the new register as a change of the clock tree,
which the configuration lists under ``except`` with its reason.

Result
------

The figures below are those of the ``--record`` build of ``ede6e86`` and of
the release build (``runs/release.rst``), which gave the same.

Changes against the routed 832 MHz layout, from ``scripts/eco_changes.tcl``
on the two DEFs and from sign-off's frozen check::

    added       284  eco_cell_0 eco_cell_1 eco_cell_10 eco_cell_100 eco_cell_101
    removed      27  _48544_ _48545_ _49013_ _52777_ _52778_
    resized       0
    swapped       0
    moved         0
    changed     311 of 41484 instances (0.75%), limit 3%
    figures: cells_added=284 cells_removed=27 cells_resized=0 cells_moved=0 nets_rerouted=653

.. list-table::
   :header-rows: 1

   * - class
     - instances
   * - added: new gates of the patch
     - 240
   * - added: buffers at the response ports
     - 10
   * - added: ERROR.STRAY
     - 1
   * - added: repair's buffers and the delay cells on short branches
     - 33
   * - removed: gates of the old cones left without load
     - 27
   * - resized, swapped in threshold, moved by legalization (cells of the
       start)
     - 0, 0, 0

ERROR.STRAY joined the ``clk`` leaf ``clknet_leaf_129_clk`` of its
neighbour ``u_axi.fill_full``, and scan chain 9 ahead of it, which now holds
683 flip-flops. Repair had nudged three cells of the 832 MHz layout along
late paths, and function2 put them back before legalization. Scan
shift passes through all 16 chains, and the floorplan, four-state reset and
SLVT checks pass (SLVT 1.6%). The frozen check holds ports, pins, pin order,
outline, the clock tree (with the one named register excepted) and M8, M9
and V8, the power grid's own layers. The register-paired proof against the
patched RTL's synthesis gives ``EQUIVALENT``, and sign-off's own equivalence
and RTL checks pass.

Sign-off of ``euonymus_ftl_832_f1``: setup +0.113 ns at SS, hold +8.4 ps at
FF, static drop 1.21% at 50.71 mW. The five worst setup paths of ``clk`` at
SS are those of the 832 MHz layout::

    0.1135 axi_arready -> clockgate$_311
    0.1144 axi_arready -> clockgate$_308
    0.1155 u_csr.map_base[4]$_SDFFE_PP0P_ -> u_axi.axi_araddr[39]$_DFFE_PP_
    0.1166 u_reloc.cursor[1]$_SDFFE_PP0P_ -> u_axi.axi_awaddr[29]$_DFF_P_
    0.1180 axi_arready -> clockgate$_307

and the five worst hold paths at FF::

    0.0084 u_map_cache.plru[227][2]$_SDFFE_PP0P_ -> u_map_cache.plru[176][0]$_SDFFE_PP0P_
    0.0089 u_egress.queue[3][39]$_DFFE_PP_ -> u_egress.tail[1]$_SDFFE_PP0P_
    0.0092 u_miss_table.g_entry[15].stored[110]$_DFF_P_ -> u_miss_table.g_entry[15].stored[117]$_DFF_P_
    0.0093 u_zone_map.zl_op[23]$_DFFE_PP_ -> u_miss_table.g_entry[11].stored[92]$_DFF_P_
    0.0093 u_map_cache.plru[166][0]$_SDFFE_PP0P_ -> u_map_cache.plru[165][1]$_SDFFE_PP0P_

The new endpoints are not among them. With the response ports timed 20 ps
early, the layout's timer reads their worst hold as +1.6 ps (``axi_bvalid``
to ``b_valid``) and their worst setup above +102 ps. Sign-off's slack on the
new endpoints alone was not reported apart.

Not checked: no run offers a beat in the cycles in which a core reset takes
effect, and the stray cases are simulated on the RTL and, through
sign-off's gate simulation, on the netlists, but the message model checks
one stray beat per run.
