AXI handshakes, reset valids, reserved superblock and retire flag
=================================================================

Four defects of the RTL and one of the bound checks were found in every
revision, and this record gives their tests, the layout of all eight
revisions again from the mended sources and their sign-off. Layout figures
are the layout timer's at SS on extracted wires unless they name sign-off.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
   * - no write completes with a subordinate that raises AWREADY and
       WREADY only with both valids (AMBA AXI4, A3.3.1 allows it)
     - ``ftl_axi`` raised WVALID only in the cycle after the AW handshake
     - AW and W are raised together and each drops on its own handshake
   * - ARVALID, AWVALID and WVALID high at the first three ``clk`` edges
       after ``rst_n`` falls (AMBA AXI4, A3.1.2)
     - the valid registers clear on the synchronized core reset
     - the raw ``rst_n`` masks the three ports
   * - a write given page 2^18 - 1 of superblock 0x3FFF completes OK with
       the all-ones PPA and then reads as unmapped
     - no superblock was reserved, and the all-ones PPA means unmapped
     - 0x3FFF is refused with ERROR.CFG at FREE_SB, as a sequential
       descriptor's base at ZONE_CMD and as RELOC_DEST at START of a
       conversion to sequential
   * - a FLUSH pointer word after a filling append restarts the entry's
       retire window
     - ``desc_write_retire`` was not qualified by ``zl_valid``, and ZL
       keeps its last operation when it empties
     - the flag is qualified by ``zl_valid``
   * - the retire-window bound check fires when a zone reset or finish
       frees the entry in the cycle of its FULL word
     - the check cleared the window for the release before it opened it
       for the FULL word
     - the window opens first, from 5, so the release closes it and the
       four cycles after the write are still checked

The RTL patches of every later revision were taken again on the mended
sources and apply with no fuzz or offset, so each revision carries all
four RTL mends. The bench patches carry the tests.

Tests
-----

Each test was run on the RTL before the mends (and, for the last row, with
the old check) and after them. The lines are the simulator's.

.. list-table::
   :header-rows: 1

   * - run
     - before the mend
     - after
   * - ``+test=handshakes +seed=12 +dram_write_both=1``, dirty evictions,
       FLUSH and conversions against a DRAM model that holds AWREADY and
       WREADY for both valids
     - ``0 eviction writes for three fills that each evict a dirty way``,
       ``conversion of zone 28 did not end``
     - BENCH PASS, 13 writes each take AW and W at one edge, 9,118 cycles
   * - the same run, resets with an AR and an AW waiting with their
       readies low, the DRAM model's valid check always on
     - ``axi_arvalid 1, axi_awvalid 0, axi_wvalid 0 just after rst_n
       fell``, then at ``clk`` edges 1, 2 and 3, in each of four resets
     - BENCH PASS
   * - ``+test=zone +seed=5``, superblock 0x3FFF as FREE_SB push,
       sequential base and RELOC_DEST
     - ``ERROR.CFG after a FREE_SB push of superblock 3fff`` reads 0, a
       write completes OK with ppa ``ffffffff``, a copy command to
       ``fffc0000``
     - BENCH PASS, 52,661 cycles (50,187 before the section)
   * - ``+test=retire +seed=13`` in the bound-assertion bench, FLUSH
       pointer words written two or three cycles after appends that fill
       their zones, ENABLE set during the flush
     - ``open-zone entry 2 left the table 4 cycles after its FULL word was
       written``, likewise entries 4 to 10
     - BENCH PASS, 7 pointer words after filling appends, 16,033 cycles
   * - the same run, 16 zones filled by a write or an append and reset or
       finished one or two cycles later
     - with the old check, ``open-zone entry 0 left the table 1 cycles
       after its FULL word was written`` in all 16 cases
     - BENCH PASS, 16 releases in the cycle of the FULL word

The retire run needs ENABLE set during a flush and sends only RANGE reads
and appends, so it also passes on the revisions before the flush fix. A
further bound check reads the three valids 10 ps after each release of
``rst_n``, which the constraints' bound on the mask relies on. It fails on
a copy of the RTL whose AR valid register keeps its value under the core
reset (``AXI valids 100 (AR, AW, W) just after rst_n rose``).

Sign-off's bench on the mended base (lock, design, bench, coverage) passed
15 of 15 runs with 99.46% of lines and 99.17% of branches. The benches of
the five patched RTLs (16 runs each), the flush-enable runs (the listed
miss L6 where expected) and the grade's AXI lock-step runs passed.

Layout
------

Every revision was built again through the released chain, the ECO
rounds, patches and metal fixes of ``eco/`` re-derived on the new
databases. Three things had to change on the way.

- The first layout of the low-power stepping read +13.9 ps at its final
  stage. The worst path ran from ``rst_n`` through the mask to
  ``axi_wvalid``, bounded by the synchronizers' 1.25 ns less the port's
  650 ps and the input's 440 ps reference to the registers' clock. The
  mask matters only on the reset's assertion, so it got a bound of its
  own, 1.9 ns, and the limiting paths went back inside the block.
- The 800 MHz core is sized from the synthesized area unless the settings
  give an outline, and they never did after RTL freeze. The mended RTL
  has 1.7% more cells, and sign-off's goals check failed the die at
  26,905 um² against 26,873. The settings now hold the released 734 rows
  of 2,444 sites.
- The spare stage dropped a grid point whose window held no free site,
  and the spare layout then had a site 24.8 um from its nearest cluster
  (reach 23 um). Such a point now looks a whole pitch out.

Figures
-------

The flow timer's final figures were +140 ps (800 MHz), +96 ps after round 1
(832 MHz, 13 instances changed), +98 ps after the ID check's patch (409, and
66 cells removed), +91 ps for the stepping and +58 ps for the grade after
its last repair. Sign-off, ``signoff run --record`` on each revision in the
project's folder, four at a time with four cores each:

.. list-table::
   :header-rows: 1

   * - revision
     - setup at SS, release 1.5 and now
     - hold at FF and SS (ps), release 1.5 and now
     - drop at power
     - cells after synthesis (placed)
     - mutants, all and control
     - verdict
   * - 800 MHz
     - +0.120 ns, then +0.148 ns
     - +8.4, +19.1, then +7.9, +27.2
     - 1.19% at 49.6 mW
     - 33,610 (41,842)
     - 100.0%, 90%
     - SIGNOFF PASS
   * - 832 MHz
     - +0.113 ns, then +0.104 ns
     - +8.4, +19.1, then +7.9, +27.2
     - 1.22% at 50.8 mW
     - 33,610 (41,842)
     - 100.0%, 95%
     - SIGNOFF PASS
   * - ID check
     - +0.113 ns, then +0.115 ns
     - +8.4, +18.4, then +7.9, +27.2
     - 1.22% at 50.8 mW
     - 33,431 (42,119)
     - 96.7%, 95%
     - SIGNOFF PASS
   * - spares
     - +0.115 ns, then +0.116 ns
     - +8.4, +18.4, then +7.9, +27.2
     - 1.22% at 50.8 mW
     - 33,431 (42,959)
     - 96.7%, 95%
     - SIGNOFF PASS
   * - metal fix
     - +0.113 ns, then +0.115 ns
     - +8.4, +18.4, then +7.9, +27.2
     - 1.22% at 50.8 mW
     - 33,357 (42,959)
     - 96.7%, 95%
     - SIGNOFF PASS
   * - low power
     - +0.111 ns, then +0.105 ns
     - +8.3, +20.9, then +9.2, +20.0
     - 0.77% at 36.9 mW
     - 33,207 (43,191)
     - 96.7%, 95%
     - SIGNOFF PASS
   * - flush fix
     - +0.112 ns, then +0.105 ns
     - +8.3, +20.9, then +9.2, +20.0
     - 0.77% at 36.9 mW
     - 33,160 (43,191)
     - 96.7%, 95%
     - SIGNOFF PASS
   * - 937.5 MHz
     - +0.080 ns, then +0.086 ns
     - +6.8, +22.1, then +6.7, +17.7
     - 0.83% at 39.1 mW
     - 33,305 (43,154)
     - 100.0%, 95%
     - FAIL on four audit checks, which then passed alone


The grade's run ended FAIL on four checks alone (clocks, sdc, constrained,
exceptions): their OpenROAD session at SS had not finished after the
60-minute time-out, while four runs, the simulator and a layout shared the
15 cores. The session walks the ports one by one, before and after it
takes out each exception, and it had reached the second pass when it was
stopped. Started again alone, at the stock patience of 3, the port pass
reached 220 of 1,004 ports in 12 minutes, a pace that would not have ended
within the hour, and we stopped it. Every configuration now sets
``patience = 8`` (commit ``96ec637``). With it, the four checks alone on
the same layout passed with ``--record`` in 47 minutes, 40 of them in the
audit session::

    PASS  exceptions   3 of 3 items passed, 2816 s
    PASS  constrained  19 of 19 items passed, 2816 s
    PASS  clocks       16 of 16 items passed, 2816 s
    PASS  sdc          21 of 21 items passed, 2817 s
    figures: timed_endpoints=45744 exceptions=9 excepted_endpoints=2666 max_delays_ns=3.15

Its port register skew is 23.6 ps at SS against 53.3 ps, and every other
check of the grade passed in the full run, its mutants at 100% and 95%.

The project's own checks passed on every layout: floorplan and scan
targets, scan shift through 16 chains, SLVT share, the four-state reset,
ECO instance counts, spares (farthest site 22.70 um in the spare layout,
22.37 um in the stepping), the lock-step runs, the long runs on the six RTLs
and the flush benches with the listed miss L6 where expected. The flush
bench's configuration passed its design, bench and gate-simulation checks
(4 of 4) on the flush fix's final netlists. The floorplan check's chain trace was seen
to fail on a copy of the ID check's DEF with one scan input cut (chain 7
breaks after ``u_hazard.fresh[69]``).

The new draw of mutants leaves one survivor in the 800 MHz revision's
control draw that the earlier RTL did not: ``claim_release`` held at 0
where it clears a miss-table entry's ``on_claim``. The reloc run has since
gained a section that fails on it (``runs/mutant_tests.rst``). The ID
check, the spare layout, the metal fix, the stepping and the flush fix keep
the read-error compare survivor of the miss table, which is equivalent
there, and every revision keeps the open-zone release bypass.

Release
-------

The release run of ``af47c13`` built the same eight DEFs, byte for byte,
and gave SIGNOFF PASS on each with the release bars (``runs/release.rst``,
release 1.6). ``make views`` then wrote the views of every revision. The
traced pin order was the same in all eight but not release 1.5's, because
the new 800 MHz layout placed its pins anew, so ``doc/pin_order.txt`` and
the integration notes now give the new map.

What was not run
----------------

- ``make check-faults`` and ``make model`` were not run. The whole-RTL
  proof of the grade against the flush fix was not tried again.
- The two review draws of mutants (seeds 2 and 3) were not run again.
