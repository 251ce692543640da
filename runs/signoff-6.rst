Sign-off 6: release 2.0 from a fresh clone
==========================================

``make signoff`` ran on a fresh clone of commit ``878f0f0`` on 2026-12-26,
with an empty home folder (``env -i`` with ``PATH``, ``HOME=/nonexistent``,
``PDK_ROOT`` and ``FLOW_HOME``) and the clone's own ``build/`` folder. It
did not run through in one call:

1. The first call built the base, signed it off and ran its own checks and
   views, all passing, then built ECO 1. ECO 1's sign-off run failed with
   errors when the machine's disk filled (other runs of this session wrote
   to the same disk); its checks that could not write their files ended as
   errors, not as passes.
2. After space was freed, ``make signoff-eco1`` ran again in the same clone.
   Its sign-off run was stopped by the kernel's memory limit beside three
   other runs.
3. The clone was then brought to commit ``23243fa`` (``git pull``), which
   renews the ECO 2 row of ``runs/signoff.csv`` and adds one make
   prerequisite (``eco.mk``: each ECO synthesis depends on its start's
   netlist), and ``make signoff-eco1`` and ``make signoff-eco2`` ran in
   turn. ``make signoff-eco2`` passed its sign-off run and its own checks
   up to ``eco2-equiv``, whose first step was then still the single job from
   the RTL to the patched netlist, which does not end on release 2.0; it was
   stopped after 16 minutes.
4. The clone was brought to commit ``24ad503``, which proves that netlist
   through the ECO 2 synthesized netlist (run record ECO 8), and ``make
   eco2-equiv`` and the ECO 2 views ran there.

Base
----

.. code-block:: text

   PASS  record       16 of 16 items passed
   figures: ... synth_cells=65416 ... power_mw=88.488 ... setup_slack_ns=0.11475 ...
   SIGNOFF PASS dewberry: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   weight         PASS   0.890 ns, needed 0.8 ns
   posterior_add  PASS   4.591 ns, needed 4.5 ns
   views: every pin on its edge and layer, and every port within its budget at every corner

The floorplan checks, scan shift, both four-state reset checks, the clock
report at three corners and both equivalence steps passed. The routed DEF
was byte-equal to the working build's (route-9).

ECO 1
-----

The stage gave a routed DEF and netlist byte-equal to the working build's
(run record ECO 7), and its endpoint compare found none differ.

.. code-block:: text

   PASS  record       16 of 16 items passed
   figures: ... power_mw=88.879 ... setup_slack_ns=0.11475 hold_slack_ns=0.035387 ...
   SIGNOFF PASS dewberry_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Every own check and the views passed (``eco1 level exit 0``).

ECO 2
-----

The stage gave a routed DEF and netlist byte-equal to the working build's
(run record ECO 8), in 1,253 s and two route rounds.

.. code-block:: text

   PASS  record       16 of 16 items passed
   figures: ... power_mw=88.935 ... setup_slack_ns=0.076835 hold_slack_ns=0.035456 ...
   SIGNOFF PASS dewberry_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
   weight         PASS   0.886 ns, needed 0.0 ns
   posterior_add  PASS   1.431 ns, needed 0.0 ns
   eco2-equiv exit 0 (three steps proved)
   views: every pin on its edge and layer, and every port within its budget at every corner

The floorplan check of the final layout, scan shift, both four-state reset
checks and the clock report at three corners passed as well.

What this run shows and what it does not: every level's layout was rebuilt
from committed files and equals the working build's byte for byte, and
each level's sign-off and own checks passed, but not in a single call of
``make signoff``, and the ECO levels' checks ran at later commits than the
layouts were built from (commits that change records, one make
prerequisite and the ECO 2 proof targets, none of them a layout input).

The lock check was not applicable in the clone, which has no locked folder
beside it; the working build's record runs compared the lock at each level.

Release bars
------------

On the working build (the same layouts), ``signoff run ... --release`` ran
once on each level on 2026-12-26 and 27 (build folders ``release21_base``,
``release21_eco1`` and ``release21_eco2``):

.. code-block:: text

   SIGNOFF PASS dewberry: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dewberry_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dewberry_eco2: 31 passed; not applicable: rebuilt, levels, faults
