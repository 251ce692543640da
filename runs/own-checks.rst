Own checks on bad inputs
========================

Each of the project's own checks was run once on an input made wrong on
purpose, in a scratch folder under ``build/``, to show that it fails. The
commands below repeat each case.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Floorplan (``scripts/check_floorplan.py``)
     - the placed DEF with ``s_axis_tdata[0]`` moved to the south edge; also
       a wire through the keep-out, an estimate store in R0 and a lockup
       latch on the wrong clock
     - ``check: FAIL pin s_axis_tdata[0] is on the south edge, not west``,
       exit 1. ``make ci`` repeats the moved pin on every landing
   * - Scan shift (``make scan-shift``)
     - the stitched netlist with one scan input swapped
       (``scripts/swap_scan_inputs.py ... 3 100``)
     - ``chain 3, shift 2392: scan_out 1, expected 0``, then
       ``SCAN SHIFT FAIL``
   * - Four-state reset (``make xcheck-rtl``)
     - an RTL copy without the reset of ``out_last_q`` in the egress
     - ``m_axis_tlast`` is x from cycle 7, ``XCHECK FAIL``
   * - Latency and register lags (``make latency-check``)
     - the stated figures one cycle off, and reads checked against the
       value one edge late (``make latency-check-fails``)
     - 19 figure misses (``latency: FAIL ... stated ...``) and two read
       misses, then ``LATENCY FAIL``. ``make ci`` repeats it on every landing
   * - Clock window (``make clock-window``)
     - the base at the fast corner with ``axil_clk`` given 1.0 ns of source
       latency (``make clock-window-fails``)
     - hold -0.836 ns from ``clk`` into ``axil_clk``, then ``window: FAIL the
       clocks as constrained lie outside the window at fast_1p32V_m40C``,
       exit 1 (runs/window-1.rst)
   * - Stage margins (``scripts/margin_check.tcl``)
     - the final layout timed with a copy of the functional constraints at
       6.0 ns
     - ``weight FAIL -0.200 ns, needed 0.8 ns`` and ``posterior_add FAIL
       0.737 ns, needed 1.5 ns``
   * - Clock report (``make clock-report``)
     - the routed base itself
     - ``FAIL mean insertion gap above 0.362 ns`` at 2.963 ns, which stands
       as a pending item
   * - GDS layers (``scripts/check_gds_layers.py``, part of
       ``make check-floorplan-final``)
     - the final GDS with a 10 x 60 um box added on TopMetal2
       (``make check-gds-layers-fails``)
     - ``check: FAIL TopMetal2 (134/0) shape at 100.00 100.00 um``, exit 1
   * - Views at a top level (``scripts/check_views.py``, part of
       ``make views``)
     - the abstract with the pin ``s_axis_tdata[0]`` moved to Metal2
       (``make views-check-fails``)
     - ``views: FAIL pin s_axis_tdata[0] on Metal2, the west edge takes
       Metal3``, exit 1. A first form of the check, with ideal clocks at
       the top, failed the base's real views by -0.97 ns setup and -1.58 ns
       hold, because the model's clock tree delay was then left out; the
       top's clocks are now propagated
   * - ECO 1's held clock wires (``make eco1-clock-held``,
       ``scripts/clock_shift.py --require-held``)
     - ECO 1's DEF with one wire of ``clknet_0_clk`` moved by two tracks
       (``make eco1-clock-held-fails``); also release 2.0's first ECO 1
       (commit ``e0fcf74``), whose router moved clock wires
     - ``rewired clknet_0_clk`` and ``clock wires held: no, 1 clock nets
       changed or lost wiring``, exit 1; on the first ECO 1, 25 clock nets
       rewired and 15 with new sinks that lost start wires, "clock wires
       held: no, 40 clock nets changed or lost wiring", exit 1 (run record
       ECO 9)
   * - Equivalence of the routed netlist with the netlist before layout
       (``make equiv-routed``, ``make ecoN-equiv-routed``)
     - the base's routed netlist with the drivers of ``m_axis_tdata[2]``
       and ``[3]`` swapped, against the scan-stitched netlist
       (``make equiv-routed-fails``)
     - the job names ``m_axis_tdata[2]`` as differing under a register
       pairing that it guessed, gives no proof (exit 2), and
       ``tools/equiv.sh`` fails, 59 s. On ECO 1's routed netlist with the
       same swap, and with one NAND2 of ``u_combiner`` made a NOR2, the job
       ended without an answer and failed too (runs/equiv-3.rst)
   * - ECO sources (``scripts/eco_sources.py``)
     - ECO 1's RTL patch with one context line changed
       (``make ci-eco-patch-fails``)
     - ``eco: ... rtl.patch does not apply``, exit 1. ``make ci`` repeats it
       on every landing
   * - ECO endpoint check (``scripts/eco_patch.py --check``)
     - the base's routed netlist checked against the ECO 1 synthesized
       netlist, which it does not implement
     - ``eco_patch: check: 22962 endpoints, 52 missing, 0 extra, 713
       differ``, exit 1
   * - ECO sweep of dead gates (``flow/eco_steps.tcl``)
     - the ECO 1 stage on base 1.1 with the output of
       ``spare_lane00_nand2_1_0`` put among the nets that lost their loads
       (``make eco1-sweep-fails``)
     - ``the sweep reached spare cell spare_lane00_nand2_1_0, which must
       stay in place unconnected``, the stage stops
   * - Frozen table (``scripts/frozen_table.py``)
     - a change list that removes ``spare_lane00_nand2_1_0``
     - ``frozen: spare cells changed by the stage:
       spare_lane00_nand2_1_0``, exit 1
   * - Splice of the ECO 2 route (``scripts/def_hold.py splice``)
     - a routed copy in which ten changed nets, the outputs of the
       bypassed hold delay cells with one pin left each, had no wires
     - ``def_hold: changed nets left unrouted: net16670 ...``, exit 1.
       Nets with fewer than two pins were then allowed to stay unrouted
   * - LLR patch cases (``make eco2-patch-cases-fails``)
     - the mapped patch with the gate that drives ``post_i[1]`` turned
       from NOR into NAND
     - 12,465 mismatches, exit 1. ``make ci`` repeats it on every landing
   * - ECO 2 second proof step (``make eco2-equiv-routed-fails``)
     - the routed ECO 2 netlist with the drivers of ``m_axis_tdata[2]`` and
       ``[3]`` swapped
     - the job ends without an answer (exit 2), which fails the step
   * - LLR patch proof (``make eco2-equiv-patch-fails``)
     - the ECO 1 netlist with the patch and the same changed gate
     - the equivalence job names ``A_DIN[1]`` of both SRAMs and ends
       without an answer (exit 2) after 608 s, which fails the step

To repeat the margin case:

.. code-block:: sh

   sed 's/-period 7.25/-period 6.0/; s/-period 14.5/-period 12.0/' \
       constraints/dewberry_func.sdc > build/faults/func_6ns.sdc
   cp constraints/dewberry_ports.tcl build/faults/
   make margin-check SDC=build/faults/func_6ns.sdc

Every check also fails when it cannot run: a missing DEF, chain list,
parasitics file, view or simulator ends it with a failure message and a
non-zero exit, never with a pass.
