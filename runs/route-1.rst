Route 1: first layout through GDS
=================================

The first run took the placed block through the clock tree, global and
detailed routing, fill and the GDS merge. It met timing, routed without
router violations or antenna faults, and streamed a GDS with every cell
filled from the kit. The sign-off timing groups (``--only
slack,electrical,clocks``) then failed one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 118 s
           fail port_buffers: 58 ports meet logic with no buffer or pad between:
           axil_rst_n, m_axis_tready, rst_n, s_axil_arready, s_axil_awready and 53 more
   PASS  slack        42 of 42 items passed, 119 s
   PASS  clocks       16 of 16 items passed, 253 s
   figures: period_ns=7.25 setup_slack_ns=0.31369 hold_slack_ns=0.026196

Two changes went in ahead of this run, together. Synthesis and the
equivalence job now read the platform's Liberty and LEF first and the kit's
second, as layout does, and the margins file bounds the lane weight stage
and the posterior add stage for synthesis and layout. On the placed block,
timed with the functional constraints alone, the two stages moved as below.
The two changes were not measured apart.

.. list-table::
   :header-rows: 1

   * - Stage (placement, ns)
     - Needed
     - Before
     - After
   * - Lane weight
     - 0.8
     - 0.31
     - 1.019
   * - Posterior add
     - 1.5
     - 1.32
     - 2.314

The flow had never put buffers on the ports. Synthesis and repair had left a
buffer or a delay cell at most of them, but 58 ports still met logic or a
register directly, among them the outputs that a register drives and also
reads back. Route 2 runs ``buffer_ports`` before the clock tree, and inserts
a buffer by name on ``scan_en``, ``scan_mode`` and ``scan_out``, which case
analysis holds constant in the functional mode, so ``buffer_ports`` skips
them.

The same run showed two things that needed no change. The tree builder put
the SRAM clock pins on the register tree by itself (every ``A_CLK`` arrives
at 2.96 to 3.03 ns, early, at the slow corner, like the capture registers'
2.97 to 3.00 ns), so the SRAM clock pins were not moved by hand. The SRAM
read paths kept 0.30 ns (sample SRAMs), 0.43 ns (estimate stores) and
1.24 ns (posterior SRAMs) after the tree.

Results
-------

Slack is in ns, from the flow's own timing (placement and global route on
estimated wires, the end on extracted wires). The margin columns give the
slack of the lane weight stage and the posterior add stage with the
functional constraints alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
     - Shift hold, fast
     - Weight stage
     - Posterior add
   * - Placement (ideal clocks)
     - -0.413
     - -0.69
     - not timed
     - 1.019
     - 2.314
   * - Clock tree
     - 0.190
     - 0.031
     - 0.031
     - 1.254
     - 1.732
   * - Global route
     - 0.092
     - 0.031
     - 0.031
     - 0.892
     - 1.663
   * - Detailed route
     - 0.366
     - 0.029
     - not timed
     - 1.166
     - 1.925

Global routing left 4 gcell edges at most 5 tracks over the adjusted
capacity, all with free tracks, so no edge ran out of real tracks. Detailed
routing ended with 0 violations, and ``check_antennas`` found 0 nets.
