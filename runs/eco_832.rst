832 MHz timing ECO
==================

The 832 MHz revision starts from the routed 800 MHz layout as ``make``
rebuilds it, and round 1 (``eco/round1.tcl``) repairs on a copy what the
832 MHz constraints find. The round may only resize cells, swap their
threshold voltage and add buffers. It marks every clock net and every cell on
one as untouchable, keeps the logic, legalizes only the cells it changed with
every other cell locked, and routes again only the nets on their pins. Setup
is repaired with 10 ps in hand at 1.2019 ns and hold with 5 ps at either
corner, and only where a path misses that margin.

Sign-off at 832 MHz on the unchanged layout
-------------------------------------------

Sign-off's timing group with the 832 MHz configuration passed on the
unchanged 800 MHz layout of the hold change (``runs/clock_branches.rst``)::

    PASS  slack        36 of 36 items passed, 281 s
    figures: period_ns=1.2019 setup_slack_ns=0.071547 hold_slack_ns=0.008447

The worst setup path is the same as at 800 MHz, from ``be_ready`` into
``u_egress.be_data[6]``, 48 ps shorter in slack. Hold does not depend on the
period and stays at +8.4 ps at FF and +19.1 ps at SS. SLVT stays at 1.2%.

Round 1
-------

On that layout round 1 finds no path to repair and changes nothing. The
layout's own timing after the round reads +51.6 ps of setup at 832 MHz and
+8.9 ps of hold, and the count against the start reads::

    added 0, removed 0, resized 0, swapped 0, moved 0
    changed 0 of 41484 instances (0.00%), limit 3%
    PASS instances changed

The equivalence proof of the round's netlist against the 800 MHz one gives
``Verdict: EQUIVALENT (exit 0)``.

The round was tried on two other starts to see it act:

.. list-table::
   :header-rows: 1

   * - start
     - instances changed
     - setup after the round (ps)
     - hold after the round (ps)
   * - layout of commit ``dcd32a2``, 1.2019 ns
     - 1 (one hold buffer), 0.002%
     - +124.2
     - +5.6
   * - layout of commit ``dcd32a2``, 1.05 ns
     - 44 (1 added, 14 resized, 29 threshold swaps), 0.09%
     - +9.3
     - not read
   * - layout of this revision, 1.2019 ns
     - 0
     - +51.6
     - +8.9

The first version of the round padded every thin hold end, not only the
missed ones, and added 1,779 buffers (3.71% of the instances). The count
failed it, and the round now repairs missed ends only.

Frozen check
------------

Sign-off's frozen check compares the final layout with its start. With no
instance changed, the round's DEF equals the start byte for byte, and the
check stops::

    ERROR frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself

The configuration keeps ports, pins, pin order, outline, clock tree and
logic, which need the DEF as the start. The check therefore stands in
``signoff/pending`` as a fault of the tool, and the instance count and the
equivalence proof stand in for it. On the older start with one buffer added
the same check passed (cells_added 1, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 3).

Unchecked
---------

The round's results repeat exactly at 8 threads, which ``make`` uses, and at
4. The register-crossing and reset bounds stay at 1.25 ns at 832 MHz. They
need only the two reading periods that the crossing waits, so the bound is
safe, though no longer one core period.
