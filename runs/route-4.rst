Route 4: setup repaired with room at global route
=================================================

Route 4 repairs setup at global route with 0.3 ns in hand, after the lane
weight stage of route 3 kept only 0.779 ns at sign-off. Every stage from the
clock tree on is the same as in route 3 otherwise. The whole sign-off ran on
the routed and streamed layout, without the kit's extra DRC rules, in about
12 minutes.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 123 s
   PASS  routing      6 of 6 items passed, 588 s
   PASS  lvs          12 of 12 items passed, 708 s
   PASS  drc          3 of 3 items passed, 741 s
   SIGNOFF FAIL dewberry (not signed off): 27 passed; failed: structure, crossings, record

The three failures are entries that the sign-off configuration lacks, not
faults of the layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - What it reports
   * - structure
     - latch
     - ``scan_lockup_5`` is not listed under ``[[allow]]`` as a latch
   * - structure
     - unread_input
     - ``s_axil_araddr[1:0]`` and ``s_axil_awaddr[1:0]`` are not listed as unread inputs
   * - crossings
     - static/scan_in*
     - the entry for the chain inputs matches no crossing of the routed layout
   * - record
     - run
     - ``runs/signoff.csv`` has no row for the design (a ``--record`` run)

Timing
------

Slack is in ns from sign-off's extraction, except the margin stages, which
were timed on the final database with sign-off's slow-corner SPEF and the
functional constraints alone.

.. list-table::
   :header-rows: 1

   * - Measure
     - Route 3
     - Route 4
   * - Setup, func, slow
     - 0.151
     - 0.299
   * - Setup, func, fast
     - 2.302
     - 2.328
   * - Hold, func, fast
     - 0.053
     - 0.053
   * - Hold, func, slow
     - 0.218
     - 0.216
   * - Setup, shift, slow
     - 17.969
     - 17.957
   * - Hold, shift, fast
     - 0.053
     - 0.053
   * - Lane weight stage (0.8 needed)
     - 0.779
     - 1.049
   * - Posterior add stage (1.5 needed)
     - 1.725
     - 1.986

Layout
------

.. list-table::
   :header-rows: 1

   * - Measure
     - Value
   * - Cell area, without fill
     - 1,214,380 um2
   * - Utilization
     - 51.7%
   * - Router violations
     - 0
   * - Antenna nets (``check_antennas``)
     - 0
   * - DRC markers (main rules)
     - 0
   * - Clock latency, skew (slow)
     - 3.32 ns, 0.22 ns
   * - Power, IR drop
     - 112.8 mW, 0.16%

The kit's extra DRC rules were not run (``[decks] extra_rules = false``),
and the stricter antenna deck of the kit was not run either.
