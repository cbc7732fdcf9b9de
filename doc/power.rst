Power of the low-power stepping
===============================

The low-power stepping, ``euonymus_ftl_832_lp``, is the next full-layer
stepping. Its function is that of ``euonymus_ftl_832_f2``, and a power patch
(``eco/lp_rtl.patch``) is applied on top of the patches of that revision. It
is built from synthesis to GDS at the 832 MHz clock (1.2019 ns) by the
project's flow, with its own settings, pin, clock tree and final stages
(``flow/lp/``), and carries spare cells placed by the spare stage. Outline,
macro places and orientations, ports, pins, pin order and the M8 and M9 grid
are those of the released layout, so the stepping is a drop-in for chip
integration. No register field changes, so REVISION stays 0x02.

Every figure below that rests on the SRAM views is an estimate. The views
charge an idle clock edge as much as an access, and a compiled SRAM charges
an idle edge less, so the real saving of the macro gates is smaller than the
views give.

Where the power goes
--------------------

We grouped ``power/instances.tsv`` of the sign-off power check (the workload
run of the bench, typical corner). Sign-off adds the specification's SRAM
figures, 19.2 mW, to the instances. At 800 MHz in the release run of
release 1.2, ``euonymus_ftl`` takes 49.54 mW, and the metal fix at 832 MHz
takes 50.72 mW:

.. list-table::
   :header-rows: 1

   * - group, ``euonymus_ftl_832_f2``
     - instances
     - mW
   * - SRAM views
     - 10
     - 23.75
   * - clock tree, clocked on every edge
     - 278
     - 3.10
   * - clock tree behind gates
     - 1,137
     - 0.79
   * - flip-flops
     - 10,395
     - 2.06
   * - clock gates
     - 843
     - 0.52
   * - other logic
     - 29,818
     - 1.30

Each SRAM view charges its clock pin the same energy on every rising edge,
with ``ce`` high or low, 2.37 mW a macro at 832 MHz. In the workload ``ce`` is
high in 40 to 48% of the cycles on the four tag and four data banks, 57% on
zone bank 0 and 16% on zone bank 1, and no macro clock was gated. Cell
leakage is under 0.1 mW, so a threshold swap gains nothing worth its risk.

Of the 10,321 flip-flops, 9,577 sit behind clock gates, whose clocks run in 8%
of the cycles on average. The other 744 are clocked on every edge.

Macro clock gates
-----------------

Each SRAM wrapper clocks its macro through an ``ftl_clock_gate`` whose
enable is the wrapper's ``ce`` and whose test enable is tied low.

- The gate's latch is open while the clock is low, so ``ce`` as it stands at
  the end of a cycle decides whether the next rising edge reaches the macro.
  That is the edge on which the macro samples ``ce``, so every access gets its
  edge, and a cycle with ``ce`` low gets none. A read and a write in the
  cycle in which the gate opens are sampled on that edge, as before.
- A macro does nothing on an edge with ``ce`` low. Its memory and its read
  port (``rd_out`` keeps the last word read) stay as they were, so a removed
  edge cannot be seen at its pins. No stage reads ``rd_out`` without a read
  in the cycle before.
- ``ce`` is combinational (for example ``cr_read | tag_we`` in the cache), and
  it may glitch while the clock is high. The latch is closed then, so no
  glitch reaches the macro.
- A line fill opens only the victim way's data and tag gates, in the
  write-back cycle. The tag sweep after a core reset keeps the four tag gates
  open from the reset on, so the first cycle after reset gets its edge.
- Shift mode. The test enable is tied low, so the gate follows ``ce`` in
  every mode. While the chains shift, ``ce`` comes from shifting registers,
  and the macros see random accesses as the released layout's free clock gave
  them. Their contents are not observed by the chains. In capture the macro
  gets an edge exactly when ``ce`` is high in the loaded state. Sign-off times
  the gate's enable at the shift clock.
- Reset. The gate has no reset. Every term of ``ce`` comes through a register
  with a synchronous reset (``init_active``, ``wb_valid``, the stage valid
  bits and the descriptor state), so the enable is known from the first edge
  after those registers are reset. The four-state reset check fails on any
  gate enable that is unknown from the fourth edge of the reset on.

Each wrapper with its gate gives the same read data as the free-clock
wrapper for any clock waveform and any inputs, by a proof on the bench's
macro models (``make lp-gate-proof``, ``runs/power_stepping.rst``).

The gate alone would drive the macro's 25 fF clock pin with 140 ps of delay
and a 291 ps edge at SS. The clock tree stage therefore puts the gate and a
BUFx12f beside the macro's clock pin, and the buffer drives the pin. The
gate then drives one buffer input, 22 ps at SS. The gate's clock comes from
the branch of the tree that serves the registers around the macro. Starting
at the leaf nearest the pin, it climbs the tree one stage at a time until the
timer, on placement parasitics, puts the macro at least 90 ps ahead of that
leaf (``sram_clock_advance``), which is about the released lead. In the
stepping the leads came out at 95 to 140 ps, four or five stages up, and no
macro input is driven by a hold cell.

The enable must meet the gate's setup at the gate's clock pin, one gate and
one buffer delay (about 45 ps at SS) ahead of the macro's clock. The gate's
setup is 52 to 66 ps at SS for clock edges of 40 to 80 ps, against the
macro's 50 ps. In the metal fix the latest ``ce`` (zone bank 1) met the
macro with 244 ps, so about 180 ps remain for the gate, and the cache banks
have over 500 ps. Sign-off times every gate's enable as a gating check.

Clock tree
----------

The released tree is 1,405 BUFx12f and ten SRAM clock buffers. The tree stage
gives the tree builder only BUFx12f and leaves the slew aim to the libraries'
pace, 32.6 ps at SS, which bounds every leaf. Most gated branches are small
(843 gates for 9,577 registers), so the builder put a BUFx12f behind most
gates, and leaves averaged 8.7 sinks. Of the tree's 3.89 mW in the metal fix,
3.10 mW go to the buffers clocked on every edge, the trunk to the gates and
to the 744 free registers.

The stepping's tree follows this plan (``flow/lp/settings.tcl``):

- The root and the SRAM clock buffers are BUFx12f, and the builder takes
  BUFx4f, BUFx6f, BUFx8 or BUFx12f elsewhere by load.
- Leaves take up to 24 sinks within 30 um.
- The slew aim is 60 ps at SS, which the sign-off check at the typical corner
  reads as 41 ps against its limit of 60.
- The placer puts the clock gates beside their registers, and each SRAM's
  gate stands at its clock pin.
- The skew bound stays 30 ps. In the release run sign-off reads 20 ps at
  the port registers, against 62.5 ps.

The tree has 1,446 buffers and the ten SRAM clock buffers. Of the tree's
buffers 238 are clocked on every edge of their clock (57 BUFx12f, 50 BUFx6f,
10 BUFx8 and 121 BUFx4f) and 1,208 sit behind gates.
Against the released tree settings on the same RTL it takes 0.78 mW less.

Registers
---------

Register groups whose clock runs while they hold their value are gated where
the RTL gives them one write enable, with an ``ftl_clock_gate`` whose enable
is the write enable or the core reset, as the released gated groups have.
Synthesis had left them ungated because their enables came from the
register crossing's held address, which the constraints bound by a
``set_max_delay``, or because each was small.

.. list-table::
   :header-rows: 1

   * - group
     - bits
     - output toggles per cycle
     - done
   * - ``u_csr.map_base`` (one gate for both halves)
     - 36
     - 0
     - gated
   * - ``u_csr.zone_desc_lo``
     - 32
     - 0
     - gated
   * - ``u_csr.reloc_lines``
     - 17
     - 0
     - gated
   * - ``u_csr.free_sb_data``, ``reloc_dest``
     - 14 each
     - 0
     - gated
   * - ``u_csr.zone_index``, ``reloc_zone`` with ``reloc_dir``
     - 12, 13
     - 0
     - gated
   * - ``u_map_cache.init_count``
     - 9
     - 0.002
     - gated; the gate opens only in the tag sweep
   * - ``u_egress.out_result``
     - 125
     - 0.17
     - left, loaded in every cycle with no enable
   * - ``u_miss_table.ev_wait``
     - 48
     - 0
     - left, written in every cycle
   * - ``u_zone_desc.stage_desc``, ``stage_zone``
     - 35, 12
     - 0.04
     - left, loaded in every cycle
   * - ``u_hazard.fresh``
     - 43
     - 0
     - left, one enable per bit, high in 77% of the cycles and late from
       the hazard compare
   * - ``u_zone_map`` ``valid``, ``retiring``, ``retire_armed``
     - 32 each
     - 0
     - left, one set and clear per entry
   * - ``u_miss_table`` ``on_claim``, ``tail``, ``error``, ``pred_valid``
     - 24 each
     - 0 to 0.002
     - left, one set and clear per entry

A gate per bit is clocked as often as the register it would replace, so
single bits with an enable of their own are not worth a gate. The gates
added here took the flip-flops' power from 2.23 to 2.09 mW, but the tree and
logic of the new layout took as much again, so the step shows no net change
at the block (``runs/power_stepping.rst``).

Result
------

Each step was built to GDS and put through the sign-off power check
(``runs/power_stepping.rst``). Steps A and B are trial builds of the
stepping's flow with part of the patch or of the tree plan; step C is the
stepping.

.. list-table::
   :header-rows: 1

   * - group, mW
     - metal fix
     - A: macro gates
     - B: and tree
     - C: and registers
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
   * - block, with the SRAM figures
     - 50.72
     - 37.65
     - 36.87
     - 36.87

The goal of 40.0 mW was derived from the duties. At 832 MHz a view costs
2.37 mW and the idle shares remove 12.9 to 14.4 mW, which leaves about
2.3 mW between 50.7 less 13 mW and the goal. The stepping ends 3.1 mW under
it.
