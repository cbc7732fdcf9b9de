Flush write-back order
======================

Row L6 of the design review found that every revision up to
``euonymus_ftl_832_lp`` can leave a stale map line when ENABLE is set while
a flush runs. This record gives the cause, the model runs, the fix chosen,
and the metal-only ECO that builds it into ``euonymus_ftl_832_lp_f3`` from
the stepping's spare cells. Layout figures are the layout timer's at SS on
extracted wires unless they name sign-off.

Cause
-----

The block writes the map DRAM from three places, and reads it from two:

.. list-table::
   :header-rows: 1

   * - source
     - channel and ID
     - when
   * - fill eviction of a dirty victim
     - AW/W, AWID 16 or 17 (eviction entry 0 or 1)
     - a fill's CC picks a valid dirty way
   * - flush write-back
     - AW/W, AWID 16 or 17 (the same entries)
     - a flush step finds its way valid and dirty
   * - conversion map write
     - AW/W, AWID 18
     - a conversion to conventional writes a line's four PPAs
   * - miss read
     - AR, ARID of the miss-table entry
     - a request or a conversion lookup misses at CC
   * - conversion lookup
     - AR, the engine's kept entry
     - a lookup to sequential misses at CC

AXI orders neither two writes with different IDs nor a read behind a write,
so each pair that can meet on one line needs an order of its own. We went
through every pair in the RTL:

.. list-table::
   :header-rows: 1

   * - pair on one line
     - what orders it
   * - miss read behind an eviction or a flush write-back
     - the miss compares the eviction entries' keys at CC (``ev_match``),
       and its entry waits for the write response before it reads
   * - miss read behind a conversion write
     - the engine claims the line from before its invalidation until the
       write response, and a request that reaches a claimed line waits
   * - eviction behind an eviction
     - the first eviction takes the line out of the cache, and it can come
       back only by a miss, which waits for the first write's response
   * - flush write-back behind an eviction
     - the same: the step finds the line only after such a miss
   * - flush write-back behind a flush write-back
     - each way is stepped once, a line changes way only through an
       eviction and a miss, and a second FLUSH is refused until IDLE
   * - conversion write behind an eviction or a flush write-back
     - the engine invalidates the line and then waits in ``S_EVICT_WAIT``
       until no eviction entry holds it
   * - eviction or flush write-back behind a conversion write
     - the line is claimed and not cached until the write response
   * - eviction behind a flush write-back
     - nothing

The last row is L6. The step marks the way clean and leaves the line in the
cache, so the check at CC, which only misses make, never sees the line. A
write after the step makes it dirty again, and a fill can evict it while the
step's write-back is still outstanding. Both writes are then in flight on
AWIDs 16 and 17. Every other order in the table rests on one invariant: a
line whose write-back is outstanding is not in the cache. The flush step is
the only place that breaks it.

Model
-----

The message model (``model/ftl_messages.m``, *Protocol models* in the
documents) gained the line sweep of one flush, which can start at any point
where no write-back is outstanding, with each step one move anywhere in the
traffic, and requests that keep arriving while it runs. The fix is the
switch ``FIX_L6``. The fault needs both eviction entries, so the model now
has two, and the size is otherwise as before: three requests, one set of one
way, two lines. Two parts of the model had to change before it could see
the fault. An eviction took no entry when one already held its line, which
would have dropped the second write silently; it now takes the lowest free
entry, as the RTL does. The data check now compares a clean cached line
with the newest copy on its way to DRAM, because the released step leaves
exactly that state on purpose.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - time
   * - message model, every fix in (4 threads)
     - no error
     - 8,842,479
     - 118 s
   * - message model, ``FIX_L6`` off (1 thread)
     - invariant "the cache and DRAM hold the last completed write" failed
     - 2,449,495
     - 144 s
   * - message model with no flush, for comparison (4 threads)
     - no error
     - 2,710,473
     - 34 s

The counterexample, with line X and line L in one set of one way:

#. A read of X misses, and its R beat is held back.
#. A write of L misses, fills and makes L dirty.
#. A second write of L passes ZR.
#. The flush's step pushes L into entry 0 (AWID 16) and leaves it valid and
   clean.
#. The second write hits L and makes it dirty again.
#. The R beat of X fills the way and evicts L into entry 1 (AWID 17).
#. DRAM takes entry 1's write and then entry 0's, and keeps the first
   write's mapping.

That is the directed bench's case: a line written after its step and
evicted by a fill while the step's write-back is outstanding, with AWID 17
landing first. The model checks the DRAM's copy where the bench reads it
back with a miss, and in the model the fill's miss is sent before the
write. No new test was needed for it. The whole ``make model`` target took
5 min 50 s, against 4 min 21 s before; each model stays under five minutes.
``make model-cases`` passed, with every switch giving its counterexample.
What the models leave out of the flush is in *Protocol models*.

Fix
---

Three fixes were weighed:

- The flush step leaves a written-back line invalid instead of clean. That
  restores the invariant at the one place that breaks it, and every order
  above then holds as built. It changes one bit of the step's tag word.
  After any flush, the first access to each line that was dirty is a miss.
- An eviction checks the eviction entries' keys and waits. That needs a
  28-bit compare of the victim's address against both keys in CC, on the
  block's tightest path, a stall of the fill, and more gates than the
  spares near the hit logic give. The clean copy would still sit in the
  cache beside its own outstanding write.
- ENABLE is refused while FLUSH_BUSY is 1. That leaves the ordering fault in
  the design, behind a rule that firmware sees change.

We chose the first. In ``eco/f3_rtl.patch`` the flush step writes the tag
word as ``{2'b00, tag}`` in place of ``{1'b0, 1'b1, tag}``, and the ID
register reads 0x4654_4C03. ``eco/f3_bench.patch`` expects that ID, and in
its copy of ``tb/ftl_flush_enable_tb.sv`` reads ``+period_ns`` and prints
BENCH PASS after its own verdict, so that sign-off can run it.

Review
------

The fix was reviewed before the layout was changed (design review, W1 to
W4). The review found no fault in the RTL. It found two faults in the
documents and one weakness of the tests: the directed bench sends its write
hundreds of cycles after the step, so it never reaches the cycles around
it. The review's bench, now ``tb/ftl_flush_stress_tb.sv``, aims random
traffic at the set that the sweep is on. In the review's runs on copies of
the RTL it failed 17 of 19 seeds on the stepping and passed every seed on
the fix, 113 in all with conversions and resets among them.
``make flush-enable-runs`` keeps seven of those runs on the fix and one on
the stepping::

    lp RTL, stress run 1:
    FLUSH STRESS FAIL: 1 errors
    listed miss: design review L6, ERROR [cycle 139178] second write of line 00001fe while the first has no response (F9)

The review's own numbers with ENABLE at 0 throughout show the fix's cost:
1,024 dirty lines flushed and then read once each took 6,168 cycles and 1,024
misses on the fix, against 1,031 cycles and no miss on the stepping.

Metal-only ECO
--------------

``eco/f3.mk`` synthesizes the patched RTL with the stepping's own script,
and ``scripts/metal_patch.py`` compares it with the stepping's synthesis and
layout netlist. The script now takes a scope for each patched module. In
84 s it found two changed register inputs, each one term of two layout
nets::

    endpoints decided by the solver in u_map_cache. u_csr.: 2520
    changed endpoints: 2
        u_csr.acc_rdata[0]$_DFFE_PP_ = ornot(_31166_, _15274_), proved
        u_map_cache.wb_tag_word[20]$_DFFE_PP_ = and(_28333_, _12124_), proved

``eco/metal1.tcl``, unchanged since the metal fix, built both terms from
spares and routed the ten nets whose pins changed::

    spare_used spare_c16_inv_1 INVx2_ASAP7_75t_L u_csr.acc_rdata[0]$_DFFE_PP_
    spare_used spare_c16_nand2 NAND2x1_ASAP7_75t_L u_csr.acc_rdata[0]$_DFFE_PP_
    spare_used spare_c33_nand2 NAND2x1_ASAP7_75t_L u_map_cache.wb_tag_word[20]$_DFFE_PP_
    spare_used spare_c33_inv_0 INVx2_ASAP7_75t_L u_map_cache.wb_tag_word[20]$_DFFE_PP_
    rerouted_nets 10

The fix needs four spares in two clusters. Cluster ``spare_c16`` lies
about 3 um from ``u_csr.acc_rdata[0]``, and ``spare_c33`` about 12 um from
``u_map_cache.wb_tag_word[20]``, both well inside the 23 um reach, so no
full-layer revision was needed. The nets routed again are the two clusters'
ties (``spare_c16_lo``, ``spare_c33_lo``), the four layout nets of the
terms (``_31166_``, ``_15274_``, ``_28333_``, ``_12124_``) and the four new
nets (``eco_metal_net_0`` to ``3``). After the fix ``make f3-checks`` finds
65 NAND2 and 132 INVx2 free and 67 of every other type, with every site
within 22.38 um of a cluster and of a free spare of each type within
22.87 um. The change count finds no instance added, removed, resized or
moved among 43,814. On the terms the layout timer, with both corners
loaded, gives +0.50 ns of setup and +64.6 ps of hold into ``acc_rdata[0]``,
and +0.59 ns and +50.6 ps into ``wb_tag_word[20]``. The stage took 8 to
11 s on 8 threads.

Verification
------------

On the fix's RTL and netlists, in the sign-off run of its configuration
with ``--record`` (figures of the release run are in ``runs/release.rst``):

.. list-table::
   :header-rows: 1

   * - check
     - ``euonymus_ftl_832_lp``
     - ``euonymus_ftl_832_lp_f3``
   * - setup slack at SS
     - +0.111 ns
     - +0.112 ns
   * - hold slack at FF and SS
     - +8.3 ps, +20.9 ps
     - +8.3 ps, +20.9 ps
   * - static drop
     - 0.78% at 36.87 mW
     - 0.78% at 36.88 mW
   * - SLVT share
     - 4.3%
     - 4.3%
   * - frozen
     - ports, pins, pin order, outline, M8, M9, V8
     - base layers, ports, pins, pin order, outline, clock tree, M8, M9,
       V8: 9 of 9
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20, the same two survivors

The locked bench passes on the fix's RTL, synthesis and final netlist, and so
do the bound assertions (four runs), both long runs, the four-state reset
check (98 gate enables known), scan shift through all 16 chains and
``make f3-equivalence`` (the final netlist against the patched RTL). The
flush bench's own configuration runs the directed bench and its control run
on the RTL, the synthesis and the final netlist, from three random starts and
from all ones, and all pass. ``make flush-enable-runs`` gives the listed
miss on the RTL of release 1.0, of ``euonymus_ftl_832_f1``, of the metal fix
and of the stepping, a pass on the fix, and a pass of the control run on
all five.

Outside a flush
---------------

The locked bench gives the same completions, map-line reads and cycle counts
on the stepping and on the fix in the seven runs that write no FLUSH
(workload, miss table, the three reset runs, faults and strays). The four
runs that flush make 1 to 10 more map-line reads on the fix and take 66 to
245 more cycles, and pass:

.. list-table::
   :header-rows: 1

   * - run
     - map-line reads, stepping and fix
     - cycles, stepping and fix
   * - ``test=cache``
     - 777, 787
     - 25,016, 25,082
   * - ``test=reloc``
     - 543, 552
     - 85,710, 85,955
   * - ``test=zone``
     - 72, 73
     - 50,081, 50,148
   * - ``test=flush``
     - 366, 369
     - 82,595, 82,724

``make flush-proof`` proves the stepping's RTL equal to the fix's, register
by register, with the flush start tied low in both, the golden's ID set to
the fix's, and the flush step's tag input tied low in the map cache of both.
The last tie is needed because the proof starts from any state, in which the
cache's op registers can hold a flush step although no flush was started.
The proof therefore shows that the patch changes nothing but what a flush
step writes; that no flush step reaches the cache without a FLUSH write was
not proved, since a proof from reset gave no answer (``tools/README.rst``).
``make flush-proof-fault`` gives the bad input, a fill that writes its tag
dirty, and the proof then fails.

The only mutant of the fix that changes the design is the one that keeps
the valid bit, which is the stepping's RTL: the locked bench passes on it,
and the flush bench and the stress bench kill it (``make
flush-enable-runs``, the stepping's lines). A mutant of the other tag bits
of the step's word, or of its dirty bit, changes nothing, because an
invalid way's tag and dirty bit are never read. In the netlist, the spare
NAND2 of ``wb_tag_word[20]`` replaced by a wire is the same mutant.

What failed
-----------

- The flush bench's configuration first failed its bench check: the
  directed bench ran the core clock at its default 1.25 ns and ignored
  ``+period_ns``, so the runs did not apply the revision's 1.2019 ns. The
  bench patch of the fix now reads ``+period_ns`` in its copy.
- The first message model let a flush start again after it ended, and
  switching off ``DRAIN_RULE=0`` then gave no counterexample, since a flush
  that can always restart hides a deadlock. The model now runs one flush.
- With only the flush start tied, the flush proof ended not equivalent on
  ``u_map_cache.wb_tag_word[20]``, from a state that no reset reaches, and
  two proofs from reset gave no answer (``tools/README.rst``).
- A rebuild of the fix's sources after the bench patch changed ran its
  synthesis and metal stages again during a sign-off run. The DEF and
  netlist came out with the same content (checked by hash), so that run
  stands.

Not run or left open
--------------------

- That a flush step never reaches the cache without a FLUSH write rests on
  the RTL and the bench, not on a proof.
- A conversion's lookup or invalidation one to three cycles behind a step on
  its own line never occurred in the review's runs or ours.
- The mutant survivors of the fix's configuration are the stepping's: the
  open-zone release bypass (control 99), and bit 4 of the erring entry
  stuck at 0 in the compare that readies a miss-table entry on a read error
  (all 24). The miss-table test returns errors on entries 16 to 21, and the
  same change made in every entry's compare fails its run in the simulator.
  Sign-off mutates one entry's compare, which we expect, without having
  traced it, to be that of entry 22 or 23, on which no run returns an
  error. No test was added.
- The pointer sweep of the flush is not in either model.
