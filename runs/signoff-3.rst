Sign-off of release 1.0
=======================

Release 1.0 holds three levels: the base (route-6), ECO 1 made on the
routed base, and ECO 2 made on the routed ECO 1. Each level was rebuilt
from the committed files, signed off with its figures written to
``runs/signoff.csv``, and then run with the release bars.

Rebuilt from the committed files
--------------------------------

``make signoff`` was run in the working checkout at commit ``318d7ed``, with
no uncommitted change and an empty build folder. The ECO stages were built
by ``make eco1`` and ``make eco2``, started beside it once the base's GDS
existed, and ``make signoff`` found them up to date. Synthesis and the base
layout to GDS took 1.5 minutes, the ECO stages 69 and 54 s, and the whole
run 84 minutes, with other runs on the machine at the same time.

Every figure came out equal to those of the run records route-6, ECO 1 and
ECO 2: the same slacks, cell counts, power, moved and changed cells, clock
arrivals and stage margins. The base gave SIGNOFF PASS (30 checks passed),
and both ECO levels failed only the record check, because
``runs/signoff.csv`` had no rows for them yet. Every own check passed on
every level: the floorplan with the GDS layer check, the scan shift through
all 8 chains, the four-state reset check on RTL and netlist, the clock
report, the stage margins, and the top-level check of the views.

Record runs
-----------

Each level was then run again with ``--record``. The base row, which still
held route-5's figures, was renewed with route-6's, and the ECO rows were
written:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO 1
     - ECO 2
   * - Setup slack (ns)
     - 0.395
     - 0.180
     - 0.180
   * - Hold slack (ns)
     - 0.026
     - 0.033
     - 0.033
   * - Synthesized cells
     - 59,542
     - 59,424
     - 59,566
   * - Cell area (um2)
     - 1,205,770
     - 1,211,870
     - 1,215,330
   * - Wire length (um)
     - 3,902,430
     - 4,012,310
     - 4,048,910
   * - Power on the workload (mW)
     - 112.2
     - 112.6
     - 112.7
   * - Timed endpoints
     - 41,166
     - 41,674
     - 41,674

The first ECO 1 record run was stopped by the kernel for lack of memory,
after its power check, while two equivalence jobs ran beside it. It wrote
nothing. The run was repeated with 8 cores and passed.

Release bars
------------

Each level was then run with ``--release`` into ``build/release_base``,
``release_eco1`` and ``release_eco2``. Every level gave SIGNOFF PASS, with
its figures compared with the record rows:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dewberry: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dewberry_eco1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dewberry_eco2: 31 passed; not applicable: rebuilt, levels, faults

The ECO levels' goals include the moved-cell count, 0 of at most 400 on
each. ``signoff/pending`` holds two rows of the project's own, for the
equivalence job on each ECO's routed netlist (the ECO run records), which
no sign-off check reads. ``tb/pending`` has no row.

Rebuilt from a fresh clone
--------------------------

Once the record rows were committed, ``make signoff`` was run on a fresh
clone of commit ``24475f9``, with an empty home folder and an empty build
folder. It built the base, ECO 1 and ECO 2 and ran the whole sign-off and
the own checks of each level in 81 minutes (4,836 s), with two equivalence
jobs beside it. Every level gave SIGNOFF PASS with its figures equal to the
record rows, and every own check passed:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dewberry: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dewberry_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dewberry_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
   make signoff rc=0 in 4836 s

The clone had no locked limits beside it, so ``lock`` was not applicable
there.

Rebuilt again with the two-step equivalence
-------------------------------------------

On 2026-12-26 ``make signoff``, which now also runs the equivalence job in
two steps at each level (``equiv`` and ``equiv-routed`` for the base,
``ecoN-equiv`` for each ECO, runs/equiv-3.rst), was run on a fresh clone of
commit ``04f615d`` with an empty home folder and an empty build folder, and
with CI running beside it for the first 20 minutes. It took 73 minutes
(4,389 s). Every level gave SIGNOFF PASS with its record rows equal, every
own check passed, and each level's routed netlist was proved against its
RTL in two steps. The three routed netlists are byte for byte those of the
working build (SHA-256 ``25a71eec...``, ``de8211c5...``, ``fd8ed9c6...``):

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dewberry: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dewberry_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dewberry_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
   make signoff rc=0 in 4389 s

The equivalence steps in that run took 21 s and 2 s (base), 26 s and 6 s
(ECO 1), and 19 s and 5 s (ECO 2), each EQUIVALENT.

The kit's extra DRC rules
-------------------------

The release bars leave the kit's extra DRC rules out of a block of over
10,000 cells. They were run once on the cumulative revision's GDS, from a
configuration that differs from the ECO 2 configuration only in
``[decks] extra_rules``. The 862 rules ran in 59 minutes, and the sign-off
counted no violation (run record DRC extra-1, section Cumulative ECO
revision). ECO 1's GDS alone was run with them on 2026-12-26, also
without a violation (same record, section ECO 1 revision).

What these runs do not cover
----------------------------

The record and release runs were made in the working checkout. The release
bars leave the kit's extra DRC rules out of a block of over 10,000 cells,
so these were run separately, on the base's GDS and on the cumulative
revision's GDS above. The sign-off's ``rtl`` check rests on random cycles
for 870 to 883 compare points of each level in the record runs. The
equivalence of each level's routed netlist with its RTL is given in
runs/equiv-3.rst.
