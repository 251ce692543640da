Route 5: shorter clk tree, axil_clk delayed to match
====================================================

Route 4 passed sign-off, but the project's clock report failed on the gap
between the two trees' mean insertions, which was 2.96 ns at the slow
corner against a limit of 0.3625 ns. Route 5 shortens the ``clk`` tree and
then delays the ``axil_clk`` tree at its root to the same mean insertion.
The lockup latch's tie net is also renamed at its source.

Cause
-----

The ``clk`` tree of route 4 was 27 to 31 levels deep. Its pin sits at the
middle of the north edge, and the trunk to the southern lanes is about
1,900 um long. With ``-distance_between_buffers`` at 150 um, the tree
builder placed a repeater every 150 um along it (CTS-0916 raised the value
to 151.2 um, and CTS-0945 reported cells up to 242 um apart). At some
110 ps a stage, the trunk alone was more than 2 ns.

.. code-block:: text

   [INFO CTS-0017]     Max level of the clock tree: 31.
   [INFO CTS-0102]  Path depth 27 - 31
   [INFO CTS-0901]  Latency 3248.7 - 3309.3 ps, skew 60.6 ps, largest slew at a register 85.4 ps, wire 199622 um

The leaves were limited by the cluster diameter of 60 um as well as by the
fanout limit of 8. In the lane bands the registers are spread, so with
600 um between tree cells most leaves drove only 3 or 4 pins
(fanout distribution ``3:953, 4:1443``), and the tree needed about 3,400
buffers.

Fix
---

The tree cells may now be 600 um apart, and a leaf cluster may span
100 um, so that leaves fill up to 8 pins. After both trees are built, the
clock stage adds ``sg13g2_buf_4`` cells at the root of ``axil_clk`` one at
a time until its mean insertion at the slow corner is within half a buffer
of that of ``clk``. It took 12. They are set dont_touch, so the repairs
that follow leave them.

The scan stitching now names the lockup latch's tie net
``scan_lockup_high_5`` and its cell ``scan_lockup_tie_5``, so the clock
stage no longer renames nets. The final netlist has no net that shares a
name with a cell.

The settings were chosen on the placement of route 4, with a short script
that ran only the port buffers and the tree. Its tree estimates, before
repair:

.. list-table::
   :header-rows: 1

   * - Distance
     - Leaf diameter
     - Latency (ns)
     - Levels
     - Buffers
   * - 150 um (route 4)
     - 60 um
     - 3.25 to 3.31
     - 27 to 31
     - 2,351
   * - none
     - 60 um
     - 2.04 to 2.23
     - 12 to 14
     - 3,006
   * - 600 um
     - 60 um
     - 1.63 to 1.83
     - 13 to 16
     - 3,368
   * - 900 um
     - 60 um
     - 2.37 to 2.55
     - 13 to 15
     - 3,007
   * - 1000 um
     - 120 um
     - 2.30 to 2.46
     - 12 to 14
     - 1,848
   * - 600 um
     - 100 um
     - 1.77 to 1.87
     - 13 to 16
     - 1,800

The runs at 900 and 1000 um and the one without a distance kept to buffers
alone (CTS-0934), which they reported as 21 to 33% more latency. Moving
each clock gate to the centre of its registers before the tree gave 2.01 to
2.12 ns at 600 um, so the gates stay where placement puts them.
``-latency_for_inputs trees`` did not delay ``axil_clk`` at all, so the
delay is added by the flow. In the full clock stage, with the scan ports
buffered as well, the ``clk`` tree came out at 1.92 to 2.03 ns with 1,725
buffers.

Clock trees
-----------

The figures are from the project's clock report, on the parasitics of a
sign-off run with ``--only slack,electrical,clocks`` on each layout.
Insertion is the mean over the rising edges at the registers' and macros'
clock pins.

.. list-table::
   :header-rows: 1

   * - Measure
     - Route 4
     - Route 5
   * - ``clk`` buffers and inverters
     - 2,351
     - 1,725
   * - ``clk`` levels
     - 27 to 31
     - 15 to 18
   * - ``axil_clk`` buffers
     - 31
     - 27, and 12 at the root
   * - ``clk`` insertion, slow, typ, fast (ns)
     - 3.486, 2.188, 1.476
     - 2.090, 1.364, 0.962
   * - ``axil_clk`` insertion, slow, typ, fast (ns)
     - 0.523, 0.345, 0.248
     - 2.036, 1.276, 0.876
   * - ``clk`` spread, slow, typ, fast (ns)
     - 0.556, 0.327, 0.212
     - 0.497, 0.402, 0.342
   * - ``axil_clk`` spread, slow, typ, fast (ns)
     - 0.079, 0.066, 0.058
     - 0.214, 0.136, 0.097
   * - Gap, slow, typ, fast (limit 0.3625 ns)
     - 2.963, 1.843, 1.228 (fail)
     - 0.054, 0.089, 0.086 (pass)
   * - Hold buffers in the final netlist
     - 1,876
     - 1,692
   * - Sign-off clock skew, port skew, clock slew
     - 0.223 ns, 0.103 ns, 56 ps
     - 0.278 ns, 0.203 ns, 65 ps

Most hold buffers sit on short paths inside the ``clk`` domain, so matching
the trees removed only 184 of them.

Timing
------

Slack in ns from the sign-off run's extraction. The margin stages were
timed by ``make margin-check`` on the same parasitics.

.. list-table::
   :header-rows: 1

   * - Measure
     - Route 4
     - Route 5
   * - Setup, func, slow, typ, fast
     - 0.299, 1.738, 2.328
     - 0.303, 1.885, 2.416
   * - Hold, func, slow, typ, fast
     - 0.216, 0.116, 0.053
     - 0.130, 0.061, 0.015
   * - Setup, shift, slow, typ, fast
     - 17.957, 18.675, 19.063
     - 18.364, 18.925, 19.251
   * - Hold, shift, slow, typ, fast
     - 0.216, 0.116, 0.053
     - 0.130, 0.061, 0.015
   * - Lane weight stage (0.8 needed)
     - 1.050
     - 1.253
   * - Posterior add stage (1.5 needed)
     - 1.986
     - 1.910

Hold at the fast corner is thinner than before. The worst paths run from
the AXI4-Lite write data inputs, whose budget counts from a register near
the mean arrival of ``axil_clk``. With 0.88 ns of tree in place of 0.25 ns,
the early and late derates on that tree now take about 0.08 ns between
launch and capture.

.. code-block:: text

   Startpoint: s_axil_wdata[5] (input port clocked by axil_clk)
   Endpoint: u_regs.w_data_in_q[5]$_DFF_P_
                                        0.0151   slack (MET)

Layout
------

.. list-table::
   :header-rows: 1

   * - Measure
     - Route 4
     - Route 5
   * - Cell area, without fill
     - 1,214,380 um2
     - 1,203,323 um2
   * - Router violations
     - 0
     - 0
   * - Antenna nets (``check_antennas``)
     - 0
     - 0
   * - Global route, gcell edges over capacity after the shift-mode repair
     - 1
     - 2, one track each

The two edges lie in the 20 um gap between the sample SRAMs of lane 2, where
the ``clk`` trunk passes. The detailed router finished them without a
violation.

Views
-----

``make views`` wrote the hand-off views of route 5, with the parasitics of
the sign-off run above. Each Liberty view loaded in OpenSTA, and the
abstract read back in OpenROAD:

.. code-block:: text

   views: build/dewberry/views/dewberry_slow_1p08V_125C.lib loads, cell dewberry with 297 pins
   views: build/dewberry/views/dewberry_typ_1p20V_25C.lib loads, cell dewberry with 297 pins
   views: build/dewberry/views/dewberry_fast_1p32V_m40C.lib loads, cell dewberry with 297 pins
   views: build/dewberry/views/dewberry.lef reads back, macro dewberry 2386.08 x 1908.90 um, 288 pins,
          obstructions Metal1 1 Metal2 1 Metal3 1 Metal4 1 Metal5 1 TopMetal1 1

The 297 Liberty pins are 286 bits and 11 buses, and the 288 LEF pins are
the 286 bits with ``VDD`` and ``VSS``. The views were not compared with the
layout at a top level.

What was not run
----------------

The whole sign-off was not run on route 5. These groups ran on it and
passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 102 s
   PASS  slack        42 of 42 items passed, 102 s
   PASS  clocks       16 of 16 items passed, 210 s
   PASS  antenna      1 of 1 items passed, 63 s
   PASS  routing      6 of 6 items passed, 457 s

The equivalence, LVS, DRC, power and IR checks and the gate-level
simulations are still to be run on this layout, and the ``record`` check
will see the changed clock figures.
