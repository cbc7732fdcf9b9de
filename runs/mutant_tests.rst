Tests for the two miss-table survivors
======================================

Sign-off's last mutant runs left two survivors in the miss table without a
test: mutant 24 of the whole draw in the revisions with the response ID
check, and mutant 96 of the control draw in the 800 MHz revision. We found
the entry that each one changes from its selector in sign-off's
``mutated.v``, which puts both on the same entries in every revision.

Mutant 24, read-error compare
-----------------------------

The mutated compare is entry 15's alone. ``mutated.v`` reads
``{fill_error_entry[4] & ~on[24], fill_error_entry[3:0]} == 4'hf``, so
that, with the mutant on, an error response with ID 31 also sets entry 15
ready with an error. No other ID changes anything.

In the 800 MHz revision every R beat loads the fill register. The faults
run sends error beats with IDs 24 to 31 while the host entries wait for
their fills, and ID 31 completes the read waiting in entry 15 with
DRAM_ERROR:

::

    ERROR [cycle 3109] request 17 (op 0 ns 0 lpage 000404ef tag 5056) zone 1: seen status 10 ppa ffffffff aux ffffffff, expected status 0 ppa 887ddbd9 (errors accepted 0000)
    ERROR [cycle 3140] 1 requests completed on R beats whose ID was never issued

In the ID check a beat sets ``fill_full`` only when ``read_outstanding``
has its ID, and ``read_sent`` is ``32'(entry_read)``, so bits 31 to 24 are
always 0. A capture can only happen with ``fill_full`` clear, because
``axi_rready`` stays low from the cycle after a capture until the fill is
freed. ``read_id`` therefore names a read that was sent whenever
``fill_full`` is set, and ``fill_error_entry`` never reaches 31. The mutant
is equivalent in the ID check, the spare layout, the metal fix, the
stepping and the flush fix, which share ``ftl_axi.sv`` and
``ftl_miss_table.sv`` and that ``read_sent`` connection. No test can kill
it, and none was added.

The argument was checked by a k-induction proof with the formal tool
(SymbiYosys 0.68, Yices, multiclock, depth 12) in a scratch folder, on
``ftl_axi.sv`` of ``euonymus_ftl_832_f1`` with a behavioural model of the
clock-gate cell and every input free except:

- ``rst`` held for the first two clock cycles, ``scan_en`` at 0
- ``read_sent[31:24] == 0``

It proves ``fill_error_valid -> fill_error_entry < 24`` and ``fill_valid
-> fill_entry < 24``. With the ``read_sent`` assumption removed the base
case fails at step 7, and a cover of a fill error on entry 23 is reached at
step 7, so the property is not vacuous. The proof is not part of the
repository.

Mutant 96, claim release
------------------------

The mutated clear is entry 18's alone (``mutated.v`` gates
``claim_release`` with ``~on[96]`` only in front of ``on_claim[18]``). A
request held at ZR on a claimed line takes the highest free entry, and a
hold needs two free entries. With the design otherwise unchanged, we put a
``$display`` on each hold with ``hold_on_claim`` into a scratch copy of
``ftl_miss_table.sv`` and ran the 800 MHz reloc run. Its sections held 194
requests on a claim, in entries 19 to 23 only. In every later revision
(832 MHz included) the second section ("R5 and S3") lets a hold reach entry
18, and the run fails there.

The reloc run now ends with a new section
(``claimed_line_in_every_entry`` in ``tb/ftl_bench_pkg.sv``). It appends 60
pages to zone 30, starts a conversion to conventional of 16 lines, and once
RELOC_CURSOR reads 3 or more it holds the map-write responses (ID 18), so
the cursor stops with its line claimed. It sends 23 reads of that line,
checks after 200 cycles that none has completed and that RELOC_CURSOR has
not moved, then lets the write response go and checks that all 23
complete. With the monitor above, the 23 holds take entries 23 down to 1.
The section is last in the run, so the earlier sections' random streams
and timing are as before.

Commands
--------

The bench on the unmutated RTL, for each configuration::

    make f1-sources f2-sources lp-sources f3-sources g938-sources
    signoff run signoff/NAME.toml --only design,bench --out build/signoff/NAME -j 4

The mutant benches were built with the options of sign-off's repeat command
(``runs/NUMBER.log.cmd`` and ``bench0/build.log.cmd`` under
``build/signoff/NAME/mutants``), on the revision's sources with this
branch's bench, and sign-off's ``rtl20.sv``, ``nets.v`` and ``mutated.v`` of
the revision's last mutant run, in a scratch folder. In every revision's
``mutated.v`` the two selectors sit on entry 15 and entry 18. Each run is::

    bench +verilator+seed+1 +verilator+rand+reset+1 +test=reloc +seed=4 +period_ns=P +signoff_mutant=N

with ``N`` 150 for no mutant, and the faults and miss-table runs of the
revision's plusargs for mutant 24. To see the new section catch mutant 96 on
its own in the revisions where an earlier section already does, a scratch
copy of the bench ran it right after power-up and skipped the rest of the
reloc run.

The same one-entry changes were also made by hand in scratch copies of
``src/rtl/ftl_miss_table.sv`` of the metal fix, the stepping and the flush
fix (``if (claim_release && i != 18)``, and ``{1'b0,
fill_error_entry[3:0]}`` in entry 15's compare), with the same results as
the mutated netlists. The hand change for mutant 24 on the 800 MHz sources
fails the faults run with the same 16 errors as sign-off's mutant.

Results
-------

The new section passes on the unmutated RTL of every configuration that
has the reloc run:

.. list-table::
   :header-rows: 1

   * - configuration
     - design, bench
     - reloc cycles before
     - after
   * - ``euonymus_ftl``
     - 14 of 14, 15 of 15
     - 85,616
     - 87,385
   * - ``euonymus_ftl_832``
     - 14 of 14, 15 of 15
     - 85,623
     - 87,350
   * - ``euonymus_ftl_832_f1`` (also the spare layout's)
     - 14 of 14, 16 of 16
     - 85,652
     - 87,379
   * - ``euonymus_ftl_832_f2``
     - 14 of 14, 16 of 16
     - 85,652
     - 87,379
   * - ``euonymus_ftl_832_lp``
     - 14 of 14, 16 of 16
     - 85,652
     - 87,379
   * - ``euonymus_ftl_832_lp_f3``
     - 14 of 14, 16 of 16
     - 85,735
     - 87,491
   * - ``euonymus_ftl_938``
     - 14 of 14, 16 of 16
     - 89,928
     - 91,772

The flush fix's own configuration (``euonymus_ftl_832_lp_f3_flush``), whose
bench has no reloc run, still passes its design and bench checks (14 of 14,
6 of 6) with the new bench package.

The section takes from 1,727 to 1,844 cycles, about 2.2 us of simulated
time and about 0.02 s of the simulator's wall time. The workload run's cycle
counts are unchanged (29,218 at 800 MHz, 29,181 in the ID check). The bench
runs of one configuration take 5.6 to 8.6 s of wall time together, against
sign-off's 40 s.

With the mutants switched on (ID check covers the spare layout, which has
the same sources):

.. list-table::
   :header-rows: 1

   * - mutant, revisions, run
     - old bench
     - new bench
   * - 96, 800 MHz, reloc
     - ``BENCH PASS`` (``FIGURE cycles 85617``)
     - ``ERROR [cycle 117385] 18 requests still outstanding and 0 queued
       after 30000 cycles``, ``read 5 of claimed line 3 did not complete
       after the release``, ``BENCH FAIL``
   * - 96, 832 MHz, ID check, metal fix, stepping, flush fix, reloc
     - caught in the second section (sign-off)
     - ``ERROR [cycle 35401] 13 requests still outstanding and 0 queued
       after 30000 cycles``, ``BENCH FAIL``, and the watchdog ends the run
       before the new section
   * - 96, 938 MHz grade, reloc
     - caught (sign-off)
     - ``BENCH FAIL``, 16 errors, first in the second section
   * - 96, 832 MHz, ID check, flush fix, new section alone
     - not run
     - ``ERROR [cycle 34882] 18 requests still outstanding and 0 queued
       after 30000 cycles``, ``read 5 of claimed line 3 did not complete
       after the release``, ``BENCH FAIL``
   * - 24, 800 MHz and 832 MHz, faults
     - caught (sign-off)
     - ``BENCH FAIL``, 16 and 17 errors, among them ``1 requests completed
       on R beats whose ID was never issued``
   * - 24, ID check, metal fix, stepping, flush fix, faults, miss_table,
       reloc
     - survived (sign-off)
     - ``BENCH PASS`` in each
   * - 24, 938 MHz grade
     - equivalent (sign-off's own proof)
     - ``BENCH PASS`` in faults, miss_table and reloc

The section's other checks were seen to fail once in a scratch copy of the
bench that leaves the map-write responses free, on the 800 MHz RTL: the
conversion ends, and the run prints ``cursor stopped at 16, outside the
appended lines`` and ``read 0 of claimed line 16 completed while the line's
map write was held`` with 22 more errors.

Read 5 of the section is the sixth hold, the one in entry 18. Its chain
behind it (reads 6 to 22) waits with it.

Sign-off's verdicts
-------------------

The release run of release 1.6 (``runs/release.rst``) ran sign-off's mutant
check with this bench on every revision. Mutant 96 is caught in all eight,
in the 800 MHz revision by ``test=reloc,seed=4``, which lifts its control
draw from 18 to 19 of 20. Mutant 24 survives in the five revisions of the
ID check's ``ftl_axi``, as expected of an equivalent mutant.

What was not run
----------------

- The new section alone was run only in the 832 MHz revision, the ID check
  and the flush fix. In the other revisions after 800 MHz the reloc run
  fails in its second section before it reaches the new one.
- The bound-assertion bench and the long runs were not run. Neither
  contains the reloc run.
- The proof of mutant 24 covers ``ftl_axi`` of the ID check, which the
  metal fix, the stepping and the flush fix share. It was not run on the
  938 MHz grade's ``ftl_axi``, which differs, and where sign-off's proof
  already finds the mutant equivalent.
