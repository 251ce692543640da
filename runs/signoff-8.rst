Sign-off 8: release 2.0 rebuilt after the document changes, from a fresh clone
==============================================================================

``make signoff`` ran on a fresh clone of commit ``ac14e5a`` on 2026-12-27,
in one call, with an empty home folder (``env -i`` with ``PATH``,
``HOME=/nonexistent``, ``PDK_ROOT`` and ``FLOW_HOME``) and the clone's own
``build/`` folder, a link to an empty folder outside the checkout. It
passed in 90 minutes 10 seconds and make ended with status 0. ``.ci/run``
on another fresh clone ran beside it for its first 15 minutes.

Since release 2.0 (``5b4511a``) this commit changes the egress comment
(same line count), documents, the project's own checks (``make
latency-check``, ``make clock-window``, which ``make signoff`` now runs at
every level) and the reference model's tracking run; no RTL statement,
constraint or flow script.

Layouts
-------

The synthesized netlist, the placed and routed DEF files and the routed
netlists of all three levels are byte-equal (``cmp``) to those of the fresh
clone of ``45ffe12`` that run record Clock window 1 used, whose sign-off runs
passed with their records compared. The GDS files have the same sizes and
differ in 1,938 to 1,944 bytes, the dates of their library and cell
records.

Sign-off runs
-------------

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_pass_cycles=1088 synth_cells=65416 ... wire_length_um=4.3239e+06 power_mw=88.488 period_ns=7.25 setup_slack_ns=0.11475 hold_slack_ns=0.031769 ...
   SIGNOFF PASS dewberry: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_pass_cycles=1088 synth_cells=65804 ... wire_length_um=4.458e+06 power_mw=89.055 period_ns=7.25 setup_slack_ns=0.11502 hold_slack_ns=0.035051 ...
   SIGNOFF PASS dewberry_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_pass_cycles=1088 synth_cells=65940 ... wire_length_um=4.47e+06 power_mw=89.109 period_ns=7.25 setup_slack_ns=0.032167 hold_slack_ns=0.035194 ...
   SIGNOFF PASS dewberry_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's folder: the run
found no locked limits to compare beside the clone.

Own checks and views
--------------------

Every own check of each level passed, and every level's views passed:
floorplan, final floorplan, scan shift, four-state reset, clock report,
clock window, stage margins, equivalence (``equiv`` and ``equiv-routed``
on the base, ``eco1-equiv`` and ``eco2-equiv``), ``eco1-clock-held``, and
the views. The clock window inside ``make signoff`` gave the figures of
run record Clock window 1:

.. code-block:: text

   base  fast_1p32V_m40C  axil_clk may arrive at its pin up to 0.164 ns after clk and up to 0.239 ns before it
   eco1  fast_1p32V_m40C  axil_clk may arrive at its pin up to 0.183 ns after clk and up to 0.249 ns before it
   eco2  fast_1p32V_m40C  axil_clk may arrive at its pin up to 0.183 ns after clk and up to 0.249 ns before it

Not run
-------

The release bars (``--release``) and the kit's extra DRC rules were not run
on these layouts. They passed on release 2.0's working build (run records
ECO 9, ECO 10 and DRC extra 1), built from the same RTL statements,
constraints and flow, which run record Sign-off 7 found byte-equal to a
fresh clone's.
