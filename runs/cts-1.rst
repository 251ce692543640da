Clock trunk trial
=================

Route-5 is signed off with the tree builder's own ``clk`` tree: 1,725
buffers in 15 to 18 levels, 2.09 ns mean insertion and 0.497 ns spread at
the slow corner. ``axil_clk`` is delayed by 12 root buffers to match it, and
the final netlist holds 1,692 hold buffers. This trial built a trunk from
each clock pin through the floorplan's channels to taps at the lane strips,
the east column and the register file, and let the tree builder build only
the leaf trees below the taps (the floorplan page, section Clock trunk). It
did not beat route-5, so route-5's tree is kept. The trunk is not in the
flow: its stage script and settings are kept beside this record as
``runs/cts-1/clock_trunk.patch``, which applies to the clock stage and the
settings of commit ``2a94f01``. To repeat the trial, apply it to a copy and
run the clock stage there with ``CLOCK_STRUCTURE=trunk`` and a build folder
of its own.

Where the hold buffers are
--------------------------

Each hold buffer of route-5's final netlist was followed through its chain
to the pin that it pads. Most pad the SRAMs' data and address inputs, not
short paths between registers:

.. list-table::
   :header-rows: 1

   * - Padded pin
     - Clock stage
     - Final netlist
   * - SRAM ``A_DIN``
     - 673
     - 1,039
   * - SRAM ``A_ADDR``, ``A_WEN``, ``A_REN``, ``A_MEN``
     - 95
     - 139
   * - Register ``D``
     - 131
     - 325
   * - Register ``SCD`` (shift mode)
     - 4
     - 68
   * - Other cell inputs, resets, chains that pad both ``D`` and ``SCD``
     - 91
     - 121
   * - Total
     - 994
     - 1,692

Before any repair, every register-to-register path of ``clk`` already met
hold with the 0.03 ns margin. The failing endpoints were 467 SRAM inputs (down
to -0.45 ns) and 171 register inputs behind ports (down to -0.02 ns). The
worst, an estimate store's write data, shows why:

.. code-block:: text

   0.90 ^ u_lane2.u_store.memory_data[49]$_SDFF_PP1_/CLK
   1.06 ^ u_lane2.u_store.u_memory.u_macro/A_DIN[49]
   1.05 ^ u_lane2.u_store.u_memory_gate.u_cell/GCLK
   0.15   clock uncertainty
   0.34   library hold time
  -0.45   slack (VIOLATED)

The SRAM needs 0.34 ns of hold at the fast corner, the repair holds its
clock pins to 0.15 ns of uncertainty, and its clock comes through its clock
gate 0.15 ns after the register that writes it. The same path has 7.17 ns of
setup slack. A tree that shortens the spread does not reach these, so a
trunk cannot remove most of the hold buffers. Clocking the SRAMs earlier
than their write registers would, within the 0.725 ns spread that the
specification allows, which counts the SRAMs' clock pins too.

The trunk
---------

The taps, the branch lengths and the stage delays are derived in the
floorplan page. The tree builder balances each listed net on its own, and
the first build, with the gates on the lane taps, was far apart:

.. code-block:: text

   [WARNING CTS-0928] By the timer the registers of clk lie 1514.9 ps apart, over all ways and edges, derates included.
   flow: mean insertion clk 2.229 ns, axil_clk 1.565 ns

The gated trees started one leaf tree late, and the trunk's stages cost
0.20 to 0.29 ns each, because the spine east of the lane strips makes the
way to lane 3 about 2,900 um against 1,860 um in a straight line. The
second build gave the gates taps of their own and delayed the early taps to
the latest. Within the stage its 25 balance buffers brought the taps to
2.29 to 2.31 ns, but a fresh session on the saved database read the taps
0.3 ns apart again, and the spread below. The loop judged its own session's
arrivals after each insert_buffer, and these did not match the saved
database; the cause was not found. The base tree reads the same in both
(2.072 ns).

Figures at placement
--------------------

Tree estimates after the tree and ``estimate_parasitics -placement``, in a
fresh session for each corner. Hold buffers and slack are those of the
clock stage, with slack read again from the saved stage database.

.. list-table::
   :header-rows: 1

   * - Measure
     - Route-5 tree
     - Trunk
   * - ``clk`` buffers and inverters
     - 1,725
     - 1,721, of them 31 trunk and 25 balance
   * - ``clk`` levels
     - 14 to 17
     - 6 to 14
   * - ``axil_clk`` buffers
     - 39, of them 12 at the root
     - 48
   * - ``clk`` mean insertion, slow, fast (ns)
     - 2.072, 1.018
     - 2.601, 1.403
   * - ``clk`` spread, slow, fast (ns)
     - 0.309, 0.227
     - 1.111, 0.690
   * - ``axil_clk`` mean insertion, slow, fast (ns)
     - 2.042, 0.883
     - 2.676, 1.449
   * - Gap, slow, fast (ns)
     - 0.030, 0.135
     - 0.075, 0.046
   * - Hold buffers in the clock stage
     - 994
     - 973
   * - Setup, func, slow (ns)
     - 0.061
     - 0.156
   * - Hold, func, fast (ns)
     - 0.026
     - -0.155
   * - AXI4-Lite input hold, fast (ns)
     - 0.033
     - 0.006

The trunk is deeper, spreads more than three times as wide, and leaves hold
failing by 0.155 ns that its own stage reported met. It was not routed, and
sign-off was not run on it.

Route-5 as signed off
---------------------

These stand, with route-5's tree, from the sign-off run and the project's
clock report (runs route-5 and signoff-2):

.. list-table::
   :header-rows: 1

   * - Measure
     - Route-5
   * - ``clk`` buffers, levels
     - 1,725, 15 to 18
   * - ``axil_clk`` buffers
     - 27, and 12 at the root
   * - ``clk`` insertion, slow, typ, fast (ns)
     - 2.090, 1.364, 0.962
   * - ``clk`` spread, slow, typ, fast (ns)
     - 0.497, 0.402, 0.342
   * - Hold buffers in the final netlist
     - 1,692
   * - Clock network power on the workload, typical
     - 18.5 mW of 111.9 mW
   * - Setup, func, slow, typ, fast (ns)
     - 0.303, 1.885, 2.416
   * - Hold, func, slow, typ, fast (ns)
     - 0.130, 0.061, 0.015
   * - Setup, shift, slow, typ, fast (ns)
     - 18.364, 18.925, 19.251
   * - Hold, shift, slow, typ, fast (ns)
     - 0.130, 0.061, 0.015
   * - AXI4-Lite input hold, fast (ns)
     - 0.015

The design-wide fanout limit
----------------------------

The clock stage sets ``set_max_fanout 8`` on the design before
``repair_design``. The cells' Liberty already has ``default_max_fanout : 8``.
On the placement, with the port buffers in place, ``report_check_types
-max_fanout -violators`` listed the same 43 drivers with and without the
command, and ``repair_design -case_ports`` added 199 buffers either way and
left no fanout violation. The command costs no buffers and changes nothing,
so it can stay as a statement of the limit. The Liberty's limit also binds
the clock tree, whose leaves drive at most 8 pins.

Default rebuilt
---------------

With the patch applied and the default ``CLOCK_STRUCTURE``, the flow was run
again from the floorplan in a build folder of its own. Every stage's DEF
from ``6_placed`` to ``final``, and ``final.v``, equalled route-5's apart from
the tool's header line, so the patch leaves the default tree unchanged. The
trunk ran through make in a second folder with ``CLOCK_STRUCTURE=trunk`` and
gave the figures above. The patch was not taken into the flow, so the base's
clock stage and settings are those of route-5.

What was not done
-----------------

The second structure, SRAM clock pins taken off the trunk ahead of the leaf
trees so that they are clocked before their write registers, was not tried
within the time given. Its bound is the 0.725 ns spread, which counts the
SRAMs. The trunk was not routed, so its figures after routing, its clock
power and its sign-off are unknown.
