Releases
========

Releases 1.0 to 1.5 each added revisions of ``euonymus_ftl`` and left the
earlier ones as they were. Release 1.6 carries the AXI handshake, reset and
reserved-superblock mends into the RTL of every revision, and all eight
were laid out again (``runs/handshake_mends.rst``), so the layouts of the
earlier releases are rebuilt only from their own commits. A release is judged
by its release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of the release commit.

.. csv-table::
   :header-rows: 1

   "release", "commit", "revisions added", "release run"
   "1.0", "``d22d2e9`` (RTL of ``71f1703``, ``MISS_DEPTH`` 24)", "``euonymus_ftl``, ``euonymus_ftl_832``", "29 min 27 s"
   "1.1", "``7233d60``", "``euonymus_ftl_832_f1``", "41 min 25 s"
   "1.2", "``420877c``", "``euonymus_ftl_832_f1_spares``, ``euonymus_ftl_832_f2``", "62 min 29 s"
   "1.3", "``1548b7a``", "``euonymus_ftl_832_lp``", "76 min 13 s"
   "1.4", "``c6d23b8``", "``euonymus_ftl_832_lp_f3``", "124 min 10 s"
   "1.5", "``4df0462``", "``euonymus_ftl_938``", "124 min 38 s"
   "1.6", "``af47c13``", "none, every revision mended and laid out again", "229 min 57 s"
   "1.7", "``e073587``", "none, two bench sections for the egress credit", "172 min 28 s"

Release 1.7
-----------

Release 1.7 holds release 1.6's eight revisions with the same RTL, patches,
constraints and flow. Only the bench changed: the miss-table and reloc runs
end with a section in which replays of filled misses, or the copy commands
of a conversion, wait at ZR for an egress credit while ``be_ready`` is low
(``runs/credit_test.rst``). The ID check's bench patch changed only in its
line numbers.

A clean checkout of ``e073587`` with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--release`` in 172 min 28 s, on 15 cores with the
sign-off runs three at a time, with exit code 0. Every revision ended
SIGNOFF PASS with the record check at 23 of 23 against the rows that the
``--record`` runs on release 1.6's layouts wrote to ``runs/signoff.csv``::

    SIGNOFF PASS euonymus_ftl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS euonymus_ftl_832: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS euonymus_ftl_832_f1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS euonymus_ftl_832_f1_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS euonymus_ftl_832_f2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS euonymus_ftl_832_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS euonymus_ftl_832_lp_f3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS euonymus_ftl_938: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  design       14 of 14 items passed, 28 s
    PASS  bench        6 of 6 items passed, 49 s
    PASS  gatesim      4 of 4 items passed, 219 s

The last three lines are the flush bench's configuration, which ends
PARTIAL by design. Each revision's setup and hold slack, drop, power, port
register skew, mutant scores (all and control draws), cell counts and
workload cycles, as read from its sign-off report, equal release 1.6's in
the table below that release, so that table stands for both. The grade's
timing audit ended 2,630 s into its sign-off run, within the stock
time-out this time; ``patience = 8`` stays. The own checks passed on every
layout of the release build, and the lines that release 1.6 lists for the
first layout and the grade came out the same, run times aside. ``make
flush-enable-runs`` again gave the listed miss L6 on the four RTLs before
the flush fix and the stepping's stress miss, and passed on the flush fix
and the grade. The routed DEFs were not compared byte for byte with release
1.6's, whose build was not kept.

``make views`` in the release build then wrote the views of all eight
revisions in 6 min 33 s with exit code 0, and every traced pin order
equalled ``doc/pin_order.txt``. CI (``make ci``) took 12 min 59 s on a
clean checkout of ``480c5fc``, the commit before ``e073587``, which adds
only a run record and the specification's pointer to it, with an empty HOME
and exit code 0.

Release 1.6
-----------

Release 1.6 holds the same eight revisions as release 1.5, each with the
mends of ``runs/handshake_mends.rst``: AW and W raised together, the AXI
valids masked by ``rst_n``, superblock 0x3FFF reserved, and the retire flag
qualified. Every revision was laid out again through the released chain.
Since release 1.5 the sign-off configurations set ``patience = 8``, because
the grade's timing audit ran past the stock 60-minute time-out, and the
reloc run ends with a section that holds a read of a claimed line in every
miss-table entry from 23 down to 1 (``runs/mutant_tests.rst``).

A clean checkout of ``af47c13`` with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--release`` in 229 min 57 s, on 15 cores with the
sign-off runs three at a time, with exit code 0. The eight routed DEFs
are byte for byte those that ``make`` built in the project's folder, on
which the ``--record`` runs wrote ``runs/signoff.csv``, and every
revision's record check passed at 23 of 23::

    SIGNOFF PASS euonymus_ftl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS euonymus_ftl_832: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS euonymus_ftl_832_f1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS euonymus_ftl_832_f1_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS euonymus_ftl_832_f2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS euonymus_ftl_832_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS euonymus_ftl_832_lp_f3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS euonymus_ftl_938: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  design       14 of 14 items passed, 36 s
    PASS  bench        6 of 6 items passed, 57 s
    PASS  gatesim      4 of 4 items passed, 224 s

The last three lines are the flush bench's configuration, which ends
PARTIAL by design. The grade's timing audit took 3,868 s in this run, beyond the stock
time-out. Sign-off's mutant check now catches the 800 MHz revision's
``claim_release`` mutant (control draw 19 of 20, 95%) with the reloc run's
new section. The read-error mutant of the ID check's revisions, which is
equivalent there, and the open-zone release bypass stay as survivors.

.. list-table::
   :header-rows: 1

   * - revision
     - setup at SS
     - hold at FF and SS
     - drop at power
     - port register skew at SS
     - mutants, all and control
   * - 800 MHz
     - +0.148 ns
     - +7.9, +27.2 ps
     - 1.19% at 49.6 mW
     - 14.0 ps
     - 100.0%, 95%
   * - 832 MHz
     - +0.104 ns
     - +7.9, +27.2 ps
     - 1.22% at 50.8 mW
     - 14.0 ps
     - 100.0%, 95%
   * - ID check
     - +0.115 ns
     - +7.9, +27.2 ps
     - 1.22% at 50.8 mW
     - 14.1 ps
     - 96.7%, 95%
   * - spares
     - +0.116 ns
     - +7.9, +27.2 ps
     - 1.22% at 50.8 mW
     - 14.1 ps
     - 96.7%, 95%
   * - metal fix
     - +0.115 ns
     - +7.9, +27.2 ps
     - 1.22% at 50.8 mW
     - 14.1 ps
     - 96.7%, 95%
   * - low power
     - +0.105 ns
     - +9.2, +20.0 ps
     - 0.77% at 36.9 mW
     - 25.3 ps
     - 96.7%, 95%
   * - flush fix
     - +0.105 ns
     - +9.2, +20.0 ps
     - 0.77% at 36.9 mW
     - 25.3 ps
     - 96.7%, 95%
   * - 937.5 MHz
     - +0.086 ns
     - +6.7, +17.7 ps
     - 0.83% at 39.1 mW
     - 23.6 ps
     - 100.0%, 95%

Own checks in the release build, first layout and grade::

    utilization of the free area: 59.6% (6733 of 11291 um2)                     (800 MHz, placed)
    SCAN SHIFT PASS: 747 edges through 16 chains
    SLVT 211 of 41842 cells (0.5%), LVT 41631, RVT 0; limit 32%
    RESET X PASS: control outputs known from the third edge of reset and the enables of 80 clock gates from the fourth, to 457 core cycles
    utilization of the free area: 65.0% (7341 of 11291 um2)                     (grade, final)
    released floorplan compared: 1102 entries
    spares: 760 cells in 76 clusters, 1.76% of 43154 instances
    farthest site from a cluster: 22.23 um at (133.03, 199.12), reach 23.00 um
    SCAN SHIFT PASS: 749 edges through 16 chains
    SLVT 6769 of 43154 cells (15.7%), LVT 36385, RVT 0; limit 35%
    RESET X PASS: control outputs known from the third edge of reset and the enables of 98 clock gates from the fourth, to 457 core cycles
    LOCKSTEP PASS                                                               (four seeds)
    long run rollover: BENCH PASS in 7 s                                          (grade's RTL and bench)
    long run full_zone: BENCH PASS in 16 s
    FLUSH ENABLE PASS                                                           (grade, ENABLE set while the flush runs)

``make flush-enable-runs`` gave the listed miss L6 on the four RTLs before
the flush fix and the stepping's stress miss, as expected, and passed on the
flush fix and the grade, with their seven stress runs.

CI (``make ci``) took 18 min 8 s on 4 threads on a clean checkout of
``af47c13`` with an empty HOME, beside the release run, with exit code 0.
``make views`` wrote the views of all eight revisions from the layouts in
the project's folder, which are the same DEFs, and every traced pin order
equalled ``doc/pin_order.txt``. That list is new in this release, because
the 800 MHz layout placed its pins anew (``doc/integration.rst``, Pins).

Release 1.5
-----------

Release 1.5 adds ``euonymus_ftl_938``, a speed grade at 937.5 MHz with the
flush fix's function, laid out anew from synthesis at 1.0666 ns on the
stepping's floorplan, pins and grid. The trial of the flush fix's RTL at
that clock (``runs/speed_grade_trial.rst``) missed the +50 ps goal only at
input ports. One RTL change (``eco/g938_rtl.patch``, design review G1 to
G4) takes the response ID check behind the response registers, hold repair
no longer pads port paths that meet their margin, and a last repair on the
routed database mends hold. The same patch writes the open-zone count as a
tree of full adders, so that sign-off's ``rtl`` check proves all its bits
(``runs/speed_grade.rst``). Its ``--record`` run on the layout built in the
project's folder wrote its rows of ``runs/signoff.csv``, and the rows of the
seven earlier revisions stayed as they were.

A clean checkout of ``4df0462`` with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--release`` in 124 min 38 s, on 15 cores with the
sign-off runs three at a time, with exit code 0. Every revision ended
SIGNOFF PASS with the record check at 23 of 23, and its figures equal
release 1.4's for the seven earlier revisions::

    SIGNOFF PASS euonymus_ftl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS euonymus_ftl_832: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS euonymus_ftl_832_f1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS euonymus_ftl_832_f1_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS euonymus_ftl_832_f2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS euonymus_ftl_832_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS euonymus_ftl_832_lp_f3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 162 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS euonymus_ftl_938: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  design       14 of 14 items passed, 21 s
    PASS  bench        6 of 6 items passed, 36 s
    PASS  gatesim      4 of 4 items passed, 150 s

The flush bench's configuration again ends PARTIAL by design, and
``signoff lock`` in the project's folder passed.

Own checks of the grade in the release build::

    utilization of the free area: 60.0% (6779 of 11291 um2)                     (placed)
    utilization of the free area: 63.6% (7186 of 11291 um2)                     (final)
    released floorplan compared: 1102 entries
    spares: 660 cells in 66 clusters, 1.57% of 42159 instances
    farthest site from a cluster: 22.38 um at (133.03, 199.12), reach 23.00 um
    SCAN SHIFT PASS: 749 edges through 16 chains
    SLVT 4874 of 42159 cells (11.6%), LVT 37285, RVT 0; limit 35%
    RESET X PASS: control outputs known from the third edge of reset and the enables of 98 clock gates from the fourth, to 457 core cycles
    LOCKSTEP PASS                                                               (four seeds)
    registers 10269, insertion 377.7 to 424.4 ps, mean 400.8 ps, skew 46.7 ps   (SS)
    port registers 1018, 382.5 to 416.5 ps, farthest 18.3 ps from the mean of all registers
    registers 10269, insertion 209.0 to 239.7 ps, mean 224.8 ps, skew 30.7 ps   (FF)
    port registers 1018, 217.2 to 234.9 ps, farthest 10.0 ps from the mean of all registers
    long run rollover: BENCH PASS in 3 s                                          (grade's RTL and bench)
    long run full_zone: BENCH PASS in 10 s

The proof of the grade's final netlist against its RTL ended equivalent,
with exit code 0, as did every earlier proof. ``make flush-enable-runs``
passed on six RTLs: the listed miss L6 on the four before the flush fix, a
pass on the flush fix and the grade, the control runs passing on all six,
and the seven stress runs passing on the fix and on the grade.

.. list-table::
   :header-rows: 1

   * - figure
     - flush fix
     - 937.5 MHz grade
   * - clock period (ns)
     - 1.2019
     - 1.0666
   * - setup slack at SS (ns), goal
     - +0.112, +0.10
     - +0.080, +0.05
   * - hold slack at FF and SS (ps)
     - +8.3, +20.9
     - +6.8, +22.1
   * - power, workload at TT (mW), goal
     - 36.88, 40.0
     - 38.80, 45.0
   * - static drop (%)
     - 0.78
     - 0.82
   * - SLVT share
     - 4.3%
     - 11.6%
   * - cell area (um2)
     - 7,292.5
     - 7,186.4

CI (``make ci``) took 9 min 37 s on 4 threads on a clean checkout of
``4df0462`` with an empty HOME, beside the release run. ``make views-938``
wrote the grade's views from the layout in the project's folder, built from
the same commits.

Release 1.4
-----------

Release 1.4 adds ``euonymus_ftl_832_lp_f3``, the low-power stepping with the
flush fix of design review L6 made from its spares and metal alone
(``runs/flush_fix.rst``). The fix is ``eco/f3_rtl.patch``, built on the
stepping's routed database from four of its spare cells, so that a flush
step leaves a written-back line invalid and the map DRAM can no longer keep
a stale line. The record of the fix gives every pair of map DRAM
reads and writes on one line and what orders it, the message model with the
flush, which finds L6 with the fix off and passes with it on, the fix, its
review (design review, W1 to W4) and the metal-only ECO. The frozen check of
that ECO holds the stepping's base layers, clock tree, ports, pins, pin
order, outline, M8, M9 and V8.

Its ``--record`` run on the layout built in the project's folder wrote its
row of ``runs/signoff.csv``, and the rows of the six earlier revisions
stayed as they were.

The first release run, on a clean checkout of ``fda5c72`` with an empty
build folder, took 120 min 32 s. All seven configurations ended SIGNOFF
PASS with the record check at 23 of 23, and every own check, proof, long
run and flush-bench run passed, but ``make signoff`` exited 1. The flush
bench's own configuration passed design, bench and gate simulation, and
``make signoff`` required the line ``4 passed``; outside the project's folder
its lock check is not applicable, so three pass. Commit ``dd6afce`` judges
that configuration by its design, bench and gate-simulation lines, and
changes nothing else. A second run, on ``dd6afce``, was cut off with the
machine after six configurations had passed, and counts for nothing. A
clean checkout of ``c6d23b8`` (``dd6afce`` with the equivalence lines kept
in ``tools/``) then ran ``make signoff SIGNOFF_FLAGS=--release`` in
124 min 10 s, on 15 cores with the sign-off runs three at a time, with exit
code 0::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS euonymus_ftl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  frozen       11 of 11 items passed, 206 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS euonymus_ftl_832: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       10 of 10 items passed, 202 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS euonymus_ftl_832_f1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       11 of 11 items passed, 181 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS euonymus_ftl_832_f1_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       9 of 9 items passed, 181 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS euonymus_ftl_832_f2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 194 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS euonymus_ftl_832_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       9 of 9 items passed, 165 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS euonymus_ftl_832_lp_f3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  design       14 of 14 items passed, 21 s
    PASS  bench        6 of 6 items passed, 35 s
    PASS  gatesim      4 of 4 items passed, 165 s
    SIGNOFF PARTIAL euonymus_ftl_832_lp_f3_flush (not signed off): 3 passed; not applicable: lock; not run: coverage, mutants, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The flush bench's configuration runs only its design, bench and gate
simulation checks, so it ends PARTIAL and signs nothing off by itself; the
fix's sign-off is the configuration above it. The lock check is not
applicable outside the project's folder, and ``signoff lock`` there passed.

Own checks of the flush fix in the release build (those of the six earlier
revisions equal their release 1.3 lines)::

    utilization of the free area: 64.6% (7293 of 11291 um2)                     (final)
    released floorplan compared: 1102 entries
    spares: 670 cells in 67 clusters, 1.53% of 43814 instances
    used: 4 spare_c16_inv_1 spare_c16_nand2 spare_c33_inv_0 spare_c33_nand2
    farthest site from a cluster: 22.38 um at (133.03, 199.12), reach 23.00 um
    farthest site from a free NOR2x1_ASAP7_75t_L      22.87 um at (132.87, 199.12), reach 28.00 um
    SCAN SHIFT PASS: 747 edges through 16 chains
    SLVT 1905 of 43814 cells (4.3%), LVT 41909, RVT 0; limit 35%
    RESET X PASS: control outputs known from the third edge of reset and the enables of 98 clock gates from the fourth, to 457 core cycles
    long run rollover: BENCH PASS in 3 s                                          (fix's RTL and bench)
    long run full_zone: BENCH PASS in 10 s

The proof of the fix's final netlist against its RTL and the flush proof
ended equivalent, with exit code 0, as did the five earlier ECO and
stepping proofs and the power patch's function proof. ``make
flush-enable-runs`` is now part of the release run: the listed miss L6 on
the RTL of release 1.0, ``euonymus_ftl_832_f1``, the metal fix and the
stepping, a pass on the fix, the control run passing on all five, the
stress run's listed miss on the stepping and its seven runs passing on the
fix.

.. list-table::
   :header-rows: 1

   * - figure
     - low-power stepping
     - flush fix
   * - setup slack at SS (ns)
     - +0.111
     - +0.112
   * - hold slack at FF and SS (ps)
     - +8.3, +20.9
     - +8.3, +20.9
   * - power, workload at TT (mW)
     - 36.87
     - 36.88
   * - static drop (%)
     - 0.78
     - 0.78
   * - cell area (um2)
     - 7,292.5
     - 7,292.5
   * - nets routed again, instances changed
     - (full layout)
     - 10, none

CI (``make ci``) took 9 min 8 s on 4 threads on a clean checkout of
``c6d23b8``, beside a release run.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run gives these figures for the seven revisions. The README
holds the same table with shorter cells.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 800 MHz
     - 832 MHz
     - 832 MHz, ID check
     - ID check and spares
     - metal fix
     - low-power stepping
     - flush fix of the stepping
   * - core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty
     - 1.25 ns and 1.2019 ns, goal of +0.10 ns slack
     - +0.120 ns slack (the layout repairs against 1.20 ns)
     - +0.113 ns slack
     - +0.113 ns slack
     - +0.115 ns slack
     - +0.113 ns slack
     - +0.111 ns slack
     - +0.112 ns slack
   * - hold at SS and FF, 10 ps uncertainty
     - 0 ps, goal of +5 ps
     - +8.4 ps at FF, +19.1 ps at SS
     - +8.4 ps at FF, +19.1 ps at SS
     - +8.4 ps at FF, +18.4 ps at SS
     - +8.4 ps at FF, +18.4 ps at SS
     - +8.4 ps at FF, +18.4 ps at SS
     - +8.3 ps at FF, +20.9 ps at SS
     - +8.3 ps at FF, +20.9 ps at SS
   * - register clock 200 MHz, shift mode 100 MHz
     - 5 ns, 10 ns
     - met in both modes at every corner
     - met in both modes at every corner
     - met in both modes at every corner
     - met in both modes at every corner
     - met in both modes at every corner
     - met in both modes at every corner
     - met in both modes at every corner
   * - port budgets (fe 500 ps, be 560 ps, axi 650 ps, csr 2 ns)
     - the specification's, in ps
     - met; port register skew 13 ps
     - met; port register skew 13 ps
     - met; port register skew 13 ps
     - met; port register skew 13 ps
     - met; port register skew 13 ps
     - met; port register skew 20 ps
     - met; port register skew 20 ps
   * - static drop per rail
     - 2% (plan 1.9% at 800 MHz)
     - 1.18% at 49.5 mW, of which the SRAM estimates are part
     - 1.21% at 50.7 mW
     - 1.21% at 50.7 mW
     - 1.21% at 50.7 mW
     - 1.21% at 50.7 mW
     - 0.78% at 36.9 mW
     - 0.78% at 36.9 mW
   * - power on the workload, typical corner, with the specification's SRAM
       figures
     - 40.0 mW goal for the low-power stepping and its flush fix
     - 49.5 mW
     - 50.7 mW
     - 50.7 mW
     - 50.7 mW
     - 50.7 mW
     - 36.9 mW, an estimate: the SRAM views charge an idle edge as much as
       an access
     - 36.9 mW, an estimate as for the stepping
   * - SLVT share
     - 35%
     - 1.2% (505 of 41,484 cells)
     - 1.3% (531 of 41,484 cells)
     - 1.6% (658 of 41,741 cells)
     - 1.5% (658 of 42,471 cells)
     - 1.5% (658 of 42,471 cells)
     - 4.3% (1,905 of 43,814 cells)
     - 4.3% (1,905 of 43,814 cells)
   * - instances changed by the ECO
     - 3% for a timing or functional round
     - 
     - 34 of 41,484 (0.08%): 11 resized, 23 threshold swaps, none added
     - 311 of 41,484 (0.75%): 284 added, 27 removed, none resized,
       swapped or moved
     - 730 spares and ties added (1.75% of 41,741), none removed, resized
       or moved
     - none added, removed, resized or moved; 4 spares rewired, 9 nets
       routed again
     - a new layout of all layers; 670 spares and ties (1.53% of 43,814)
     - none added, removed, resized or moved; 4 spares rewired, 10 nets
       routed again
   * - outline about 3:2 at 56% of the free area
     - fixed at RTL freeze, die at most 26,873 um²
     - die 134.136 x 200.340 um, core 131.98 x 198.18 um (1.50), 55.8% at
       sizing, 59.7% placed
     - the same
     - the same, 65.2% of the free area routed, as the 832 MHz layout
     - the same, 66.0% with the spares
     - the same
     - the same die, core, macros and pins, 59.8% placed, 64.6% routed
     - the stepping's
   * - signal layers M1 to M7, power on M8 and M9
     - the specification's
     - met; no router violation, DRC and LVS clean
     - met; no router violation, DRC and LVS clean
     - met; no router violation, DRC and LVS clean, M8 and M9 unchanged
     - met; DRC and LVS clean, placement and M8 and M9 unchanged
     - met; DRC and LVS clean, base layers and M8 and M9 unchanged
     - met; no router violation, DRC and LVS clean, M8 and M9 as released
     - met; DRC and LVS clean, base layers and M8 and M9 unchanged
   * - read hits, zone pages, same-zone appends per 1,000 cycles
     - at least 990
     - 1,000, 1,000, 1,000
     - the same RTL
     - 1,000, 1,000, 1,000 on the patched RTL
     - the same RTL
     - 1,000, 1,000, 1,000 on the patched RTL
     - 1,000, 1,000, 1,000 on the patched RTL
     - 1,000, 1,000, 1,000 on the patched RTL
   * - conventional write hits per 1,000 cycles
     - at least 495
     - 500
     - the same RTL
     - 500
     - the same RTL
     - 500
     - 500
     - 500
   * - hit and zone latency
     - at most 7 cycles
     - 7 and 7
     - the same RTL
     - 7 and 7
     - the same RTL
     - 7 and 7
     - 7 and 7
     - 7 and 7
   * - misses in flight
     - at least 8
     - 23
     - the same RTL
     - 23
     - the same RTL
     - 23
     - 23
     - 23
   * - cells
     - about 33,000 planned, at most 66,000
     - 33,063 after synthesis (41,484 placed with taps, tree and 2,352 hold cells)
     - the same
     - 33,131 after synthesis of the patched RTL, 41,741 placed
     - 41,741 and 730 spares and ties placed
     - 33,143 after synthesis of the patched RTL, 42,471 placed
     - 33,232 after synthesis of the patched RTL, 43,814 placed with the
       spares
     - 33,155 after synthesis of the patched RTL, 43,814 placed with the
       spares

Release 1.3
-----------

Release 1.3 adds the low-power stepping ``euonymus_ftl_832_lp``, a full
layout of the metal fix's function with the power patch
(``runs/power_stepping.rst``). It applies ``eco/lp_rtl.patch`` after the
metal fix's patches and is built from synthesis to GDS at 832 MHz by the
released stages with its own settings, pin, clock tree and final stages
(``flow/lp/``) and the released spare stage (*Power of the low-power
stepping*, ``doc/power.rst``). The SRAM gates take the workload's power from
50.7 to 37.7 mW, the tree plan to 36.9 mW, and the register gates leave it
there. Its floorplan check compares the outline, macros and pins with the
metal fix's layout, and its frozen check holds ports, pins, pin order,
outline, M8, M9 and V8.

Its ``--record`` run on the layout built in the project's folder wrote its
row of ``runs/signoff.csv``, and the rows of the five earlier revisions
stayed as they were. A clean checkout of
``1548b7a`` with an empty build folder then ran ``make signoff
SIGNOFF_FLAGS=--release`` in 76 min 13 s: the six revisions to GDS, the six
sign-off configurations three at a time, the own checks of every layout,
both proofs of the power patch and the long runs on the four RTLs::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS euonymus_ftl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  frozen       11 of 11 items passed, 210 s
    SIGNOFF PASS euonymus_ftl_832: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       10 of 10 items passed, 184 s
    SIGNOFF PASS euonymus_ftl_832_f1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       11 of 11 items passed, 172 s
    SIGNOFF PASS euonymus_ftl_832_f1_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       9 of 9 items passed, 166 s
    SIGNOFF PASS euonymus_ftl_832_f2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 157 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS euonymus_ftl_832_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record check passed 23 of 23 on each revision. The lock check is not
applicable outside the project's folder, and ``signoff lock`` there passed.

Own checks of the stepping in the release build (those of the five earlier
revisions equal their release 1.2 lines)::

    utilization of the free area: 59.8% (6751 of 11291 um2)                     (placed)
    utilization of the free area: 64.6% (7293 of 11291 um2)                     (final)
    released floorplan compared: 1102 entries
    spares: 670 cells in 67 clusters, 1.53% of 43814 instances
    farthest site from a cluster: 22.38 um at (133.03, 199.12), reach 23.00 um
    SCAN SHIFT PASS: 747 edges through 16 chains
    SLVT 1905 of 43814 cells (4.3%), LVT 41909, RVT 0; limit 35%
    RESET X PASS: control outputs known from the third edge of reset and the enables of 98 clock gates from the fourth, to 457 core cycles
    PASS ftl_sram_2048x39: all 39 data bits proved equal to the free-clock wrapper's
    PASS ftl_sram_256x128: all 128 data bits proved equal to the free-clock wrapper's
    PASS ftl_sram_256x32: all 32 data bits proved equal to the free-clock wrapper's
    long run rollover: BENCH PASS in 3 s                                          (stepping's RTL and bench)
    long run full_zone: BENCH PASS in 9 s

The function proof of the power patch and the proof of the stepping's final
netlist against its RTL ended equivalent, with exit code 0, as did the four
ECO proofs. The directed run of ENABLE set during a flush
(``make flush-enable-runs``) is not part of the release run, since it fails
on the open finding L6.

.. list-table::
   :header-rows: 1

   * - figure
     - metal fix
     - low-power stepping
   * - setup slack at SS (ns)
     - +0.113
     - +0.111
   * - hold slack at FF (ps)
     - +8.4
     - +8.3
   * - power, workload at TT (mW)
     - 50.72
     - 36.87
   * - static drop (%)
     - 1.21
     - 0.78
   * - cell area (um2)
     - 7,449.0
     - 7,292.5

Release 1.2
-----------

Release 1.2 adds two revisions for the next stepping: the layout with the
response ID check with spare cells in its filler sites
(``euonymus_ftl_832_f1_spares``), and a metal-only fix of it that gives the
revision in the ID register (``euonymus_ftl_832_f2``), both recorded in
``runs/spare_eco.rst``. The spare layout has 73 clusters of nine spares and
a tie (``doc/integration.rst``, Spare cells), with every site within 23 um of
one, and the metal fix takes four of them. The metal fix's bench fails on
the RTL before it and passes on the patched one. The frozen checks of ``euonymus_ftl_832``
and ``euonymus_ftl_832_f1`` now also hold placement, and those of the
832 MHz revision M8, M9 and V8, on the same databases, each with the cells
that legalization moved or the patch removed named. The bench gains a FLUSH
section (``runs/mutant_draws.rst``).

A ``--record`` run of the five configurations on the layouts built in the
project's folder at ``dc5b47e``, three at a time on 5 threads each, took 48
min. It wrote the rows of the two new revisions into ``runs/signoff.csv``
and left the rows of the other three unchanged, and ``4895547`` commits
them. That run was not made from a clean checkout. A clean checkout of
``420877c`` with an empty build folder then ran ``make signoff
SIGNOFF_FLAGS=--release`` in 62 min 29 s: the five revisions to GDS, the
five sign-off configurations three at a time, the own checks of every
layout and the long runs on the three RTLs::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS euonymus_ftl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  frozen       11 of 11 items passed, 219 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS euonymus_ftl_832: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       10 of 10 items passed, 214 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS euonymus_ftl_832_f1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       11 of 11 items passed, 157 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS euonymus_ftl_832_f1_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       9 of 9 items passed, 154 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS euonymus_ftl_832_f2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every goals check passed (11 of 11 at 800 MHz, 10 of 10 on the others).
The lock check is not applicable outside the project's folder, and
``signoff lock`` there passed on the same commit.

Own checks of the release build, for the two new revisions (those of the
three earlier ones equal their release 1.1 lines)::

    changed     730 of 41741 instances (1.75%), limit 2%                        (spares)
    utilization of the free area: 66.0% (7449 of 11291 um2)
    spares: 730 cells in 73 clusters, 1.72% of 42471 instances
    farthest site from a cluster: 22.14 um at (133.03, 199.12), reach 23.00 um
    SCAN SHIFT PASS: 747 edges through 16 chains
    SLVT 658 of 42471 cells (1.5%), LVT 41813, RVT 0; limit 35%
    changed       0 of 42471 instances (0.00%), limit 0%                        (metal fix)
    used: 4 spare_c07_inv_0 spare_c07_nor2 spare_c08_inv_0 spare_c08_nor2
    SCAN SHIFT PASS: 747 edges through 16 chains
    RESET X PASS: control outputs known from the third edge of reset to 457 core cycles  (metal fix RTL)
    long run rollover: BENCH PASS in 2 s                                          (metal fix RTL and bench)
    long run full_zone: BENCH PASS in 9 s

Each of the four ECO proofs ended equivalent, with exit code 0.

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz
     - 832 MHz
     - ID check
     - ID check and spares
     - metal fix
   * - setup slack, SS (ns)
     - +0.120
     - +0.113
     - +0.113
     - +0.115
     - +0.113
   * - hold slack, FF and SS (ps)
     - +8.4, +19.1
     - +8.4, +19.1
     - +8.4, +18.4
     - +8.4, +18.4
     - +8.4, +18.4
   * - static drop (%) and power (mW)
     - 1.18, 49.54
     - 1.21, 50.71
     - 1.21, 50.71
     - 1.21, 50.71
     - 1.21, 50.72
   * - port register skew (ps)
     - 12.7
     - 12.7
     - 12.9
     - 12.9
     - 12.9
   * - cells added, nets routed again (frozen check)
     -
     - 0, 48
     - 284, 653
     - 730, 159
     - 0, 9
   * - lines and branches covered (%)
     - 99.5, 99.0
     - 99.5, 99.0
     - 99.5, 99.0
     - 99.5, 99.0
     - 99.5, 99.0
   * - mutants caught, all and control (%)
     - 100, 95
     - 100, 95
     - 100, 95
     - 100, 95
     - 100, 95

``make views`` wrote the views of the two new revisions in the project's
folder from the same layouts, and the pin order traced from each equals
``doc/pin_order.txt``. Their clock tree paths equal those of the revision
with the ID check.

Release 1.1
-----------

Release 1.1 adds the revision ``euonymus_ftl_832_f1`` (the 832 MHz layout
with the AXI response ID check, ``runs/function_eco.rst``) to the two
revisions of release 1.0, which it leaves as they are. The functional ECO's
bench fails on the frozen RTL and passes on the patched one, its netlist is proved
equivalent to the patched RTL's synthesis, and its changes, added, removed,
resized, swapped and moved, stay within 3%. A clean checkout of
``ede6e86`` with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record``: the three revisions to GDS, the three sign-off
configurations side by side on 5 threads each, the own checks of every
layout and the long runs on both RTLs, in 32 min 19 s. It wrote the new
revision's rows into ``runs/signoff.csv`` and left the rows of the 1.0
revisions unchanged, and ``7233d60`` commits them. A second clean checkout,
of ``7233d60``, ran ``make signoff SIGNOFF_FLAGS=--release`` in 41 min
25 s::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS euonymus_ftl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 303 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS euonymus_ftl_832: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       9 of 9 items passed, 283 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS euonymus_ftl_832_f1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a checkout outside the project's
own folder, so it stands not applicable there. ``signoff lock`` in the
project's folder passed on the same commit.

Own checks of the release build::

    utilization of the free area: 59.7% (6740 of 11291 um2)                      (800 MHz, placed)
    SCAN SHIFT PASS: 747 edges through 16 chains                                  (800 MHz)
    SLVT 505 of 41484 cells (1.2%), LVT 40979, RVT 0; limit 32%
    RESET X PASS: control outputs known from the third edge of reset to 457 core cycles
    changed      34 of 41484 instances (0.08%), limit 3%                          (832 MHz)
    PASS signoff/euonymus_ftl_832.toml follows signoff/euonymus_ftl.toml
    PASS signoff/euonymus_ftl_832_f1.toml follows signoff/euonymus_ftl_832.toml
    SCAN SHIFT PASS: 747 edges through 16 chains                                  (832 MHz)
    SLVT 531 of 41484 cells (1.3%), LVT 40953, RVT 0; limit 35%
    changed     311 of 41484 instances (0.75%), limit 3%                          (ID check)
    utilization of the free area: 65.2% (7364 of 11291 um2)                      (ID check, routed)
    SCAN SHIFT PASS: 747 edges through 16 chains                                  (ID check)
    SLVT 658 of 41741 cells (1.6%), LVT 41083, RVT 0; limit 35%
    RESET X PASS: control outputs known from the third edge of reset to 457 core cycles  (patched RTL)
    long run rollover: BENCH PASS in 4 s
    long run full_zone: BENCH PASS in 10 s
    long run rollover: BENCH PASS in 2 s                                           (patched RTL and bench)
    long run full_zone: BENCH PASS in 10 s                                         (patched RTL and bench)

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz
     - 832 MHz
     - 832 MHz, ID check
   * - setup slack, SS (ns)
     - +0.120
     - +0.113
     - +0.113
   * - hold slack, FF and SS (ps)
     - +8.4, +19.1
     - +8.4, +19.1
     - +8.4, +18.4
   * - static drop (%)
     - 1.18
     - 1.21
     - 1.21
   * - power (mW)
     - 49.54
     - 50.71
     - 50.71
   * - port register skew (ps)
     - 12.7
     - 12.7
     - 12.9
   * - instances changed against the start
     -
     - 34 (0.08%)
     - 311 (0.75%)
   * - lines and branches covered (%)
     - 99.5, 99.0
     - 99.5, 99.0
     - 99.5, 99.0
   * - mutants caught, all and control (%)
     - 100, 95
     - 100, 95
     - 100, 95

``make views`` then ran in the release checkout on the ``--release`` build
and wrote the views of the three revisions in 8 min 7 s, beside a CI run.
The pin order traced from each revision's DEF equals ``doc/pin_order.txt``,
and the views of ``euonymus_ftl_832_f1`` list chain 9 at 683 flip-flops,
inverted. CI (``.ci/run`` in a clean clone of ``105e881``, with an empty
``HOME``) passed in 8 min 36 s.

Release 1.0
-----------

Release 1.0 is the first two revisions, on commit ``d22d2e9`` with the RTL
of ``71f1703`` and ``MISS_DEPTH`` 24. RTL freeze is declared at ``71f1703``,
and the outline is fixed there: die 134.136 x 200.340 um (26,873 um²), core
131.98 x 198.18 um, derived in ``doc/floorplan.rst``. The 832 MHz revision
keeps the 800 MHz RTL, scripts and layout, and changes only what the
``eco/`` scripts change on a copy. On the unchanged layout the 832 MHz
sign-off passed with +0.072 ns of setup, short of the +0.10 ns goal, and
round 1 repairs it (``runs/eco_832.rst``).

The release was built in a clean checkout of commit ``d22d2e9`` with an empty
build folder, twice. ``make signoff SIGNOFF_FLAGS=--record`` synthesized the
RTL, ran the layout to GDS, applied the 832 MHz round to a copy, and ran the
two sign-off configurations side by side on 8 threads each, then the own
checks of both layouts and the long testbench runs, in 22 min 52 s. It wrote
``runs/signoff.csv`` again with every figure unchanged from the record of
``39b0d57``, so nothing was committed from it. The build folder was then
emptied, and ``make signoff SIGNOFF_FLAGS=--release`` built everything again
and applied the release bars to both configurations, in 29 min 27 s.

The first build of this release, on ``a4dba4d``, gave the same verdicts and
figures; since then only the testbench and the documents have changed, and
the layouts of both revisions repeated exactly.

::

    SIGNOFF PASS euonymus_ftl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS euonymus_ftl_832: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release runs
~~~~~~~~~~~~

From the ``--release`` build::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS euonymus_ftl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 268 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS euonymus_ftl_832: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both revisions pass the release bars, so release 1.0 is complete. An
earlier release build on ``fe1e3e2`` had left the 832 MHz revision open on
its frozen check, because round 1 then changed no instance
(``runs/eco_832.rst``).

Own checks
~~~~~~~~~~

::

    utilization of the free area: 59.7% (6740 of 11291 um2)
    core 131.98 x 198.18 um, height over width 1.50
    SCAN SHIFT PASS: 747 edges through 16 chains
    RESET X PASS: control outputs known from the third edge of reset to 457 core cycles
    SLVT 505 of 41484 cells (1.2%), LVT 40979, RVT 0; limit 32%
    changed      34 of 41484 instances (0.08%), limit 3%
    PASS the 832 MHz configuration follows the 800 MHz one
    SCAN SHIFT PASS: 747 edges through 16 chains          (832 MHz layout)
    SLVT 531 of 41484 cells (1.3%), LVT 40953, RVT 0; limit 35%
    long run rollover: BENCH PASS in 3 s
    long run full_zone: BENCH PASS in 10 s

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz
     - 832 MHz
   * - setup slack, SS (ns)
     - +0.120
     - +0.113
   * - hold slack, FF and SS (ps)
     - +8.4, +19.1
     - +8.4, +19.1
   * - static drop (%)
     - 1.18
     - 1.21
   * - power (mW)
     - 49.54
     - 50.71
   * - port register skew (ps)
     - 12.7
     - 12.7
   * - SLVT share (%)
     - 1.2
     - 1.3
   * - placed cells, cell area (um²)
     - 41,484, 7,336.1
     - 41,484, 7,335.8
   * - routed wire (mm)
     - 519.3
     - 519.3
   * - lines and branches covered (%)
     - 99.5, 99.0
     - 99.5, 99.0
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

Both builds of ``d22d2e9`` repeated the layouts of the build of ``a4dba4d``:
the record check, which compares every figure with ``runs/signoff.csv``,
passed 23 of 23 for each revision, and the ``--record`` build wrote that
file again unchanged.
``make views`` then ran in the release checkout on the ``--release`` build
and wrote the views of both revisions in 3 min 38 s. The pin order traced
from each revision's DEF equals ``doc/pin_order.txt``.
