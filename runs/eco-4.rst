ECO 4: ECO 2 as a metal-only change from spare cells
====================================================

ECO 2 (LLR format) was made on the routed ECO 1 of release 1.1 from the
spare cells of the base, with no cell added, moved or resized. ``make eco2``
built it at commit ``ad40114`` on 2026-12-26 in about 8 to 11 minutes, most
of it in two rounds of the router on the changed nets.

.. code-block:: text

   flow: 136 patch gates, 2 split buffers and 18 buffers on long wires, from spare cells
   flow: posterior_add stage slack 3.280 ns with the functional constraints, 4.5 ns needed
   flow: 324 changed nets to route, written with the patched design
   def_hold: 12 held nets in the way of the changed nets join them
   flow: last route pass: 0 router violations, 0 antenna violations, 0 bridged, 5 changed nets mended, 4 held nets moved
   flow: posterior_add stage slack 1.502 ns with the functional constraints, 4.5 ns needed

Patch
-----

The patch adds the rounding carry to the value that ECO 1 writes to the
posterior SRAMs and saturates the sum (eco/README.rst, section ECO 2 on
spare cells). Synthesis mapped it onto the data path spare types under a
bound of 1.5 ns from every input to every output: 136 gates, against the
specification's estimate of about 60. Without the bound it takes 118 gates,
59 a half, but 20 gates deep, which the first trial showed too slow (run
record Spares 1). The ECO 1 synthesized netlist with the patch is proved
EQUIVALENT to the ECO 2 RTL (``make eco2-equiv-patch``), and the bench of
the mapped patch passes its 40,083 cases (``make eco2-patch-cases``).

Spare cells used
----------------

.. list-table::
   :header-rows: 1

   * - Type
     - Used
   * - a21oi_1, nand3_1, nor3_1, nor2_1
     - 22, 21, 16, 13
   * - nand2b_1, nand2_1, o21ai_1
     - 11, 10, 10
   * - xor2_1, xnor2_1, a22oi_1
     - 6, 6, 6
   * - or2_1, inv_1, and2_1, nor2b_1
     - 5, 5, 3, 2
   * - buf_4, buf_2
     - 12, 8

The 156 cells came from 15 islands: combiner6 (28), scaler3 (24),
combiner11 (20), combiner9 (16), scaler2 (13), scaler0 (12), combiner7 and
combiner8 (11 each), combiner10 (7), combiner1 (5), scaler1 (4), combiner5
(2), and one each from combiner0, combiner2 and sequencer0, a buffer.
``runs/spares/eco2.csv`` lists them; 1,492 spares stay free and no spare
moved.

The stage gives each patch gate the nearest free spare of its type to the
median of its connections, in rounds that move a gate's point to its
neighbours' spares. It splits an output over the fanout limit of 8 with a
spare buffer, puts a spare buffer beside any driver whose new loads lie
over 150 um away, and hands the new loads of a start net that is already
full to a spare buffer on a branch of its buffer tree. It takes over the
loads of the net nearest each SRAM data pin that a hold delay cell drives,
for both posterior SRAMs, so that the patch's own delay replaces the hold
margin of those cells, which stay in place unloaded.

Nets and masks
--------------

The changed nets are routed in a copy of the design in which every other
signal net within 100 um of their cells is a special net, so that the
router cannot move its wires (scripts/def_hold.py). The first round ran
into 12 held nets at the pins of used spares; those were freed and routed
with the changed nets in the second round. The changed nets' wiring is
spliced back into the patched design, and a last pass of the router on the
whole design mended 5 markers between spliced and held wires, which moved
4 held nets. In all, 324 changed nets and 16 others were rerouted.

The masks that change are Metal1 to Metal5 and Via1 to Via4, which carry
the changed nets' wires; a count of the routed shapes of both layouts found
each of them changed and no other. The base layers (every cell, its place
and the fill) and TopVia1, TopMetal1, TopVia2 and TopMetal2 stay as in ECO
1, which the sign-off's frozen check holds (``keep`` base layers, clock
tree, ports, pins, pin order and outline, and ``layers`` for the four top
masks), with the goals of no cell added, moved or resized.

Timing
------

The record run (build folder ``record_eco2``) gave SIGNOFF PASS with 30
checks passed, the goals of no cell added, moved or resized among them,
and the own checks passed on the same database.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1 (start)
     - ECO 2
   * - Setup, ``func``, slow (ns)
     - +0.016
     - +0.016
   * - Hold, ``func``, fast (ns)
     - +0.036
     - +0.036
   * - Posterior add stage slack, sign-off parasitics (ns)
     - 4.543
     - 1.267
   * - Posterior add stage slack, the stage's extraction (ns)
     - 4.570
     - 1.499
   * - Lane weight stage slack (ns)
     - 0.951
     - 0.951
   * - Clock spread ``clk`` and ``axil_clk``, slow (ns)
     - 0.499 and 0.299
     - 0.499 and 0.299
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - Nets rerouted against ECO 1 (sign-off ``frozen``)
     - 
     - 342
   * - Power on the workload (mW)
     - 112.3
     - 112.3

The worst setup and hold paths are those of ECO 1. The patch costs the
posterior add stage 3.28 ns at sign-off, against 1.807 ns for the
all-layer ECO 2 of release 1.0, and the 4.5 ns that base 1.1 keeps leaves
1.267 ns. Its worst path runs from ``u_combiner.tag_write_q[2]`` through
the adders and the patch into ``u_posterior1`` ``A_DIN[9]``.

Equivalence
-----------

``make eco2-equiv`` proved the routed netlist against the ECO 2 RTL in two
steps of the equivalence job, together in under a minute: the ECO 1
synthesized netlist with the mapped patch against the RTL
(``eco2-equiv-patch``), then the routed netlist against that netlist
(``eco2-equiv-routed``), both EQUIVALENT with ``scan_en`` held at 0. The
sign-off's ``equiv`` check compares the routed netlist with the same
patched netlist (its ``files.synth``) and passed, and its ``rtl`` check
passed with 704 of 32,549 compare points on random cycles, the lane
multipliers' product bits. The second step was run once on the routed
netlist with the drivers of ``m_axis_tdata[2]`` and ``[3]`` swapped
(``make eco2-equiv-routed-fails``): the job ended without an answer
(exit 2, no relation between the registers found), which fails the step,
rather than with a reported difference.

Not run on this level: the kit's extra DRC rules (run on the cumulative GDS
at release, run record DRC extra), and hold at the SRAM data pins with the
delay cells bypassed other than through sign-off's hold check, which covers
every path.
