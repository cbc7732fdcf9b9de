Speed grade layout at 937.5 MHz
===============================

``euonymus_ftl_938`` is built by ``make g938`` from the flush fix's RTL with
``eco/g938_rtl.patch`` on top, synthesized at 1066.6 ps and laid out on the
stepping's floorplan, pins and grid with the grade's settings
(``flow/g938/``). The trial (``runs/speed_grade_trial.rst``) left two causes
below the +50 ps goal, and the grade takes one change for each:

- RTL: the response ID check moves behind the response registers
  (design review G1 to G4), for the map DRAM inputs at +3 ps.
- Layout: hold repair at the clock tree and at global route pads only the
  ends that miss their margin, for the input registers that carried up to
  four delay cells (``axi_rdata`` +31 ps, ``be_ready`` +32 ps). A last
  repair on the routed database (``flow/g938/eco.tcl``) then mends hold at
  both corners.

The clock tree, its SRAM clock advance of 90 ps, the scan stitching by
clock branch and the spare stage are the stepping's.

First layout
------------

The first RTL set ERROR.STRAY one cycle after the beat. Its layout reached
+67.9 ps and +8.1 ps of hold after the last repair, and a sign-off run
(stopped after its coverage check) read +64.5 ps at SS, limited by
``axi_arready`` into clock-gate enables, and +6.0 ps of hold at FF. Its
coverage run of ``+test=strays`` failed, because a B error and a stray R
beat one cycle later no longer set ERROR.AXI and ERROR.STRAY at one edge::

    ERROR [cycle 14576] ERROR.AXI 0 and ERROR.STRAY 1, set at one edge and cleared by one write (delay 8)

Keeping the decode of the arriving ID for ERROR.STRAY alone put one path
back between ``axi_rid`` and a register in the register file, near the
south edge. Its register took the clock 64 ps ahead of the budgets'
reference, and the last repair reached only +12.1 ps::

      650.0 1031.7 v input external delay
       11.1 1042.8 v axi_rid[1] (in)
      ...  (eight gates and two delay cells)
            1337.2   data arrival time
            1336.4   data required time
              -0.9   slack (VIOLATED)

The patch now flags a stray beat one cycle later from registers, and the
register file forms ERROR.STRAY from that flag and its own bit and clearing
write of the cycle before, so the bit reads as a register set at the
accepting edge would (specification, Response ID check).

Layout of the grade
-------------------

Synthesis gave 33,523 cells, 10,358 of them registers. Figures are the
flow's own at SS and FF on the routed database, except the sign-off rows.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - hold (ns)
     - cells
     - hold cells
     - SLVT
   * - clock tree
     - +0.074
     - +0.0051
     - 40,628
     - 1,126
     - 7.3%
   * - global route
     - +0.067
     - +0.0100
     - 41,482
     - 1,920
     - 11.7%
   * - final, extracted
     - +0.089
     - -0.0047
     - 41,482
     - 1,920
     - 11.7%
   * - spares
     - +0.089
     - +0.0013
     - 42,142
     - 1,920
     - 11.6%
   * - last repair
     - +0.089
     - +0.0082
     - 42,159
     - 1,937
     - 11.6%

The last repair added 17 delay cells and resized five cells, 22 of 42,142
instances, and its netlist is proved equal to the grade's RTL
(``make g938-equivalence``, exit code 0; the verdict line is in
``tools/excerpts/equivalence.txt``).

The trial's classes, on extracted wires at SS before the last repair:

.. list-table::
   :header-rows: 1

   * - class
     - trial (ps)
     - grade (ps)
   * - map DRAM R and B inputs
     - +3.3
     - +111.5
   * - ``axi_arready``, ``axi_awready``, ``axi_wready``
     - +62.7
     - +69.3
   * - front-end and back-end inputs
     - +32.3
     - +86.8
   * - outputs to the map DRAM
     - +119.8
     - +117.9
   * - clock-gate enables
     - +120.6
     - +147.7
   * - hazard compare
     - +135.2
     - +104.7, ``u_axi.read_id`` through the fill select into
       ``u_hazard.side`` (design review G3)
   * - miss table
     - +126.7
     - +141.5
   * - other register paths
     - +103.8
     - +123.4

Sign-off
--------

``signoff run signoff/euonymus_ftl_938.toml`` on this layout (commit
``5d8f0ba``) passed every check but ``record``, which needs the grade's row
in ``runs/signoff.csv``; the ``--record`` run that followed wrote it::

    PASS  slack        36 of 36 items passed, 215 s
    PASS  rtl          6 of 6 items passed, 510 s
    PASS  mutants      2 of 2 items passed, 1254 s
    PASS  goals        12 of 12 items passed, 0 s
    figures: ... power_mw=38.797 period_ns=1.0666 setup_slack_ns=0.079681 hold_slack_ns=0.006766 ...

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - grade
   * - setup slack at SS
     - +0.05 ns
     - +0.080 ns (``axi_arready`` into clock-gate enables)
   * - hold slack at FF and SS
     - +5 ps
     - +6.8 ps and +22.1 ps
   * - power on the workload, an estimate on the SRAM views
     - 45.0 mW
     - 38.8 mW
   * - static drop, worse rail
     - 2%
     - 0.82%
   * - port register skew, clock skew, clock slew
     - 5% of the period or 30 ps, and 60 ps
     - 14.3 ps, 44.6 ps, 40.3 ps
   * - SLVT share (own check)
     - 35%
     - 11.6% (4,874 of 42,159 cells)
   * - hit and zone latency, throughput, misses in flight
     - 7 and 7 cycles, the locked figures
     - 7 and 7, 1,000, 1,000, 1,000 and 500 pages a kcycle, 23

The ``rtl`` check proved every compare point. Up to the flush fix it had
left five bits of ``open_zones`` to random cycles (*Euonymus-FTL
integration notes*, Proofs of the netlists).

The project's own measure of the tree (``make g938-clock-figures``), with
OCV, on the final database:

.. list-table::
   :header-rows: 1

   * - corner
     - register insertion
     - skew
     - port registers from the mean
     - SRAM clocks ahead of the mean
   * - SS
     - 377.7 to 424.4 ps
     - 46.7 ps
     - 18.3 ps
     - 115.3 ps
   * - FF
     - 209.0 to 239.7 ps
     - 30.7 ps
     - 10.0 ps
     - 66.0 ps

The flush fix's tree measures 47.3 ps of skew and 22.6 ps at the port
registers at SS with the same script.

Mutants: the draw of the grade's configuration killed 96.7% of all and
95.0% of the control mutants. Two survive:

- 99, ``u_zone_map.last_open`` inverted in the release bypass, the survivor
  of every revision (*Euonymus-FTL specification*, Surviving mutants).
- 6, bit 5 of the compare of ``u_reloc.stage_key`` for stage 1 with
  ``claim_key`` stuck at 1. With that bit of the cursor clear, the engine
  would miss a request of the claimed line in that stage and claim it
  early. We expect that no conversion in the bench has a request of the
  claimed line in stage 1 in the claim cycle; this was not traced. The
  bench is locked and no test was added.

A sequential proof of the grade's whole RTL against the flush fix's (ID
value set alike), from reset with free registers, gave no answer in
20 minutes (exit code 2, no relation between the registers found; the
verdict line is in ``tools/excerpts/equivalence.txt``). The equality of function therefore rests on the lock-step runs of
the AXI manager, the reasoning for ERROR.STRAY in the specification, a
one-off comparison of the two open-zone counts over all 2^32 values of the
valid bits (outside the flow), the bench and the flush benches.

Not run here: the pipeline and message models, which the grade does not
change (*Protocol models*).
