Test for the side register's credit check
=========================================

The fault
---------

ZR issues an operation from its side register only while an egress credit
is free, if that operation makes a result (a replay, kind REQUEST, or a copy
command, kind COPY). Line 108 of ``rtl/ftl_hazard.sv`` is that check's
``side_go = 1'b0;``. With the line replaced by an empty statement, every run
of the bench passed in CI on commit ``c0930f6``, and the fault shows at the
ports of ``euonymus_ftl``. No RTL was changed for it.

Why the runs passed
-------------------

A monitor put into a scratch copy of ``ftl_hazard.sv`` printed a line in
each cycle in which the side register holds a valid operation that makes a
result, ZD accepts, no zone operation drains and no credit is free, which
are the cycles in which the fault changes ``side_go``. On the 800 MHz
sources, with the bench of ``c0930f6``, such cycles occurred four times in
all twelve runs: three in the cache run's section of random stalls and one
in the workload run's mixed traffic, each with a replay. No copy command
ever waited for a credit. The monitor's ``$display`` fails sign-off's design
check, so that copy served only for these counts.

From reading ``ftl_egress.sv``: the credit counter is three bits wide and
counts modulo 8, so an issue at 0 credits leaves it at 7 and lets ZR issue
up to seven more results than there are places. A result is lost only if it
reaches OUT while the FIFO and the ``be_*`` register are full. Under the
random ``be_ready`` of those sections the back end took results again
before that happened.

The new sections
----------------

The miss-table run and the reloc run each end with a section of their own
(``replays_behind_stalled_back_end`` and ``copies_behind_stalled_back_end``
in ``tb/ftl_bench_pkg.sv``). Both warm lines 0 to 7, set ``be_ready`` low
and send twelve read hits of those lines, so that six take the six credits
and fill the ``be_*`` register and the FIFO while the other six wait at ZR.
After 40 cycles:

- Miss-table run: eight misses to cold lines of zone 1, each with a second
  read of its line that joins it at CC, were sent before the stall with the
  map-line reads held. The reads are let go, and their 16 replays wait at
  ZR for 300 cycles.
- Reloc run: 16 pages of zone 18 were written before the stall. A
  conversion of its four lines to sequential starts, and its 16 copy
  commands wait at ZR for 300 cycles. The section then reads STATUS and
  checks that the conversion has not ended.

``be_ready`` then rises. Each section checks, beside the reference model's
check of every result, that every request that it sent completed, that all
16 copy commands arrived, that the zone's descriptor reads sequential,
CLOSED, base 0x1C00, ``wp`` 16, and that the counters and STATUS.IDLE agree
at rest. Both sections are last in their runs, so the earlier sections'
random streams and timing are as before.

With the monitor, on the 800 MHz sources, the replays waited for a credit
in 292 cycles of the miss-table section and the copy commands in 347 cycles
of the reloc section.

Results
-------

Unmutated, each configuration's design and bench checks passed
(``signoff run signoff/NAME.toml --only lock,design,bench`` on the patched
sources that ``make function-f1`` and the like write). The spare layout has
the ID check's sources and bench.

.. list-table::
   :header-rows: 1

   * - configuration
     - bench
     - miss-table section from cycle, run ends
     - reloc section from cycle, run ends
   * - ``euonymus_ftl``
     - 15 of 15
     - 38,988, 39,515
     - 87,385, 88,391
   * - ``euonymus_ftl_832``
     - 15 of 15
     - 39,175, 39,702
     - 87,350, 88,359
   * - ``euonymus_ftl_832_f1``
     - 16 of 16
     - 39,175, 39,736
     - 87,350, 88,392
   * - ``euonymus_ftl_832_f2``
     - 16 of 16
     - 39,175, 39,736
     - 87,350, 88,392
   * - ``euonymus_ftl_832_lp``
     - 16 of 16
     - 39,175, 39,736
     - 87,350, 88,392
   * - ``euonymus_ftl_832_lp_f3``
     - 16 of 16
     - 39,175, 39,736
     - 87,462, 88,504
   * - ``euonymus_ftl_938``
     - 16 of 16
     - 41,154, 41,725
     - 91,739, 92,816

The flush fix's own configuration (``euonymus_ftl_832_lp_f3_flush``), whose
bench has neither run, still passed its design and bench checks (14 of 14,
6 of 6). The workload run's cycle count is unchanged (29,218 at 800 MHz).

With line 108 emptied in a scratch copy of the sources (``;`` in place of
``side_go = 1'b0;``) and the same commands, the bench check failed in all
seven configurations, in exactly the two new sections; every earlier
section of both runs passed. The miss-table run ends with 29 errors and the
reloc run with 17 in each:

.. list-table::
   :header-rows: 1

   * - configuration
     - first error of the miss-table run
     - first error of the reloc run
   * - ``euonymus_ftl``
     - ``[cycle 39371] request 1514 (op 0 ns 0 lpage 000424a5 ...)
       completed before earlier request 1513 on the same map line``
     - ``[cycle 87979] the conversion ended while none of its copy
       commands could leave``
   * - ``euonymus_ftl_832``, ``_832_f1``, ``_832_f2``, ``_832_lp``
     - ``[cycle 39558] request 1514 ... completed before earlier request
       1513 on the same map line``
     - ``[cycle 88109] the conversion ended while none of its copy
       commands could leave``
   * - ``euonymus_ftl_832_lp_f3``
     - ``[cycle 39558]``, the same
     - ``[cycle 88197]``, the same
   * - ``euonymus_ftl_938``
     - ``[cycle 41536] request 1510 ... completed before earlier request
       1509 on the same map line``
     - ``[cycle 92343]``, the same

Among the later errors of the 800 MHz revision: ``read miss 0 did not
complete after be_ready rose``, ``24 requests still outstanding and 0
queued after 30000 cycles``, ``conversion of zone 18 ended with 13 copy
commands missing`` and ``3 copy commands for 4 lines``. Each check that
the two sections add (STATUS during the stall, the count of copy commands
and the completion of every request sent) has thus been seen to fail once.
The descriptor, counter and idle checks are tasks that the runs already
had, and the fault did not make them fail.

What was not run
----------------

- The monitor ran only on the 800 MHz sources.
- The bound-assertion bench and the long runs were not run with the fault.
  Neither contains the two runs.
- Sign-off's own mutant check draws its mutants itself and did not draw
  this line. On the new bench, in release 1.7's run (``runs/release.rst``),
  its scores of every revision equal release 1.6's.
