Mutant draws beside sign-off's
==============================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic from its default seed. On the RTL of ``71f1703`` and the bench
of the commit that adds this record, its run (``signoff run
signoff/euonymus_ftl.toml --only design,bench,coverage,mutants -j 5``)
catches 30 of 30 and 19 of 20, by the design's own bench alone::

    PASS  mutants      2 of 2 items passed, 190 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 99 (control): rtl/ftl_zone_map.sv:295: u_zone_map.last_open inverted in 'if (release_entry) begin', in the logic of u_zone_map.last_open

Survivor 99 is the open-zone release bypass that the README lists.

A bench tuned against one draw can still miss faults of the same kinds
elsewhere. Two more draws, with ``--seed 2`` and ``--seed 3`` (``signoff run
signoff/euonymus_ftl.toml --only design,bench,mutants --seed N -j 5``), were
run as a review of the bench. They bind nothing: sign-off judges the default
draw. Both pass the bars (26 of 30 and 14 of 20).

.. list-table::
   :header-rows: 1

   * - draw and bench
     - all
     - control
   * - seed 2, bench of ``1e44ed3``
     - 28 of 30
     - 15 of 20
   * - seed 2, bench of ``eacc775``
     - 28 of 30
     - 17 of 20
   * - seed 2, bench of ``7cdfda5``
     - 27 of 30
     - 17 of 20
   * - seed 2, bench of ``d22d2e9``
     - 28 of 30
     - 17 of 20
   * - seed 2, bench of this commit
     - 28 of 30
     - 17 of 20
   * - seed 3, bench of ``eacc775``
     - 28 of 30
     - 18 of 20
   * - seed 3, bench of ``7cdfda5`` and of ``d22d2e9``
     - 29 of 30
     - 18 of 20
   * - seed 3, bench of this commit
     - 29 of 30
     - 19 of 20

What each step added to the bench:

- ``eacc775``: two mutants of seed 2's control draw killed by port tests, and
  bound assertions for survivors that the ports cannot reach (below).
- ``7cdfda5``: EXOKAY and SLVERR write responses, which kill seed 3's
  mutant 8, the last-line claim and open-zone window sweeps, and assertions
  on WB's bank writes, CC's use of the bank outputs and the retiring entry's
  four cycles.
- ``d22d2e9``: every open-zone entry in turn holds a zone that fills, with
  appends and writes to it through the retire window (all ZONE_STATE), and
  seed 2's mutant 27 (``u_miss_table.pred``, bit 1 of the
  write address of entry 12 inverted at CC, so the entry keeps a stale
  predecessor) survived the bench of ``7cdfda5``, whose random streams had
  moved. A directed section of the miss-table run now puts a read joined at
  CC in every entry from 1 to 22 behind a primary whose line read returns an
  error, releases the lines one pair at a time from the top entry down, and
  fails when a read of a line that is still held completes. The mutated
  bench fails there (``a read of line 0010911, still held, completed with
  the pair in entries 13 and 14``), and the section passes without a mutant.
- This commit: FLUSH writing the pointer of every open-zone entry in the
  cycles after its zone fills, which kills seed 3's control mutant 106.

FLUSH writes the open-zone pointers after its line sweep, one entry in each
cycle in which ZL holds no request. It starts only with ENABLE low and the
block idle, so a fill meets the pointer sweep only when ENABLE is set again
during the line sweep, which no run did. The flush run now does. Requests
to an absent namespace (RANGE) then hold the sweep at entry 1, and the
zones of entries 1 to 31, each one page short of full, fill one every eight
cycles with ZL free at a fixed distance after each fill. Over five rounds
the sweep writes every entry in each cycle from the one after its FULL word
to the last one in which the entry stays, and every descriptor must then
read FULL, as the specification gives for a retiring entry (FLUSH, ENABLE,
init sweep and IDLE). The bench checks at the port that each request of the
pattern was accepted in its planned cycle. Entry 0 is written in the first
cycle of the sweep, before any waiting request reaches ZL, so no fill is
timed to it.

On the seed-3 draw the mutated bench fails the flush run in the four rounds
whose write comes 2 to 5 cycles after the FULL word. In the first round the
write comes in the cycle right after it and still finds the entry
retiring::

    ERROR [cycle 49397] zone of entry 6 filled 4 cycles before FLUSH wrote the entry: zone 1542 descriptor 5000036063, expected 7000036067 under mask 7fffffffff

The draw now catches 29 of 30 and 19 of 20 (``signoff run
signoff/euonymus_ftl.toml --only design,bench,mutants --seed 3 -j 4``).
Its two survivors, all 31 and control 91, are those below, and no mutant
that the bench of ``d22d2e9`` caught survives. The seed-2 draw keeps its
28 of 30 and 17 of 20 and its five survivors. The default draw (``signoff
run signoff/euonymus_ftl.toml --only design,bench,coverage,mutants -j 4``)
still catches 30 of 30 and 19 of 20, with 99.5% of lines and 99.0% of
branches. The section adds 50,930 cycles to the flush run (32,082 before,
83,012 after), about 0.65 s of simulation.

The expected FULL word rests on the specification's rule above, and the
interface note now gives the outcome under Operations. It still does not say
that ENABLE may be set while a flush runs, or what the requests accepted
then see.

Survivors
---------

Each survivor below was read in the RTL and, where the text says so, in the
flattened netlist that the mutant check simulates. A bound assertion shows
that the state in which the mutant differs is not reached; those
assertions run in the second bench of sign-off (``[[extra_bench]]``) and in
the long runs, but not inside the mutant check, which simulates a flattened
netlist without them, so they cannot kill the mutant there.

.. list-table::
   :header-rows: 1

   * - draw and mutant
     - change
     - why no port test kills it
   * - seed 2, all 11
     - ``u_csr_cdc``: the constant of the core-reset branch of the
       acknowledge logic inverted
     - the acknowledge level held through a core reset never reaches
       ``csr_ack``, because the register half enters reset within two
       edges and leaves it after the core half; bound assertion on that
       level
   * - seed 2, all 12
     - ``u_alloc``: bit 2 of the free-queue count inverted in the full
       compare of the push
     - the register file pushes FREE_SB only while the queue holds fewer
       than 16, so the compare never decides a push; bound assertion
   * - seed 2, control 91
     - ``u_map_cache.idle`` ignores WB
     - STATUS.IDLE can rise one core cycle early, after a fill that no
       request waits for (a read beat with an ID that was never issued);
       it is read through the register crossing, and the interface note
       gives no bound tighter than that
   * - seed 2, control 102 and 108
     - ``u_zone_map``: the armed flag of entry 22 or 6 stuck at 1 in the
       count-down branch
     - in the netlist the changed condition clears only the entry's
       retiring flag at a count of 0, and a retiring entry shows a count of
       0 only once armed; bound assertion
   * - seed 3, all 31
     - ``u_map_cache``: reset value of ``wb_valid`` inverted
     - WB's write in the first cycle after reset lands during the init
       sweep, which rewrites every tag; bound assertion that WB never
       writes the banks while the sweep runs in the unchanged design
   * - seed 3, control 91
     - ``u_map_cache.tag_ce[3]`` stuck at 1
     - the extra enable only reads way 3's tag bank in cycles whose output
       CC does not use; bound assertion that CC uses the bank outputs only
       after a read of every bank
   * - seed 3, control 106
     - ``u_zone_map``: the count-of-0 test of entry 6's count-down
       inverted
     - in the netlist the changed condition clears only the entry's
       retiring flag, in the four cycles after its FULL word, while the
       entry stays valid. A write or append then still finds the pointer at
       2^18 and completes ZONE_STATE (the zone run now checks this in every
       entry), and a read is translated the same. Only a FLUSH whose sweep
       reaches that entry in those four cycles writes OPEN over the FULL
       word. The flush run now sets ENABLE during FLUSH and fills a zone in
       every entry just ahead of the pointer sweep, and the descriptor of
       entry 6's zone then reads OPEN, which kills it (above)

No design file was changed for any of these, and no mutant was excluded
from a draw.
