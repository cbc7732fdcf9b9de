Low-power stepping
==================

The stepping ``euonymus_ftl_832_lp`` was built from synthesis to GDS several
times while its clock tree, its pins and its spare room were settled. Each
build took two to three minutes on 8 threads, and a sign-off power check
five more. Layout figures are the flow's own, on extracted wires at SS,
and power is sign-off's, from ``power/instances.tsv`` grouped as in
*Power of the low-power stepping*.

First build
-----------

The first build had the SRAM gates alone, each standing at its macro's
clock pin and clocked three tree stages above the nearest leaf, and the tree
plan with BUFx4f to BUFx12f, leaves of 24 sinks and a slew aim of 60 ps. It
reached +0.119 ns at the final stage and took 36.78 mW in sign-off's power
check. Two things were wrong with it:

- The pin stage of the released flow places pins from the netlist, and the
  stepping's netlist moved 500 of the 1,102 pin and macro entries that the
  floorplan check compares, for example::

      FAIL pin {scan_out[4]} is not in the released floorplan: pin {scan_out[4]} M5 80448 0 80472 84

  The stepping's pin stage now replays the released pin stage's own
  placement, and the comparison passes.
- The review of the plan (``doc/design_review.rst``, L1 to L5) showed that
  the gate drove the macro's 25 fF itself, 150 ps with a 307 ps edge at SS,
  and that the macros then lagged their address registers at FF by up to
  30 ps. A BUFx12f now drives each pin, and the gate drives only that
  buffer.

Clock tree
----------

With the buffer in place and a BUFx12f trunk (``-tree_buf``) the tree grew to
1,519 to 1,852 buffers, and setup at the final stage fell to +0.059 to
+0.095 ns over four builds. The worst paths were inputs, for example
``axi_bid[0]`` to ``u_axi.b_valid`` through three hold cells, whose input
delay counts from the mean register arrival (380.6 ps) while their register
took its clock at 325.9 ps. The trunk was then left to the builder, and each
SRAM gate climbs the tree until the timer puts its macro 90 ps ahead of its
leaf.

.. list-table::
   :header-rows: 1

   * - build
     - tree buffers
     - setup at the final stage
     - power
   * - slew aim 45 ps
     - 1,813
     - +0.082 ns
     - 37.22 mW
   * - slew aim 60 ps
     - 1,433
     - +0.112 ns
     - 36.65 mW
   * - slew aim 60 ps, leaves of 16
     - not counted
     - +0.063 ns
     - not run

The 60 ps aim stayed. A full sign-off of that build passed every check but
the record, which needs the row that a ``--record`` run writes::

    PASS  slack        36 of 36 items passed, 303 s
    PASS  power        4 of 4 items passed, 860 s
    figures: ... power_mw=36.654 period_ns=1.2019 setup_slack_ns=0.10345 hold_slack_ns=0.008127 ...

Setup stood only 3.5 ps above the goal. The worst path ran from
``axi_rid[0]`` to ``u_csr.error_stray``, whose register is clocked 78 ps
before the register that the port budget counts from. The layout was rebuilt
with the spare room below while this run was still in its last checks, so
only the figures above, which came first, are taken from it.

Spare room
----------

The released spare stage found 71 clusters on that layout, and the spare
check failed::

    farthest site from a cluster: 23.82 um at (133.03, 199.12), reach 23.00 um
    FAIL a site may lie 24.09 um from the nearest cluster, over 23.00 um

The cluster of the grid point nearest the north-east corner stood 4 um below
its point, because the logic had taken the filler sites there. The
stepping's pin stage now keeps three rows of 2.7 um free at every point of
the spare grid, or at the place on the rows where the spare stage would move
a point that falls on a macro (80 places), and its final stage gives them
back to the fill. A first version kept room only at the 36 points on the
rows and failed at 27.27 um, at a point over data bank 0. With both kinds
the spare stage found 67 clusters, the reach is 22.38 um, and setup at the
final stage rose to +0.119 ns.

Steps
-----

To give power by step, the stepping's flow was also run on two trial
configurations and put through the sign-off power check. Step A has the
SRAM gates only and the released tree settings (BUFx12f alone, the
libraries' slew aim), step B adds the tree plan, and step C is the
stepping with the register gates.

.. list-table::
   :header-rows: 1

   * - group, mW
     - metal fix
     - A
     - B
     - C
   * - SRAM views
     - 23.75
     - 10.74
     - 10.73
     - 10.73
   * - clock tree, every edge
     - 3.10
     - 2.95
     - 2.44
     - 2.48
   * - clock tree behind gates
     - 0.79
     - 0.78
     - 0.43
     - 0.52
   * - flip-flops
     - 2.06
     - 2.23
     - 2.23
     - 2.09
   * - clock gates
     - 0.52
     - 0.52
     - 0.58
     - 0.57
   * - other logic
     - 1.30
     - 1.24
     - 1.25
     - 1.29
   * - block
     - 50.72
     - 37.65
     - 36.87
     - 36.87
   * - setup at the final stage
     - (+0.113 ns at sign-off)
     - +0.134 ns
     - +0.114 ns
     - +0.119 ns

The macro gates remove 13.0 mW of view power, as the duties predicted. The
tree plan removes 0.85 mW of tree power and costs about 20 ps of setup,
because the slower edges make the gated branches later than the free ones.
The register gates take 0.14 mW off the flip-flops, and the new layout's
tree and logic took 0.14 mW more, so that step shows no net change. We did
not find why the flip-flops take 0.17 mW more in step A than in the metal
fix. Their cells and counts are nearly the same (10,352 against 10,366
SDFHx1), so the cause is likely the new tree's clock edges and activity.

Sign-off
--------

A ``--record`` run of the stepping's configuration on the layout built in the
project's folder took 25 min on 6 threads and wrote its 21 figures into
``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 152 s
    PASS  slack        36 of 36 items passed, 337 s
    PASS  power        4 of 4 items passed, 648 s
    PASS  goals        11 of 11 items passed, 0 s
    figures: ... power_mw=36.872 period_ns=1.2019 setup_slack_ns=0.11143 hold_slack_ns=0.008265 ...
    SIGNOFF PASS euonymus_ftl_832_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. image:: ../doc/layout_lp.png

The stepping's routed layout, with M2 to M4 shown and the fill hidden, is
drawn by ``make lp-picture`` from the release build of ``1548b7a``. The
macros and pins stand where the released layout has them.

Hold reads +8.3 ps at FF and +20.9 ps at SS, the drop 0.78%, the skew at the
port registers 20 ps and the clock slew at the typical corner 40 ps. The own
checks passed on the same layout: the placed floorplan at 59.8%, the
comparison with the released floorplan (1,102 entries), 67 spare clusters
within 22.38 um of every site, scan shift through all 16 chains, SLVT at
4.3%, the four-state reset with the enables of 98 clock gates, and both long
runs on the stepping's RTL. The final netlist, spares included, is
equivalent to the stepping's RTL (``make lp-equivalence``).

Function of the power patch
---------------------------

Three sets of runs show that the power patch changes no function. The
locked bench passes on the metal fix's RTL and on the stepping's
(``make function-f2`` and ``make function-lp``, both in CI). The
stepping's final netlist is equivalent to its own RTL
(``make lp-equivalence``). Two proofs then compare the stepping's RTL with
the metal fix's:

- ``make lp-function-proof`` (24 s on 4 threads) takes the stepping's RTL
  with the metal fix's SRAM wrappers, which is each macro's gate taken as
  its enable ``ce``, and the metal fix's RTL, synthesizes both without
  inferred clock gates, and proves them equal register by register, with
  ``scan_en`` at 0 and each of the patch's eight explicit gates standing
  for the enable of its registers. The gates decode their writes from the
  crossing's held address, write flag and data (49 flops), which the
  proof takes as still while the core clock reads them, because the
  handshake reads them only then. It ended equivalent (exit code 0).
- ``make lp-gate-proof`` proves each of the three SRAM wrappers with its
  gate equal to the metal fix's wrapper, with the bench's models of the
  macro and of the gate cell, every flop and latch on one global step so
  that the clock takes any waveform, and both sides starting from zero.
  Each read-data bit is a cone of its own (39, 128 and 32 bits), proved by
  signal correspondence. All 199 bits were proved, in 13 min 52 s on 4
  threads while a release build shared the machine.

Each proof fails on a bad input. With the relocation destination gate
opened on the line-count write (``make lp-function-proof-fault``), the
first ends not equivalent (exit code 1) at the 14 bits of ``reloc_dest``.
With a macro gate that opens on writes alone (``make
lp-gate-proof-fault``), none of the 32 bits of ``ftl_sram_256x32`` is
proved.

The proofs leave some things to other runs. The first holds ``scan_en`` at
0, so shift mode rests on the scan shift check of the final netlist. The
second takes the macro models with their soft-error hook off, as every bench
run without its plusargs does, and says nothing about timing. Whether the
gate's enable meets its setup against the early SRAM clock is timed by
sign-off.

An earlier form of the first proof, on netlists with inferred clock gates,
gave no answer, because the patch's explicit gates had no partner among
the two inferred ones that they replace. The equivalence tool also paired
none of the macro model's memory words in a proof of one wrapper, even
against itself, so the second proof runs on Yosys and ABC
(``tools/README.rst``).
