Route 3: a net named like its cell, and the weight stage at sign-off
====================================================================

Route 3 put a buffer on every ``scan_out`` as well, and the electrical
group passed (19 of 19). The whole sign-off was started on it and stopped
after its first groups, for two faults.

The first stopped every check that reads the final netlist:

.. code-block:: text

   ERROR equiv        0 of 1 items passed, 17 s
           error run: yosys exited with 1: final.v:107648: ERROR: Cannot add cell
           `\scan_lockup_tie_5' because a signal with the same name was already created

The scan stitching names the tie cell of a lockup latch and its net alike
(``scan_lockup_tie_5``). Verilog readers refuse a net and a cell of one name,
so ``power``, ``ir`` and ``gatesim`` failed in the same way. The clock tree
stage now renames any net that shares its name with a cell (here only
``scan_lockup_tie_5``, which became ``scan_lockup_tie_5_net``). With that,
``equiv``, ``gatesim``, ``slack``, ``electrical`` and ``clocks`` passed.

The second fault was found by timing the final database with sign-off's
own slow-corner SPEF and the functional constraints alone. The lane weight
stage kept less than its 0.8 ns:

.. code-block:: text

   MARGIN weight 0.779264 u_lane1.u_weight.low_i[19]$_DFF_P_/D
   MARGIN posterior 1.725141 u_combiner.u_posterior1.u_macro/A_DIN[31]

The flow had read 1.037 ns at global route and 0.860 ns on its own
extraction, so the stage lost about 0.26 ns from the global routes to
sign-off. Route 4 repairs setup at global route with 0.3 ns in hand instead
of 0.05 ns.

.. list-table::
   :header-rows: 1

   * - Measure (ns)
     - Global route
     - Flow extraction
     - Sign-off SPEF
   * - Setup, whole design
     - 0.219
     - 0.060
     - 0.151
   * - Lane weight stage (0.8 needed)
     - 1.037
     - 0.860
     - 0.779
   * - Posterior add stage (1.5 needed)
     - 1.719
     - 1.764
     - 1.725

The stopped run had also failed ``structure`` (the lockup latch
``scan_lockup_5`` and the unread inputs ``s_axil_araddr[1:0]`` and
``s_axil_awaddr[1:0]`` are not listed under ``[[allow]]``) and ``crossings``
(the entry ``static/scan_in*`` matches no crossing). Both are entries of the
sign-off configuration, not of the layout.
