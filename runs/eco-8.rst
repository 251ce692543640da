ECO 8: ECO 2 on release 2.0, metal-only from the spare cells
============================================================

ECO 2 (the LLR format) was wired from the spare cells of ECO 1 on route-9
(run record ECO 7) as a metal-only change, by release 1.1's rules (run
record ECO 4): the patch is mapped onto the spare cell types, every cell,
place and base layer stays, and the changed nets are routed with every
other nearby net held. ``make eco2`` built it at commit ``878f0f0`` on
2026-12-26 in 1,112 s, in two route rounds.

First attempt: slew at two SRAM data pins
-----------------------------------------

The first build, at ``d08bbdb``, ran the same stage (1,500 s in three
route rounds) and its record run failed one check:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_combiner.u_posterior0.u_macro/A_DIN[30] 1.233 ns (at most 0.5952)

The sign bit of the patch's q half, ``eco2_patch_net_sign_q``, comes from
an ``xnor2_1`` spare. It took over the loads of start nets that fed the
posterior SRAM's upper data bits, which repair inverters (``inv_4`` and
``inv_8``) had driven: two SRAM data pins and repair buffers, a ``buf_8``
among them. An SRAM data
pin allows 0.595 ns of slew at the slow corner, less than a cell pin. The
stage's own limit report after routing had shown the same two pins
(1.16 ns), and the stage had no rule for them. It now times the wired
patch on the placement estimate and gives every load of a patch net that
misses a slew limit to the nearest free spare buffer (``flow/eco_spares.tcl``,
design review row 60). A trial of the stage before routing found that one
net and buffered it from the same combiner island:

.. code-block:: text

   flow: eco2_patch_net_sign_q drives 8 loads through spare_combiner8_buf_4_0, as a load missed its slew limit
   flow: 136 patch gates, 2 split buffers, 15 buffers on long wires and 1 for slew, from spare cells

That first build's record run also wrote its figures into
``runs/signoff.csv`` although it failed; the record run of the second build
wrote them again.

The stage
---------

.. code-block:: text

   flow: 136 patch gates, 2 split buffers, 15 buffers on long wires and 1 for slew, from spare cells
   flow: wired: setup 0.164 ns at the slow corner, hold 0.026 ns at the fast corner
   flow: 323 changed nets to route, written with the patched design
   flow: 120 router violations, 1 antenna violations on the changed nets
   flow: 108 router violations, 1 antenna violations on the changed nets
   flow: 1 antenna violations, bridged with metal
   flow: last route pass: 0 router violations, 0 antenna violations, 1 bridged, 3 changed nets mended, 5 held nets moved
   flow: after: setup 0.149 ns at the slow corner, hold 0.044 ns at the fast corner

Each route round ended with about 110 markers, most of them Metal1
spacing between a changed net and a fixed shape with no net (the pins of
unused spare cells beside the used ones), which the router does not give
up in its own rounds; the first round gave 11 held nets in the way to the
second. The last pass of the router on the whole design, with the changed
nets' wiring spliced in, mended them and moved 5 held nets, one of them a
branch of the core reset tree (``clknet_3_2_0__03118_``).

154 spares are used: 136 gates and 18 buffers (13 ``buf_4``, 5
``buf_2``), from 16 islands, the most from combiner6 (26), scaler3 (22),
combiner11 (20), scaler2 (15) and combiner5 (14); ``runs/spares/eco2.csv``
lists them. The stage's gates by type: ``a21oi_1`` 22, ``nand3_1`` 21,
``nor3_1`` 16, ``nor2_1`` 13, ``nand2b_1`` 11, ``o21ai_1`` 10,
``nand2_1`` 10, ``xor2_1``, ``xnor2_1`` and ``a22oi_1`` 6 each, ``or2_1``
and ``inv_1`` 5 each, ``and2_1`` 3, ``nor2b_1`` 2.

Masks
-----

The wiring statements of the ECO 1 and ECO 2 DEF files were compared layer
by layer (a count of changed statements, run by hand): changes on Metal1
to Metal5 and on Via1 to Via4, none on TopVia1, TopMetal1, TopVia2 or
TopMetal2. Sign-off's frozen check holds the base layers (every cell, its
place and the fill), the clock tree, ports, pins and outline, and the
four top masks (``layers``).

Sign-off
--------

The record run (build folder ``record21_eco2``) gave SIGNOFF PASS with 30
checks passed, among them the goals of no cell added, moved or resized and
the power goal of 90 mW. A first start of this run stopped when the disk
filled (``ir``, ``power`` and ``drc`` could not write their files) and was
run again whole.

.. code-block:: text

   figures: ... power_mw=88.935 ... setup_slack_ns=0.076835 hold_slack_ns=0.035456 ...
   SIGNOFF PASS dewberry_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1 (start)
     - ECO 2
   * - Setup, ``func``, slow (ns)
     - +0.115
     - +0.077
   * - Hold, both modes, fast (ns)
     - +0.035
     - +0.035
   * - Worst recovery, slow (ns)
     - +2.666
     - +2.666
   * - Posterior add stage slack, sign-off parasitics (ns)
     - 4.591
     - 1.431
   * - Lane weight stage slack (ns)
     - 0.886
     - 0.886
   * - Clock spread ``clk`` and ``axil_clk``, slow (ns)
     - 0.577 and 0.246
     - 0.577 and 0.246
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - Nets rerouted against ECO 1 (sign-off ``frozen``)
     -
     - 340
   * - Workload power (mW)
     - 88.88
     - 88.94

The worst setup path is new: from ``u_combiner.noise_scale_q[0]`` through
the product of the noise scale into ``product_low_q_q[22]`` (+0.077 ns). The
patch taps that register's output, which now drives 98 fF from a
``sdfrbpq_1`` with 0.62 ns of slew. It stays above release 1.1's ECO
levels (+0.016 ns). The patch costs the posterior add stage 3.16 ns of the
4.5 ns that the base keeps (release 1.1: 3.28 ns). Hold is ECO 1's.

Own checks on the same layout: floorplan of the final layout, scan shift
through all 8 chains, four-state reset of RTL and netlist, clock report at
three corners (the same arrivals as ECO 1's), stage margins and the views.
All passed.

Equivalence
-----------

``make eco2-equiv`` proves the routed netlist against the ECO 2 RTL in three
steps of the equivalence job, each with the same claim (mode replace,
registers free, ``scan_en`` held at 0), so that they chain:

.. code-block:: text

   eco2-equiv-synth   ECO 2 synthesized netlist against the ECO 2 RTL, its stages as hints   proved, 43 s
   eco2-equiv-patch   ECO 1 netlist with the mapped patch against that synthesized netlist    proved, 5 s
   eco2-equiv-routed  routed netlist against the patched netlist                             proved

Until this stop the patch step was a single job from the RTL to the patched
netlist, which took 25 s on release 1.1 and does not end on release 2.0:
without hints and with 1,800 s it left 12 compare points undecided
(``_4227_[8]`` to ``[15]`` and 4 more, cones of 1,700 to 2,600 gates), as on
route-8 (run record ECO 6). The ECO 2 synthesis now follows ECO 1's, so its
netlist and the patched one differ only where the patch lies, and the
netlist step ends in seconds. The clone of run record Sign-off 6 ran the
old single job in ``make signoff-eco2``; see there.

Bad inputs, each run once: ``make eco2-equiv-patch-fails`` turns the patch
gate that drives bit 1 of the i half from NOR into NAND; the job names
``A_DIN[1]`` of both posterior SRAMs as differing and ends without a proof
(exit 2), which fails the step. ``make eco2-equiv-routed-fails`` swaps the
drivers of ``m_axis_tdata[2]`` and ``[3]`` in the routed netlist; the job
ends without an answer (exit 2), which fails the step. Sign-off's
``equiv`` check compares the routed netlist with the patched netlist and
passed.
