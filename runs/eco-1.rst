ECO 1: beam exclusion on the routed base
========================================

ECO 1 makes ``BEAM_THRESHOLD`` a read-write field and holds the gain of an
excluded beam. It was made by the layout stage ``make eco1`` at commit
``52a33fd``, on the signed-off base database of route 6 (commit ``beb001d``,
``build/dewberry/final.odb``), with the base placement and clock tree kept.
The patch and the stage took 110 s in 2,062 MB (``reports/eco1.seconds``
and ``eco1.kbytes``). The figures below are read from
``build/eco1/reports/`` and ``build/eco1/logs/`` unless another file is
named.

Patch
-----

The synthesized netlist of the patched RTL was compared with the base's
synthesized netlist endpoint by endpoint. Both netlists and the base's
routed netlist were put into one network and swept with SAT, so that every
net that computes the same function of the same registers, ports and
macro outputs gets one literal. An endpoint changed where its new literal
differs from the old one. A structural comparison was tried first and is
not usable, because synthesis of the patched RTL rebuilt every lane, and
4,072 endpoints of a small test patch looked changed. From
``eco1_patch.log``:

.. code-block:: text

   eco_patch: 765 endpoints with a changed cone, 26 new registers, 0 registers removed
   eco_patch: 419 cells to copy (u_regs 108, u_lane3 70, u_lane2 70, u_lane1 70, u_lane0 70, u_sequencer 23, ...), 790 references to existing nets

.. list-table::
   :header-rows: 1

   * - Changed endpoints
     - Count
   * - held gains of the four beams of each lane (``u_hold.g_beam[*].word_gain_i``, ``word_gain_q``)
     - 512
   * - bit-mask pins 47:0 of each estimate SRAM
     - 192
   * - threshold, read data and write response registers of the register file
     - 25
   * - threshold copies of the sequencer (block and update)
     - 20
   * - keep flags of the lanes
     - 16

Each new cone was copied down to the first net that the routed layout
already carries, so most of the changed logic reads existing nets rather
than copies of them. The old cones were then disconnected and 252 dead
cells swept, repair buffers, hold buffers and ties behind them included.
Each endpoint keeps the plain buffers in front of it.

The 26 new registers are the 8 threshold bits of the register file, 5 bits
of each threshold copy in the sequencer and 2 keep flags in each lane. They
keep the new netlist's names and use the scan twin of their flop. Each
hangs on the nearest leaf of its own clock with fewer than 8 loads. The
register file's tree had only eight such places: one leaf with 7 loads and
the lockup latch's own leaf (``clknet_leaf_12_axil_clk``), which took 7 of
the 8 threshold flops (``eco1.log``). Each new flop joined a scan chain
beside the nearest flop of its own clock.

Results
-------

The stage repairs the new nets against
``constraints/dewberry_margins_eco1.sdc``, which bounds only the posterior
add stage (1.5 ns). Beam exclusion is the
change that the lane weight stage's reserve was kept for, so at this level
that stage needs only to meet timing. Slew and capacitance of the new nets
are repaired with a margin of 20%.

.. list-table::
   :header-rows: 1

   * - Figure (``eco_summary.txt``, ``eco1.log``)
     - Count
   * - cells added
     - 643 (419 cone cells, 26 registers, 175 setup and slew buffers, 23 hold buffers)
   * - cells removed
     - 252
   * - cells resized
     - 0
   * - start instances moved
     - 0
   * - nets rerouted
     - 1,085 (wiring changed on 1,316)
   * - fillers replaced
     - 937 of 150,672
   * - router and antenna violations
     - 0 and 0

Timing before is on the base sign-off run's parasitics (``eco_before.txt``)
and, for comparison, on the platform's extraction of the same layout
(``eco_before_extracted.txt``). Timing after is on the platform's
extraction of the ECO layout (``eco_after.txt``). The stage slacks are
taken with the functional constraints.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Before, sign-off parasitics
     - Before, extracted
     - After, extracted
   * - lane weight stage
     - 1.338
     - 1.365
     - 1.364
   * - posterior add stage
     - 2.002
     - 2.014
     - 2.014
   * - setup, slow corner, functional constraints
     - 0.394
     - 0.516
     - 0.283
   * - setup, slow corner, with the ECO 1 layout margins
     - 0.394
     - 0.514
     - 0.283
   * - setup, fast corner
     - 2.458
     - 2.443
     - 2.443
   * - hold, slow corner
     - 0.134
     - 0.128
     - 0.132
   * - hold, fast corner
     - 0.025
     - 0.019
     - 0.020
   * - hold in the shift mode, fast corner
     -
     -
     - 0.026

The reserves that ECO 1 must keep are 0 ns on the lane weight stage and
1.5 ns on the posterior add stage, and the stage's own report
(``after_margins.txt``) gives 1.364 and 2.014 ns. The worst setup path
after the ECO is an unchanged one in ``u_lane1.u_update``, from
``u_lane1.tag_beam[32]`` to ``u_lane1.u_update.step[12]`` at 0.283 ns
(``after_setup.txt``). Two nets inside ``u_lane1.u_update`` on that path
also drive new cone cells (``eco1_cell_107``, ``108``, ``111`` and ``112``
in ``build/eco1/final.v``), so the path carries part of the new cones' load.

The scan chains have 1,197, 1,197, 1,203, 1,199, 1,205, 1,204, 1,196 and
1,196 flops (``build/eco1/scan_chains.txt``), and chain 5 also carries the
lockup latch. The scan shift passes through all of them
(``build/eco1/checks/scan_shift.log``).

Equivalence
-----------

The stage compares every endpoint of the routed netlist with the patched
synthesized netlist, with registers matched by name, after the route
(``eco1_compare.log``):

.. code-block:: text

   eco_patch: check: 22962 endpoints, 0 missing, 0 extra, 0 differ

The sign-off's ``equiv`` check proves the routed netlist against the
patched synthesized netlist and passed (6 of 6 items). Its ``rtl`` check
also passed, but 870 of its 32,549 compare points rest on 20,000 random
cycles rather than a proof (``build/signoff_eco1/report.json``).

The project's equivalence job proves the ECO 1 synthesized netlist
against the patched RTL (``make eco1-equiv-synth``). It took 18 s and
proved them equivalent, with the registers free rather than paired one to one
and ``scan_en`` held at 0 (the verdict line is kept with the tools' log
excerpts, ``tools/logs/equiv.rst``).

With the sign-off's ``equiv`` check above, this proves the routed netlist
equal to the patched RTL by way of the synthesized netlist, with scan held
off and glitches on the clocks and resets not looked for.

The same job on the routed netlist directly (then ``make eco1-equiv``,
now ``make eco1-equiv-direct``) does not end. With 3,600 s it found no difference but left 3 compare points
undecided (``_3170_[8]`` to ``[10]`` of ECO 1, ``_3299_[8]`` to ``[10]`` of ECO 2, in
the reference's naming), down from 171 on earlier netlists, so it failed.
Given the full 7,200 s, the job was stopped once by the kernel for lack of
memory while sign-off runs went on beside it, started again without the
hints, and ended with 171 compare points undecided and no difference
found. A third run of 7,200 s, with only a sign-off run beside it and no
restart, ended with 44 compare points undecided and again no difference
found.

The first guess at the cause was that the routed netlist keeps the base's
synthesis in every unchanged cone, while the job's hints describe only the
patched synthesis. Three more runs of 7,200 s, 4 threads each, tested it:

* The base's synthesis stages as the only hints: 55 compare points
  undecided, no difference.
* Several hint folders, the ECO 1 stages first and the base's second, each with its middle
  netlists renamed so that the job reads them all (two folders that name
  the same middle netlists are refused): 58 undecided, no difference.
* The base's own routed netlist (route-6) against the base RTL, with the
  base's own stages as hints: 106 undecided, no difference.

The last run rules the guess out: the base's routed netlist, whose every
cone comes from the synthesis that the hints describe, is no easier. The
open points of every run are product bits of the lane multipliers
(``u_weight.low_i`` and ``u_update.cross_high`` of one lane). In the one
such cone compared cell by cell, ``u_lane0.u_weight.low_i[10]``, the routed
base netlist differs from the scan-stitched one only in buffers and
inverters (31 taken out, 26 put in) and in gate sizes, all from the clock
and routing stages' repair. The scan-stitched netlist is proved in 19 s
(``make equiv``, in CI). Without hints and with 5,400 s, the job left
only 3 points undecided, so on a routed netlist the hints' share of the
budget is spent without a result. The runs are recorded in runs/equiv-1.rst, and
their verdict lines in ``tools/logs/equiv.rst``.

That single job therefore stays a listed miss, in ``signoff/pending``
under ``eco1-equiv-direct``.

The routed netlist is proved against the patched RTL in two steps of the
same job instead (runs/equiv-3.rst): ``make eco1-equiv`` proves the
synthesized netlist against the patched RTL (``eco1-equiv-synth``, 28 s
on 2026-12-26) and then the routed netlist against that same synthesized
netlist (``eco1-equiv-routed``, 5 s, without hints). Both ended
EQUIVALENT, with the same claim in each step (mode ``replace``, registers
free, ``scan_en`` held at 0), which carries over from the first step to
the second.

Sign-off
--------

``make signoff-eco1`` ran the sign-off into ``build/signoff_eco1`` and then
the project's own checks. Every sign-off check that applies passed except
the record check, because ``runs/signoff.csv`` had no row for ECO 1 yet.
The sign-off was then run again with ``--record`` into
``build/record_eco1``, which wrote the row and gave SIGNOFF PASS with the
same figures. A first record run, beside two equivalence jobs, was stopped
by the kernel for lack of memory after the power check. The second ran
with 8 cores. The first run ended with:

.. code-block:: text

   SIGNOFF FAIL dewberry_eco1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   error run: runs/signoff.csv has no row for dewberry_eco1: run once with --record, and commit it

The record run ended with:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dewberry_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure (``report.json``)
     - Slow
     - Typical
     - Fast
   * - setup slack, ``func`` (ns)
     - 0.180
     - 1.936
     - 2.445
   * - hold slack, ``func`` (ns)
     - 0.140
     - 0.071
     - 0.033
   * - setup slack, ``shift`` (ns)
     - 17.895
     - 18.664
     - 19.092

The sign-off's slow corner scales the extracted capacitance by 1.12, and
its setup slack is 0.10 ns below the stage's own figure. The electrical
check passed (19 of 19 items). The frozen check passed all 7 items with no
change to ports, clock tree, placement, pins, pin order and outline beyond
the frozen table, which allows 26 clock tree and 252 placement changes. Its
figures are 643 cells added, 252 removed, 0 resized, 0 moved and 1,671 nets
rerouted. Its count of rerouted nets is higher than the stage's (1,085, or
1,316 with changed wiring).

The own checks on the sign-off's parasitics passed
(``build/eco1/checks/``):

.. code-block:: text

   weight         PASS   1.330 ns, needed 0.0 ns, 240 endpoints, u_lane3.u_rotator.rotated_i[3]$_DFF_P_/Q -> u_lane3.u_weight.high_q[17]$_DFF_P_/D
   posterior_add  PASS   2.003 ns, needed 1.5 ns, 64 endpoints, u_combiner.tag_write_q[4]$_DFFE_PP_/Q -> u_combiner.u_posterior0.u_macro/A_DIN[15]
   clk       pins   9444  insertion min 1.683 mean 1.954 max 2.317 ns  spread 0.634 ns
   axil_clk  pins    168  insertion min 1.708 mean 1.897 max 2.048 ns  spread 0.340 ns
   mean insertion gap 0.056 ns

The floorplan check, the reset X check and the hand-off views passed as
well (``build/signoff_eco1_make.log``).

Failures on the way
-------------------

- The first sign-off of ECO 1 failed the electrical check on 313.9 fF at
  ``eco1_cell_90/X`` at the slow corner, against a limit of 300 fF. The
  wire was new, and the stage's own extraction had kept it under the
  limit. The stage's ``repair_design`` now runs with ``-cap_margin 20
  -slew_margin 20``.
- The sign-off's frozen check could not read the start database, because
  the layout flow writes a newer schema than the sign-off's OpenROAD reads
  ("incompatible database schema revision 0.139 > 0.129"). The check now
  reads the start DEF. Its table (``signoff/dewberry_eco1.frozen.toml``)
  is generated by ``scripts/frozen_table.py`` from the stage's change list
  (``reports/eco_changes.txt``), with 252 swept cells and 26 new registers.
- The first routed run missed hold by 12 ps at the fast corner, on the scan
  input of a new flop. Hold had been repaired on placement estimates of
  every net. The repair now reads the start's parasitics for the untouched
  nets, and a repair round on the extracted layout follows the route.
- Buffering new wires beyond 200 um put 1,049 buffers in the lanes and left
  setup at -5.23 ns. Cells at the mean of their connections strung a cone
  back and forth between the lane and the sequencer. Cells now go to the
  median of their connections, and new wires have no length limit.
- Hold repair moved one tie cell by a site under dont_touch, so the start
  stays locked through the repairs as well as through legalization.
- The first ``eco_flow.mk`` listed the base's synthesized netlist as a
  prerequisite of the stage. Its sources in the checkout were newer than
  the netlist, so make synthesized the base again into
  ``build/dewberry/synth/``. The netlist came out byte for byte the same
  (its hash in ``1_floorplan.key`` was unchanged) and no base stage ran
  again. The base's files are now hashed into the stage's key and are no
  prerequisites, so make never rebuilds them.
- The base (route 6) and the RTL patch changed during the work. The stage
  is keyed on both, and the figures above are from the run on route 6 and
  the committed patch.
- The project's command ``make equiv BUILD=build/eco1`` would rebuild
  ``build/eco1/final.odb`` with the base's finish stage, which the Makefile
  defines for every ``BUILD``. ``make eco1-equiv`` and its steps run the
  job through ``tools/tools.mk`` alone.
