ECO 3: ECO 1 made again on base 1.1
====================================

ECO 1 (beam exclusion) was made again on route-7, the base of release 1.1,
with the RTL and patch of release 1.0 and two fixes of the stage found by
reading release 1.0's layouts (design review rows 31 and 32). The change is
an all-layer one as before: new cells take free sites, and every spare cell
is left as it was. ``make eco1`` built it at commit ``ad40114`` on
2026-12-26 in about 70 s, with the base's sign-off parasitics of run
route-7 as the start's timing.

.. code-block:: text

   flow: 24 tapped nets within 1.0 ns of the worst functional slack 0.162 ns
   flow: 27 isolation buffers
   flow: 990 nets to route, 27 of them on their own wires
   flow: timing round 2 on the routed wires
   eco_patch: check: 22962 endpoints, 0 missing, 0 extra, 0 differ, 112 of spare flops left out

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run record ECO 1)
     - Release 1.1
   * - Cells added, removed, resized, moved
     - 643, 252, 0, 0
     - 592, 247, 0, 0
   * - New registers
     - 26
     - 26
   * - Isolation buffers
     - none
     - 27
   * - Nets rerouted, nets whose wiring changed
     - 1,085, 1,316
     - 990, 1,263
   * - Spare cells moved, connected or swept
     - no spares
     - none (``runs/spares/eco1.csv`` equals the base's map in every row)

Taps on critical nets (row 31)
------------------------------

Release 1.0 cost 0.215 ns on the unchanged path from ``u_lane1.tag_beam[32]``
to ``u_lane1.u_update.step[12]``, because the copied cones loaded nets of
that path and their wires were routed anew. On base 1.1 a first run with a
0.5 ns window still lost 0.2 ns on the same paths, from the new branch of
each tapped net and the new route of the whole net. A second run, with
those taps isolated, lost 2.2 ns from ``u_sequencer.entry_q[6]`` to
``u_sequencer.block_noise_scale_q[7]``, whose enable tree took new loads
700 um away on its ``buf_1`` branches. The stage now takes a start net
within 1.0 ns of the worst functional slack, or one whose nearest pin lies
more than 40 um from the new loads, through a ``sg13g2_buf_1`` of its own
beside that pin, and the tapped net keeps its wires: the router adds the
buffer's branch to them.

The five worst unchanged setup paths, which run through start cells alone,
on the stage's own extraction at the slow corner before and after the
change:

.. list-table::
   :header-rows: 1

   * - Before (ns)
     - After (ns)
     - Path
   * - 0.162
     - 0.139
     - ``u_sample_buffer.u_bank1_sram0.u_macro/A_DOUT[57]`` to
       ``u_sample_buffer.capture_q[313]``
   * - 0.269
     - 0.269
     - ``u_lane1.u_correlator.a1_q[3][24]`` to
       ``u_lane1.u_update.cross_high[17]``
   * - 0.276
     - 0.276
     - ``u_lane1.segment_length[2]`` to
       ``u_lane1.u_correlator.a1_q[3][25]``
   * - 0.280
     - 0.286
     - ``u_sample_buffer.u_bank0_sram1.u_macro/A_DOUT[9]`` to
       ``u_sample_buffer.capture_q[73]``
   * - 0.296
     - 0.296
     - ``u_lane1.u_correlator.a1_q[3][24]`` to
       ``u_lane1.u_update.cross_high[18]``

The worst lost 23 ps at an SRAM read, whose path holds no tapped net; the
others kept their slack within 6 ps. The reports are
``build/eco1/reports/before_extracted_unchanged.txt`` and
``after_unchanged.txt``.

Changed paths against sign-off
------------------------------

The first sign-off of this ECO 1 failed on a changed path: from
``u_lane3.u_store.load_word[50]`` to
``u_lane3.u_hold.g_beam[3].word_gain_i[7]`` it met by 0.24 ns on the stage's
extraction and missed by 0.175 ns at sign-off, whose slow corner takes 1.12
times the extraction's capacitance, and two new flops of lane 3 broke the
slew limit on a branch of ``scan_en``, which case analysis holds so the
repair had left it. The stage's rounds on the routed wires now raise the
late capacitance by 12%, repair setup to 0.25 ns, and repair the branches of
case-held ports too. The path then met by 0.49 ns on the stage's
extraction.

New flops on the clock leaves (row 32)
--------------------------------------

Release 1.0 hung seven of the eight threshold flops of the register file
on the lockup latch's leaf, the only register file leaf with room. Base 1.1
builds leaves of 6 sinks, and a new flop joins the nearest leaf with room
that clocks no lockup latch. The eight ``beam_threshold_q`` flops now sit on
four register file leaves (``clknet_leaf_16``, ``17``, ``18`` and
``20_axil_clk``) within 35 um of their leaf buffers, and the sequencer's
ten threshold flops on seven ``clk`` leaves within 90 um.

The clock report on each level's sign-off parasitics gives each clock's
spread before and after (ns):

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - Release 1.0 base, ECO 1
     - Release 1.1 base, ECO 1
   * - ``clk``, slow
     - 0.546, 0.634
     - 0.475, 0.499
   * - ``axil_clk``, slow
     - 0.184, 0.340
     - 0.276, 0.299
   * - ``clk``, typical
     - not recorded
     - 0.328, 0.350
   * - ``axil_clk``, typical
     - not recorded
     - 0.173, 0.187
   * - ``clk``, fast
     - not recorded
     - 0.250, 0.272
   * - ``axil_clk``, fast
     - not recorded
     - 0.118, 0.127
   * - Mean insertion gap, slow
     - 0.051, 0.056
     - 0.062, 0.070

The ``axil_clk`` spread now grows by 23 ps, against 156 ps in release 1.0.

Sign-off
--------

The record run (build folder ``record_eco1``) gave SIGNOFF PASS with 30
checks passed: setup +0.016 ns and hold +0.036 ns, cells added 592,
removed 247, resized 0, moved 0. Every own check passed: floorplan, scan
shift through all 8 chains, four-state reset on RTL and netlist, clock
report, stage margins (lane weight 0.951 ns, whose reserve ECO 1 spends,
and posterior add 4.543 ns of the 4.5 ns kept), and ``make eco1-equiv``.

Setup is thin: 16 ps, on the read of ``u_sample_buffer.u_bank1_sram0``
into ``capture_q[313]``, which had 42 ps on the base. No wire of that path
changed. The SRAM's clock arrives 45 ps later after the change and the
capture register's 18 ps later, which costs 27 ps. ECO 1 adds 18 flops to
``clk`` leaves, and the router moves clock wires beside the nets it
reroutes, so arrivals shift by tens of picoseconds where no cell changed.
The stage does not hold the clock wires; that is left open.

What was not run: the stage's sweep guard on a real swept spare, which no
input of this change produces; ``make eco1-sweep-fails`` shows it on a
probe (run record Own checks).
