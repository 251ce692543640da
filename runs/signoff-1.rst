Whole sign-off of the routed base
=================================

The first whole sign-off of the routed and streamed layout (route-4) ran on
commit ``102d091`` and failed on three checks, each a missing entry of the
sign-off configuration rather than a fault of the layout:

.. code-block:: text

   FAIL  structure   latch scan_lockup_5 not listed; unread inputs s_axil_araddr[1:0], s_axil_awaddr[1:0]
   FAIL  crossings   static/scan_in*: the entry matches no crossing
   FAIL  record      runs/signoff.csv has no row for dewberry

The lockup latch of chain 5 and the two ignored address bits of each
AXI4-Lite address are now listed under ``[[allow]]`` with their reasons.
The static entry for the chain inputs was left from the early run, which
does not judge crossings, and was removed. The run was then repeated with
``--record`` on the same layout (commit ``29f03eb`` with the configuration
change), which wrote runs/signoff.csv:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   figures: bench_pass_cycles=1088 synth_cells=59511 cell_area_um2=1.2144e+06 power_mw=112.84
            setup_slack_ns=0.29887 hold_slack_ns=0.05272
   SIGNOFF PASS dewberry: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func, slow 1.08 V 125 C
     - 0.299
     - 0.216
   * - func, typical 1.20 V 25 C
     - 1.738
     - 0.116
   * - func, fast 1.32 V -40 C
     - 2.328
     - 0.053
   * - shift, slow
     - 17.957
     - 0.216
   * - shift, fast
     - 19.063
     - 0.053

Other figures of the run: 74,412 placed cells, utilization 51.7% of the
core with macros, 112.8 mW on the workload, static IR drop 0.16% (1.9 mV)
fed from the TopMetal1 pins, clock slew at the registers 56 ps at typical,
port skew 0.103 ns.

What the run does not cover
---------------------------

The kit's extra DRC rules were left out (``[decks] extra_rules = false``),
which sign-off allows above 10,000 cells. The equivalence with the RTL rests
partly on random cycles: 706 of 32,471 compare points (multiplier bits of
the correlators) were not proved. The project's own clock report fails: the
mean insertion of ``clk`` is 3.32 ns at the slow corner and that of
``axil_clk`` 0.50 ns, a gap of 2.96 ns against 0.3625 ns. The own margin
check passes (lane weight 1.050 ns, posterior add 1.987 ns).
