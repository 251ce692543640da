Sign-off 7: release 2.0 with ECO 1's clock wires held, from a fresh clone
=========================================================================

``make signoff`` ran on a fresh clone of commit ``5b4511a`` on 2026-12-27,
in one call, with an empty home folder (``env -i`` with ``PATH``,
``HOME=/nonexistent``, ``PDK_ROOT`` and ``FLOW_HOME``) and the clone's own
``build/`` folder, a link to an empty folder outside the checkout. It
passed through in 144 minutes 44 seconds, with no error from make. Other
runs of this session (the release runs of ECO 1 and ECO 2, the kit's extra
DRC rules and the ECO 2 own checks) ran beside it.

Layouts
-------

The DEF files and routed netlists of all three levels are byte-equal to
the working build's (``cmp``); the GDS files differ only in the dates of
their library and cell records (1,944 bytes of the ECO 1 GDS, all in date
fields, same size). The ECO 1 stage timed its start on the base sign-off
parasitics of the clone's own run, as the working build's recorded stage
did (run record ECO 9), and kept every clock wire:

.. code-block:: text

   flow: timing the start on the parasitics in build/signoff_full/parasitics
   flow: clock nets: 2969 with the start's wiring, 16 grown by new branches alone, 0 changed
   flow: eco1 took 90 s and 2297 MB
   flow: eco2 took 1837 s in 3 route rounds

Base
----

.. code-block:: text

   PASS  record       16 of 16 items passed
   figures: ... synth_cells=65416 ... power_mw=88.488 ... setup_slack_ns=0.11475 hold_slack_ns=0.031769 ...
   SIGNOFF PASS dewberry: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Own checks: floorplan, final floorplan, scan shift, four-state reset, clock
report (``clk`` spread 0.594 ns, gap 0.083 ns, slow), stage margins (lane
weight 0.890 ns), ``equiv`` and ``equiv-routed`` (proved) and the views;
all passed.

ECO 1
-----

.. code-block:: text

   PASS  record       16 of 16 items passed
   figures: ... synth_cells=65804 ... power_mw=89.055 ... setup_slack_ns=0.11502 hold_slack_ns=0.035051 ...
   SIGNOFF PASS dewberry_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Own checks: final floorplan, scan shift, four-state reset, clock report
(``clk`` spread 0.605 ns, gap 0.112 ns, slow), stage margins (lane weight
0.862 ns), ``make eco1-clock-held`` ("clock wires held: yes"; shift at the
old sinks of the leaves with new flops 12 to 112 ps, at every shared pin
median 18 ps), ``make eco1-equiv`` (both steps proved) and the views; all
passed.

ECO 2
-----

.. code-block:: text

   PASS  record       16 of 16 items passed
   figures: ... synth_cells=65940 ... power_mw=89.109 ... setup_slack_ns=0.032167 hold_slack_ns=0.035194 ...
   SIGNOFF PASS dewberry_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

Own checks: final floorplan, scan shift, four-state reset, clock report
(``clk`` spread 0.601 ns, gap 0.112 ns, slow), stage margins (lane weight
0.862 ns, posterior add 1.449 ns), ``make eco2-equiv`` (three steps, each
proved) and the views; all passed.

The ``lock`` check had nothing to compare in the clone, as in run record
Sign-off 6: the lock is compared in the working build's runs.
