Whole sign-off of route-5
=========================

Route-5 (commit ``8232966``) shortened the ``clk`` tree and balanced
``axil_clk`` to it, because the own clock report had failed on a gap of
2.96 ns between the two trees' mean insertion (runs/route-5.rst). The whole
sign-off then ran through ``make signoff`` with ``--record``, followed by
the project's own checks:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  gatesim      24 of 24 items passed
   figures: bench_pass_cycles=1088 synth_cells=59511 cell_area_um2=1.2033e+06 power_mw=111.89
            setup_slack_ns=0.30338 hold_slack_ns=0.015141
   SIGNOFF PASS dewberry: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check: floorplan and scan targets met             (placed and routed layouts)
   SCAN SHIFT PASS
   XCHECK PASS                                       (RTL and synthesized netlist)
   mean insertion gap 0.054 ns                       (slow; 0.089 typical, 0.086 fast)
   weight         PASS   1.253 ns, needed 0.8 ns
   posterior_add  PASS   1.910 ns, needed 1.5 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-4
     - Route-5
   * - Setup, ``func`` slow (ns)
     - 0.299
     - 0.303
   * - Hold, ``func`` fast (ns)
     - 0.053
     - 0.015
   * - Hold, ``func`` slow (ns)
     - 0.216
     - 0.130
   * - ``clk`` mean insertion, slow (ns)
     - 3.486
     - 2.090
   * - ``axil_clk`` mean insertion, slow (ns)
     - 0.523
     - 2.036
   * - ``clk`` spread, slow (ns)
     - 0.556
     - 0.497
   * - Placed cells
     - 74,412
     - 73,440
   * - Power on the workload (mW)
     - 112.8
     - 111.9
   * - Static IR drop
     - 0.16%
     - 0.17%

The hold slack at the fast corner fell to 15 ps. Its worst path runs from
the input ``s_axil_wdata[5]`` into its pin register: the input budget counts
from the mean arrival of the now longer ``axil_clk`` tree, and the 5% early
and late derates on that tree take about 0.08 ns of the margin. It meets the
limit, with little to spare.

Rebuilt from a clean checkout
-----------------------------

``make signoff`` was then run on a fresh clone of commit ``5be68ba`` (the
sign-off commit with the views added to ``make signoff``), with an empty
home folder and an empty build folder. Synthesis and the layout took
2 minutes, the whole run 17 minutes. It gave the same figures to the last
digit (``record`` 16 of 16 passed against runs/signoff.csv), SIGNOFF PASS,
and every own check passed. The clone had no locked limits beside it, so
``lock`` was not applicable there.

The release bars (``signoff run signoff/dewberry.toml --release``) were run
on the same layout and also gave SIGNOFF PASS, with 30 checks passed and
the note that the kit's extra DRC rules are left out of a release of over
10,000 cells.

What the run does not cover
---------------------------

The kit's extra DRC rules were left out, as sign-off allows above 10,000
cells. The equivalence with the RTL rests partly on random cycles for the
correlator multiplier bits, as in signoff-1.
