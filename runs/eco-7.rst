ECO 7: ECO 1 on base 2.0 (route-9)
==================================

ECO 1 (beam exclusion) was made on route-9, the base of release 2.0 rebuilt
so that the ECO's re-synthesis follows it (run record Route 9), by
``make eco1`` at commit ``d08bbdb`` on 2026-12-26. The RTL patch is the one
rebased onto release 2.0 (``eco/eco1/rtl.patch``), the rules those of
release 1.1 (run record ECO 3). The start's timing came from route-9's
sign-off parasitics. The stage took 73 s, the whole target with its
synthesis, endpoint compare and stream 95 s.

What changed against run record ECO 6
-------------------------------------

* The re-synthesis follows the base's operator choices and the times at
  the ports of the units built once (``make eco1-synth``). Only the units
  that the patch changes come out differently: the estimate holds and
  stores, one flop of lane glue per lane, the register file and the
  sequencer.
* A register whose load logic changes may be inferred as another kind, and
  synthesis then appends another tag to its name (the held gains,
  ``word_gain_i[0]$_DFF_P_`` against ``$_SDFF_PP0_``, since their load now
  has a zero arm). ``scripts/eco_patch.py`` gives such a register the
  start's name where the tag alone differs and the cell kind is the same
  (512 registers), so they are patched in place, not removed and added.

.. code-block:: text

   eco_patch: 512 registers of build/eco1/synth/dewberry.v take the name of build/dewberry/synth/dewberry.v, as they differ only in the tag
   eco_patch: 765 endpoints with a changed cone, 26 new registers, 0 registers removed
   eco_patch: 380 cells to copy (u_regs 81, u_lane3 59, u_lane2 59, u_lane1 59, u_lane0 59, u_sequencer 24, 39 at the top)
   flow: 11 tapped nets within 1.0 ns of the worst functional slack 0.164 ns
   flow: 18 isolation buffers
   flow: 551 cells added, 223 removed, 0 resized, 0 start instances moved
   flow: 834 nets rerouted, wiring changed on 1149 nets
   eco_patch: check: 23808 endpoints, 0 missing, 0 extra, 0 differ, 112 of spare flops left out

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (ECO 3)
     - ECO 6 (route-8)
     - Release 2.0 (route-9)
   * - Changed endpoints, new registers, cells copied
     - 765, 26, 435
     - 994, 26, 9,700
     - 765, 26, 380
   * - Cells added, removed, resized, moved
     - 592, 247, 0, 0
     - 11,382, 8,751, 0, 0
     - 551, 223, 0, 0
   * - Isolation buffers (R1)
     - 27
     - not counted
     - 18
   * - Nets rerouted by the stage
     - 990
     - 13,959
     - 834
   * - Sign-off setup, ``func``, slow (ns)
     - +0.016
     - -4.330
     - +0.115
   * - Workload power (mW)
     - 112.3
     - not run
     - 88.88

Spares, sweep and new flops
---------------------------

``runs/spares/eco1.csv`` equals the base's map in every row: no spare was
moved, connected or swept. ``make eco1-sweep-fails`` ran the stage once on
a probe that puts a spare gate among the swept nets; it stopped with
"the sweep reached spare cell spare_lane00_nand2_1_0, which must stay in
place unconnected", as it must.

R2: the 26 new flops joined existing leaves of their own clock, none of
which clocks a lockup latch: the eight ``beam_threshold_q`` flops on four
``axil_clk`` leaves of the register file (``clknet_leaf_16``, ``18``, ``19``
and ``22``) within 36 um of their leaf buffers, the ten sequencer threshold
flops on six ``clk`` leaves within 89 um, and the eight lane flops on
five ``clk`` leaves within 97 um. They joined chains 2 to 5 at the places
nearest them.

R1 and the unchanged paths
--------------------------

Taps within 1.0 ns of the worst slack, or on nets whose nearest pin lies
over 40 um from the new loads, went through 18 isolating buffers. The five
worst unchanged setup paths, on the stage's own extraction at the slow
corner (``build/eco1/reports/before_extracted_unchanged.txt`` and
``after_unchanged.txt``):

.. list-table::
   :header-rows: 1

   * - Before (ns)
     - After (ns)
     - Path
   * - 0.164
     - 0.164
     - ``u_lane1.u_correlator.tail_a2_i[14]`` to ``u_lane1.u_update.cross_low[19]``
   * - 0.164
     - 0.164
     - the same to ``cross_low[18]``
   * - 0.197
     - 0.197
     - the same to ``cross_low[17]``
   * - 0.216
     - 0.216
     - ``u_lane1.segment_length[1]`` to ``u_lane1.u_correlator.e[77]``
   * - 0.226
     - 0.225
     - ``u_lane1.segment_length[1]`` to ``u_lane1.u_correlator.e[103]``
       before; ``u_lane3.u_correlator.tail_a2_i[14]`` to
       ``u_lane3.u_update.cross_high[17]`` after

R4: clock wires
---------------

R4 asks that the ECO hold the wires of every clock net but the leaves that
take a new flop. This stage does not hold them; release 1.1's trials that
did (run record ECO 5) lost 70 to 79 ps at sign-off and were not adopted,
and no new trial was run on route-9. ``scripts/clock_shift.py`` compared the
base and ECO 1 layouts (clock nets of both DEF files, and the per-pin
arrivals of the clock report on each level's sign-off parasitics, slow
corner):

.. code-block:: text

   clock nets: 2985 before, 2985 after, 0 gone, 0 new
   clock nets with other sinks: 16
   clock nets with the same sinks and other wiring: 25
   shift at the old sinks of the leaves with new sinks: 86 pins, 8 to 65 ps, mean 32, median 27
   shift at every shared clock pin: 9992 pins, -16 to 65 ps, mean 12, median 9

Of the 16 nets with other sinks, 15 are the leaves that took new flops and
one is a branch of the core reset tree, which the clock stage builds as a
clock. The 25 nets whose sinks stayed but whose wires moved are 16 leaves
and branches behind the estimate holds' clock gates, one behind a
correlator gate, one behind a sample buffer gate, 4 of ``clk``, one of
``axil_clk`` and two branches of the core reset tree. The old sinks of the leaves that took new
flops arrive 8 to 65 ps later, the most on the sequencer's leaves, which
took two flops each. Spread before and after (clock report):

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - Base (route-9)
     - ECO 1
   * - ``clk``, slow, typical, fast (ns)
     - 0.594, 0.370, 0.250
     - 0.577, 0.357, 0.241
   * - ``axil_clk``, slow, typical, fast (ns)
     - 0.236, 0.148, 0.103
     - 0.246, 0.156, 0.108
   * - Mean insertion gap, slow, typical, fast (ns)
     - 0.083, 0.070, 0.032
     - 0.092, 0.077, 0.037

No unchanged path lost slack from the moved wires here (table above, and
sign-off's worst setup path is the base's, at the same +0.115 ns), but the
requirement to hold the wires is not met: R4 stays open. (Run record
ECO 9 later holds them and replaces this ECO 1 in release 2.0.)

R4 trial on route-9 (not adopted)
---------------------------------

The stage of run record ECO 5 that holds the clock wires (every untouched
clock net made a special net for the route, its ruled segments ringed by
obstructions at the rule's spacing, nets in the way of violations given
up to the next attempt) was applied in a separate worktree and run on the
same start, patch and netlist, with the same sign-off extraction for its
timing (``signoff run ... --only slack,electrical`` and the clock report
on that extraction). It was not committed.

.. code-block:: text

   flow: route attempt 1 with 2968 clock nets held, 1621 obstructions keep their rule's spacing
   flow: 78 router violations, 40 held clock nets in their way are given up: ...
   flow: route attempt 2 with 2928 clock nets held, 1370 obstructions keep their rule's spacing
   flow: 0 router violations
   flow: 1 router violations, 1 held clock nets in their way are given up: clknet_leaf_318_clk
   flow: clock nets: 2956 with the start's wiring, 3 grown, 26 changed

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1 as built
     - Clock wires held (trial)
   * - Clock nets with the same sinks and other wiring
     - 25
     - 13
   * - Sign-off setup and hold (``slack`` only) (ns)
     - +0.115, +0.035
     - +0.115, +0.038
   * - ``clk`` and ``axil_clk`` spread, slow (ns)
     - 0.577, 0.246
     - 0.596, 0.250
   * - Mean insertion gap, slow (ns)
     - 0.092
     - 0.115
   * - Shift at the old sinks of the 15 leaves with new flops (ps)
     - 8 to 65, mean 32
     - 12 to 124, mean 57
   * - Median shift over all 9,992 shared clock pins (ps)
     - 9
     - 21

Holding the wires costs no setup on route-9, unlike on base 1.1, but it
keeps 12 of the 25 nets that moved, gives 41 nets up to the router, and
delays the clock more at the new flops' leaves and across the tree; why
the arrivals grew more was not analysed. It was not adopted, and R4 as asked (every clock net held but the leaves
with new flops) is not met by either layout.

Sign-off
--------

The record run (build folder ``record21_eco1``) gave SIGNOFF PASS with 30
checks passed and the power goal of 90 mW:

.. code-block:: text

   figures: ... power_mw=88.879 ... setup_slack_ns=0.11475 hold_slack_ns=0.035387 ...
   SIGNOFF PASS dewberry_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Frozen: ports, clock tree, placement, pins, pin order and outline without
a change; cells added 551, removed 223, resized 0, moved 0, nets rerouted
1,510 by sign-off's count. Worst recovery +2.666 ns.

Own checks on the same layout: floorplan of the final layout, scan shift
through all 8 chains, four-state reset of RTL and netlist, clock report at
three corners, stage margins (lane weight 0.886 ns, whose reserve ECO 1 may
spend, posterior add 4.591 ns of the 4.5 ns kept), ``make eco1-equiv``
(synthesized netlist against the patched RTL, then routed against
synthesized: both proved) and the views. All passed; the first run of the
clock report failed at its last corner because its script was edited
while it ran, and passed when run again unchanged.
