Equivalence of the routed netlists
==================================

This record holds the runs of the project's equivalence job on routed
netlists, made to find why the job does not end on the ECO netlists
(then ``make eco1-equiv`` and ``make eco2-equiv``, which are now the
two-step proofs of runs/equiv-3.rst). Every run below took 7,200 s
(the two without hints 5,400 s) with 4 threads on the databases of commit ``318d7ed`` (the rebuild of
runs/signoff-3.rst, equal to the layouts of the release), used 8.7 to
9.9 GB, found no difference and ended undecided. The verdict lines are kept
with the tools' log excerpts (``tools/logs/equiv.rst``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Netlist
     - Hints (synthesis stages)
     - Points the hints left
     - Points undecided at the end
   * - ECO 1 routed
     - ECO 1's (``make eco1-equiv``)
     - 2,838
     - 44
   * - ECO 2 routed
     - ECO 2's (``make eco2-equiv``)
     - 2,828
     - 56
   * - ECO 1 routed
     - the base's
     - 629
     - 55
   * - ECO 2 routed
     - the base's
     - 693
     - 111
   * - ECO 1 routed
     - ECO 1's, then the base's
     - 2,838
     - 58
   * - ECO 2 routed
     - ECO 2's, then the base's and ECO 1's
     - 2,828
     - 51
   * - Base routed (route-6)
     - the base's
     - 108
     - 106
   * - ECO 1 routed, 5,400 s
     - none
     -
     - 3
   * - ECO 2 routed, 5,400 s
     - none
     -
     - 3

Two more runs of ``tools/equiv.sh`` on the routed ECO netlists, with no
hints (``SYNTH_STAGES`` pointing nowhere) and 5,400 s, left only 3 points of
each undecided: ``u_lane1.u_weight.low_i`` bits 8 to 10 in the reference's
naming, ``_3170_`` of ECO 1 and ``_3299_`` of ECO 2. An earlier run of
``make eco1-equiv`` and ``make eco2-equiv`` with 3,600 s had left the same 3
points; its job named two hint folders whose middle netlists had the same
names, so the job most likely read no hints there either. On a routed
netlist the hints therefore cost more than they give: their share of the
budget ends without a result, and the search that follows has less time.
The next step was to be a run without hints and a longer budget; the job
straight to the routed netlist (now ``make ecoN-equiv-direct``) still
offers the revision's stages.

For comparison, the same job on the base's scan-stitched netlist, which is
what ``make equiv`` and CI prove, ends EQUIVALENT in 19 s, and on the ECO
synthesized netlists in 18 and 40 s (``make eco1-equiv-synth``,
``make eco2-equiv-synth``).

The first two rows are the runs of ``make eco1-equiv`` and
``make eco2-equiv``. The others ran ``tools/equiv.sh`` with the same job,
with the hint folders changed by hand in the job folder: a second or third
folder of stages is read only with its middle netlists renamed in its hint
file, since two folders that name the same middle netlists are refused.
The base row ran ``tools/equiv.sh`` on ``build/dewberry/final.v`` with the
base RTL. None of these variants is in the make targets, because none
decided more points than the revision's own stages.

The hints first prove what they can. Where compare points stay open when
their share of the budget ends, the job starts again without them, so the
points at the end come from the search alone.

What stays open
---------------

In every run the points left at the end are product bits of the lane
multipliers: ``u_lane0.u_weight.low_i`` bits 8 to 19 and
``u_lane0.u_update.cross_high`` bits 10 to 18 (other lanes' copies in
some runs), cones of 1,700 to 4,600 gates over 35 to 53 inputs and
registers.

What was ruled out
------------------

The first guess was that an ECO netlist keeps the base's synthesis in
every cone that the ECO did not change, while ``make ecoN-equiv`` offers
only the revision's stages. The cone of ``u_lane0.u_weight.low_i[10]`` has
558 gates in the ECO 1 synthesis against 581 in the base's, and the ECO 1
routed netlist holds the base's routed cone unchanged (601 gates). But the
base's stages, alone or with the revision's, did not decide more points,
and the base's own routed netlist, whose every cone comes from the
synthesis that its hints describe, left 106 undecided. The ECO is therefore
not the cause.

What differs
------------

Compared cell by cell, the cone of ``u_lane0.u_weight.low_i[10]`` in the
routed base netlist differs from the scan-stitched one only in buffers and
inverters (31 taken out and 26 put in, by name) and in the sizes of some
gates; every other gate is the same instance. Those changes come from the
repair in the clock and routing stages. They leave the logic equal, as the
sign-off's ``equiv`` check proves for every level, but they are enough to
stop the job from following the synthesis stages into the multipliers.

Standing
--------

When this record was written, the proof of each routed ECO netlist against
its patched RTL went by way of the synthesized netlist: the equivalence job
proved the synthesized netlist equal to the patched RTL, and the sign-off's
``equiv`` check proved the routed netlist equal to the synthesized one.
Not tried here: budgets over 7,200 s, more than 4 threads, and a hint
folder written from the routed netlist's own cones. The no-hint runs were
not given more than 5,400 s.

Since then, runs/equiv-3.rst proves every routed netlist, the base's and
both ECOs', against its RTL in two steps of the equivalence job itself.
The single job straight from the RTL, which the runs above tried, stays a
listed miss (``make ecoN-equiv-direct``, ``signoff/pending`` rows
``eco1-equiv-direct`` and ``eco2-equiv-direct``).
