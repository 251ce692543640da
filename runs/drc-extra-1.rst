DRC extra-1: the kit's extra rules on the base GDS
==================================================

The base sign-off configuration leaves the kit's extra DRC rules out,
because they run for over an hour on a die of this size. They were run once
on the base's final GDS (route-5, commit ``8232966``, the GDS that
signoff-2 signed off) from the extra-rules configuration, which differs
from the base configuration only in ``[decks] extra_rules``:

.. code-block:: text

   signoff run signoff/dewberry_extra_drc.toml --only drc --out build/signoff_extra_drc_base

Result
------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1887 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked

The deck ran 862 rules and found no marker. The run took 31 minutes of
wall time (1,890 s). Its longest part, the maximum rule set's first tile
group, took 1,692 s on one core; the other five groups took 346 to 949 s
each in parallel.

.. list-table::
   :header-rows: 1

   * - Part of the deck
     - Markers
     - Seconds
   * - Maximum rule set, groups 0 to 5
     - 0
     - 1,692, 346, 585, 584, 949, 374
   * - Front end (active, poly, contacts, latch-up)
     - 0
     - about 280
   * - Back end (metals, vias)
     - 0
     - 285
   * - Wells
     - 0
     - 161

Route-6
-------

The base was rebuilt as route-6 (commit ``beb001d``) after the write-back
start fix, and the same run was repeated on its final GDS:

.. code-block:: text

   signoff run signoff/dewberry_extra_drc.toml --only drc --out build/signoff_extra_drc_route6
   PASS  drc          3 of 3 items passed, 2781 s

The deck ran the same 862 rules and found no marker. The run took 46
minutes of wall time on a machine loaded with other runs (load about 25).

Cumulative ECO revision
-----------------------

The same run was made on the final GDS of ECO 2, the cumulative revision,
from its own extra-rules configuration, which differs from the ECO 2
configuration only in ``[decks] extra_rules``. The GDS was rebuilt at
commit ``318d7ed`` with the same figures as the ECO 2 record:

.. code-block:: text

   signoff run signoff/dewberry_eco2_extra_drc.toml --only drc --out build/signoff_extra_drc_eco2
   PASS  drc          3 of 3 items passed, 3562 s

The deck ran the same 862 rules, and the sign-off counts no violation. The
run took 59 minutes of wall time beside two sign-off runs and two
equivalence jobs.

ECO 1 revision
--------------

On 2026-12-26 the same run was made on the final GDS of ECO 1 alone (the
build folder's, byte for byte the one that ``make signoff`` rebuilt from a
fresh clone of commit ``04f615d``), from its own extra-rules configuration,
which differs from the ECO 1 configuration only in ``[decks]
extra_rules``:

.. code-block:: text

   signoff run signoff/dewberry_eco1_extra_drc.toml --only drc --out build/signoff_extra_drc_eco1
   PASS  drc          3 of 3 items passed, 3723 s

The deck files that the sign-off wrote are the same as in the ECO 2 run,
and the sign-off counts no violation. The run took 62 minutes of wall time
beside two equivalence jobs. Its wells report holds the same 516 NW.b1
markers as the ECO 2 run, at the same coordinates, so they lie inside the
SRAMs as below.

Markers inside the SRAMs
------------------------

The wells part of the deck writes 516 markers of rule NW.b1 (PWell width
between NWell regions of different nets) into its report
(``drc/wells.lyrdb``), in this run and in the base's. Each marker was
checked against the outlines of the 14 SRAM macros in the final DEF, and
all 516 lie inside them. The sign-off reads the kit's SRAMs as black boxes
and does not count shapes inside them, so "no marker" above means no
marker in the block's own layout. The standard deck's wells report holds
516 NW.b1 markers too, in the sign-off runs of all three levels and in the
base's release run.

Release 1.1
-----------

The extra rules ran once on the cumulative GDS of release 1.1, ECO 2 made
from spare cells as a metal-only change (commit ``ad40114``), from
``signoff/dewberry_eco2_extra_drc.toml``, on 2026-12-26:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2414 s

The deck ran the same 862 rules and found no marker in the block's own
layout, in 40 minutes beside other runs. Its wells report holds the same
516 NW.b1 markers, inside the SRAMs. The GDS of the base and of ECO 1 of
release 1.1 were not run with the extra rules; the standard deck passed on
both.

Not checked
-----------

The SRAM macros are the kit's and are read as black boxes. Density was not
checked by these runs, as in the base configuration.

Release 2.0 base
----------------

The extra rules ran on the GDS of base 2.0 (route-8) on 2026-12-26, with
``signoff run signoff/dewberry_extra_drc.toml --only drc`` (build folder
``drc_extra20``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3280 s

No marker in 55 minutes beside other runs. No ECO level of release 2.0 was
closed then, so there was no cumulative GDS of release 2.0 to check.

Release 2.0 cumulative revision
-------------------------------

The extra rules ran on the GDS of ECO 2 made on route-9's ECO 1 (run record
ECO 8, commit ``878f0f0``) on 2026-12-26, with ``signoff run
signoff/dewberry_eco2_extra_drc.toml --only drc`` (build folder
``drc_extra21_eco2``). A first start stopped when the disk filled; the
second ran whole:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3433 s
   gds/wires: 0 shapes of the database are missing from the GDS
   deck: ran 862 KLayout rules

No marker in 57 minutes beside other runs. The base and ECO 1 GDS of
release 2.0 (route-9) were not run with the extra rules; the standard deck
passed on both in their record runs.

Release 2.0 cumulative revision with ECO 1's clock wires held
-------------------------------------------------------------

The extra rules ran again on the GDS of ECO 2 made on the ECO 1 with held
clock wires (run records ECO 9 and ECO 10, commit ``9590363``) on
2026-12-27, with ``signoff run signoff/dewberry_eco2_extra_drc.toml --only
drc`` (build folder ``drc_extra22_eco2``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4896 s
   gds/wires: 0 shapes of the database are missing from the GDS
   deck: ran 862 KLayout rules

No marker in 82 minutes beside a fresh-clone ``make signoff``, two release
runs and the CI run. The base GDS is the one of the run above; the ECO 1
GDS of this revision was not run with the extra rules.
