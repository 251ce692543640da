ECO 10: ECO 2 on the ECO 1 with held clock wires, metal-only
============================================================

ECO 2 (the LLR format) was wired again from the spare cells, on the ECO 1
of run record ECO 9, as a metal-only change by release 1.1's rules (run
record ECO 4), with the same stage and patch as run record ECO 8. ``make
eco2`` built it at commit ``9590363`` on 2026-12-27 in 1,944 s, in three
route rounds.

The stage
---------

.. code-block:: text

   flow: 136 patch gates, 2 split buffers, 15 buffers on long wires and 1 for slew, from spare cells
   flow: wired: setup 0.164 ns at the slow corner, hold 0.026 ns at the fast corner
   flow: 323 changed nets to route, written with the patched design
   flow: 121 router violations, 1 antenna violations on the changed nets
   flow: 109 router violations, 1 antenna violations on the changed nets
   flow: 108 router violations, 1 antenna violations on the changed nets
   flow: 1 antenna violations, bridged with metal
   flow: last route pass: 0 router violations, 0 antenna violations, 1 bridged, 4 changed nets mended, 11 held nets moved
   flow: after: setup 0.126 ns at the slow corner, hold 0.044 ns at the fast corner

The patch, its spares and the buffer for slew are those of run record ECO
8; ``runs/spares/eco2.csv``, written again from this layout, is unchanged
(154 spares used). The route took three rounds where ECO 8 took two, each
ending at about 110 markers between changed nets and the pins of unused
spares, and the last pass on the whole design mended them. It moved 11
held nets (ECO 8: 5), three of them clock nets (``clknet_3_2_0__03118_`` of
the core reset tree, ``clknet_5_0_0_clk`` and ``clknet_6_1_0_clk``): ECO 2's
rules hold no clock wires, and R4 is ECO 1's alone.

Masks
-----

The wiring statements of the ECO 1 and ECO 2 DEF files were compared (a
count run by hand, not committed): changes on Metal1 (577 statements),
Metal2 (2,548), Metal3 (1,713), Metal4 (423) and Metal5 (48), and on Via1
to Via4; none on the top layers. Sign-off's frozen check holds the base
layers, the clock tree's cells, ports, pins, outline and the four top
masks.

Sign-off
--------

The record run (build folder ``record22_eco2``) gave SIGNOFF PASS with 30
checks passed, among them the goals of no cell added, moved or resized and
the power goal of 90 mW:

.. code-block:: text

   figures: ... power_mw=89.109 ... setup_slack_ns=0.032167 hold_slack_ns=0.035194 ...
   SIGNOFF PASS dewberry_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 2 of ECO 8
     - ECO 1 (start)
     - ECO 2
   * - Setup, ``func``, slow (ns)
     - +0.077
     - +0.115
     - +0.032
   * - Hold, both modes, fast (ns)
     - +0.035
     - +0.035
     - +0.035
   * - Worst recovery, slow (ns)
     - +2.666
     - +2.593
     - +2.593
   * - Static IR drop, VDD (%)
     - 0.14
     - 0.15
     - 0.15
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - Workload power (mW)
     - 88.94
     - 89.06
     - 89.11

The worst setup path is the one of run record ECO 8: from
``u_combiner.noise_scale_q[0]``, whose output the patch taps, into
``product_low_q_q[22]``. It lost 45 ps against ECO 8 (+0.032 against
+0.077 ns) and stays above release 1.1's ECO levels (+0.016 ns), the floor
that the release keeps. The route of the tap differs from ECO 8's; the
path was not analysed further.

The release bars (``--release``, build folder ``release22_eco2``) passed with
the record compared: SIGNOFF PASS, 31 checks.

Own checks on the same layout, each passed: floorplan of the final
layout, scan shift through all 8 chains, four-state reset of RTL and
netlist, clock report at three corners (``clk`` spread 0.601, 0.374 and
0.270 ns, ``axil_clk`` 0.254 ns, gap 0.112 ns at the slow corner), stage
margins (lane weight 0.862 ns, posterior add 1.449 ns after the patch
spent the reserve), ``make eco2-equiv`` in its three steps (synthesized
netlist against the ECO 2 RTL, patched netlist against it, routed netlist
against the patched one: all proved) and the views.

Bad inputs of the proof steps were not run again on this layout; they ran
on ECO 8's (run record ECO 8).
