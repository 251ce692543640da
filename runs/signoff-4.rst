Sign-off of release 1.1
=======================

Release 1.1 holds three levels: base 1.1 with spare cells (route-7), ECO 1
made again on it, and ECO 2 made from its spares as a metal-only change.
Each level was built by the make targets of the committed files and signed
off with ``--record``, which wrote its figures to ``runs/signoff.csv``.

Record runs
-----------

The base was built at commit ``057ae55`` and the ECO levels at commit
``ad40114``; the commits between them changed only the ECO stages and the
checks, so the base's build is the same at both. The record runs ran on
2026-12-26 (build folders ``record_base``, ``record_eco1`` and
``record_eco2``), each about 17 minutes, beside other runs.

.. code-block:: text

   SIGNOFF PASS dewberry: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dewberry_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS dewberry_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO 1
     - ECO 2
   * - Setup slack (ns)
     - 0.042
     - 0.016
     - 0.016
   * - Hold slack (ns)
     - 0.035
     - 0.036
     - 0.036
   * - Synthesized cells
     - 59,558
     - 59,553
     - 59,689
   * - Placed cells
     - 76,538
     - 76,883
     - 76,883
   * - Cell area (um2)
     - 1,231,803
     - 1,236,931
     - 1,236,931
   * - Wire length (um)
     - 3,841,139
     - 3,959,457
     - 3,973,988
   * - Power (mW)
     - 111.9
     - 112.3
     - 112.3
   * - Static IR drop
     - 0.16%
     - 0.16%
     - 0.16%
   * - Cells added, removed, resized, moved
     - 
     - 592, 247, 0, 0
     - 0, 0, 0, 0

Every own check passed on every level, on the record runs' parasitics:
the floorplan with the GDS layer check, the scan shift through all 8
chains, the four-state reset check on RTL and netlist, the clock report,
the stage margins and the two-step equivalence (``make equiv`` and
``equiv-routed``, ``make eco1-equiv``, ``make eco2-equiv``). The views
were built and checked by the run from a fresh clone below.

Earlier runs that failed
------------------------

Three sign-off runs on the way failed and led to fixes, each in the run
records: the base with 327 fF on one net (route-7), ECO 1 with a changed
lane 3 path 0.175 ns short and a slew miss on a scan enable branch
(ECO 3), and ECO 2 in gate simulation, because the buffer chains to the
second posterior SRAM had been left on the old values, and on a fanout
of 9 at two tapped registers (ECO 4).

Fresh clone
-----------

``make signoff`` ran on a fresh clone of commit ``94c271b`` with an empty
home folder and an empty build folder. Its ``runs/signoff.csv`` held the
base's record row; the ECO levels' rows, written by their record runs
meanwhile, were brought in by ``git pull`` (commit ``1fe592d``, which
changed only that file) before the clone's ECO 1 sign-off started. The
base and ECO 1 gave SIGNOFF PASS with the record compared, and passed every
own check and the views. ECO 2's sign-off failed at once, with no
``build/eco2/src/design.json``: in a fresh clone nothing had built the ECO 2
sources, its synthesized netlist or the ECO 1 netlist with the patch, which
the metal-only stage itself does not need. The whole run took 57 minutes.

After that fix (commit ``346e12f``, pulled into the clone), ``make
signoff-eco2`` in the same clone gave SIGNOFF PASS for ECO 2 with the record
compared, and every own check and the views passed (exit 0 after
2,653 s). It built the ECO 2 stage twice: its key named the layout settings and constraints through
variables that the top-level make had not yet set but its sub-makes had,
so the key differed between them (fixed in commit ``7d7a8e2``). Both
builds gave the same routed DEF as the working build.

.. code-block:: text

   SIGNOFF PASS dewberry: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dewberry_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dewberry_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project folder.
The clone's routed netlists and DEFs of all three levels are identical to
those of the working build, whose record runs gave the figures above.

Release bars
------------

The release bars (``--release``) ran on the working build after the
fresh-clone run, with ``runs/signoff.csv`` of commit ``1fd92f2``:

.. code-block:: text

   SIGNOFF PASS dewberry: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dewberry_eco1: 31 passed; not applicable: rebuilt, levels, faults

The ECO 2 run beside them was stopped by the machine's memory limit after
its gate simulation, with every check until then passed, and was started
again alone:

.. code-block:: text

   SIGNOFF PASS dewberry_eco2: 31 passed; not applicable: rebuilt, levels, faults

Not run: the kit's extra DRC rules on the base and ECO 1 of release 1.1.
