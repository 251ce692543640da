SRAM clock lead trial
=====================

Route-6 is signed off with the tree builder's own ``clk`` tree, and most of
its hold buffers pad the SRAMs' data and address inputs (run record Clock
trunk trial, section Where the hold buffers are). This trial kept the
register trees as the tree builder makes them and clocked the 14 SRAMs
ahead of the registers that write them, by moving each SRAM's entry into
the tree up the ``clk`` tree. It removed 162 of the clock stage's 1,076 hold
buffers, but it widened the ``clk`` spread at the slow corner from 0.263 to
0.445 ns. It did not beat the route-6 tree on spread, so it was not routed,
and route-6's tree is kept.

The trial is not in the flow. Its clock stage and settings are kept beside
this record as ``runs/cts-2/sram_clock.patch``, which applies to commit
``4237209``, whose clock stage and settings equal those of route-6. To
repeat the trial, apply the patch to a copy and run the clock stage with a
build folder of its own:

.. code-block:: text

   git clone -q /work/main trial && cd trial
   git apply runs/cts-2/sram_clock.patch
   mkdir -p ../trial_build && ln -sfn $PWD/../trial_build build
   make cts

The lead is the setting ``sram_clock_lead`` in ``flow/settings.tcl``. The
stage prints each SRAM's arrival after the move (``flow: ... SRAMs at``).

Where the SRAM hold comes from
------------------------------

The placed base was taken through the clock stage up to the tree and the
``axil_clk`` delay, and the hold slack into each SRAM was read before any
repair, with the constraints' own 0.05 ns hold uncertainty:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Worst hold slack, slow (ns)
     - Worst hold slack, fast (ns)
     - Setup slack into them, slow (ns)
   * - Estimate stores, lanes 0 to 3
     - -0.643 to -0.729
     - -0.271 to -0.385
     - 5.84 to 5.94
   * - Sample SRAMs
     - -0.671 to +0.580
     - -0.352 to +0.311
     - 1.28 to 3.73
   * - Posterior SRAMs
     - -0.287 and -0.074
     - -0.141 and -0.045
     - 0.97 and 0.98, with the posterior add bound

The worst paths are the estimate stores' write data, launched by the
``memory_data`` registers beside the SRAM. The slow corner is the harder
one. ``A_DIN`` needs up to 1.05 ns of hold there against 0.41 ns at the fast
corner (the Liberty tables at their sharpest data slew), while a register's
clock-to-output only doubles. The SRAM read paths are the design's worst
setup paths at the clock stage (0.496 ns from ``u_bank1_sram0``), so an
earlier SRAM clock also gives them time.

The structure
-------------

Each SRAM's clock enters the ``clk`` tree at one point. The four estimate
stores each have their own clock gate, the two sample banks have one gate
each that drives a small tree to four SRAMs spread over the lanes, and the
two posterior SRAMs hang on ``clk`` leaves without a gate. The stage finds
these eight entries by walking up from every ``A_CLK`` pin through buffers
and inverters, and names no instance.

After the trees are built, a ``sg13g2_buf_4`` is put before each entry, and
its input climbs the ``clk`` tree one net at a time from the entry's leaf.
A net is tried only if it has fewer than 8 loads and lies an even number of
inverters above the leaf. At each try the buffer is placed at the net's
driver, so that the tapped net takes one input pin and no long wire, and
the SRAMs' mean arrival at the slow corner is read. The climb stops at the
first net that brings the SRAMs to the target, and of the last two nets the
one nearer the target is kept. The buffers are kept from the later repairs
with ``set_dont_touch``. The mean register arrival moved by 0.002 ns, and
a fresh session on the saved database read the same SRAM arrivals as the
stage did.

The amount
----------

A full cure would need the estimate stores clocked 0.86 ns ahead of their
write registers at the slow corner (0.73 ns of missing hold, the 0.03 ns
repair margin and the 0.10 ns ``sram_hold_extra``) and 0.52 ns at the fast
corner. The spread limit allows far less. On route-6 as signed off, the
late end of ``clk`` at the slow corner is 2.224 ns
(``u_lane1.u_store.load_word``) and the early end is 1.678 ns, with every
SRAM between them. Once the SRAMs lead, they become the early end, so their
routed early arrival must stay above 2.224 - 0.725 = 1.499 ns. Route-6's
SRAM clocks came out between 0.03 ns earlier and 0.10 ns later routed than
estimated at the slow corner. Allowing those 0.03 ns and a reserve of
0.05 ns, the estimated early arrival must be at least 1.58 ns, which with
the 0.95 and 1.05 derates is a late arrival of 1.746 ns. The mean register
arrival at the clock stage is 1.886 ns, so the lead can be at most 0.14 ns.
The setting is 0.15 ns, about a sixth of what the hold needs. The climb
moves in whole tree levels, and the SRAMs came to 1.652 to 1.723 ns, 0.19 ns
ahead on average.

Figures at placement
--------------------

Tree estimates after the clock stage and ``estimate_parasitics
-placement``, each corner read in a fresh session with the functional
constraints alone. Tree cells are the buffers and inverters reached from
the clock's port, gated trees included, and levels count them from the port
to each register or SRAM clock pin. This differs from the count in run
record Clock trunk trial, so compare within this table. Insertion and spread
count every register and SRAM clock pin, the spread from the earliest early
arrival to the latest late one. Hold buffers are the cells named ``hold``
and a number, the hold repair's naming, and each was followed through its
chain to the pins that it pads. The count equals the repairs' own totals
(59, 989 and 28 for route-6, 36, 815 and 63 for the lead).

.. list-table::
   :header-rows: 1

   * - Measure
     - Route-6 tree
     - SRAM lead 0.15 ns
   * - ``clk`` buffers and inverters
     - 2,022
     - 2,030, of them 8 lead buffers
   * - ``clk`` levels
     - 11 to 14
     - 8 to 14
   * - ``axil_clk`` buffers
     - 38, of them 11 at the root
     - 38, of them 11 at the root
   * - ``clk`` mean insertion, slow, fast (ns)
     - 1.886, 0.909
     - 1.888, 0.911
   * - ``clk`` spread, slow, fast (ns)
     - 0.263, 0.204
     - 0.445, 0.303
   * - SRAM clock pins, mean arrival, slow, fast (ns)
     - 1.889, 0.933
     - 1.697, 0.817
   * - ``axil_clk`` mean insertion, slow, fast (ns)
     - 1.890, 0.825
     - 1.890, 0.825
   * - ``axil_clk`` spread, slow, fast (ns)
     - 0.187, 0.083
     - 0.187, 0.083
   * - Gap, slow, fast (ns)
     - 0.004, 0.084
     - 0.002, 0.086
   * - Hold buffers in the clock stage
     - 1,076
     - 914
   * - Of them padding SRAM inputs
     - 776
     - 676
   * - Setup, func, slow (ns)
     - 0.496
     - 0.516
   * - Hold, func, fast (ns)
     - 0.035
     - 0.035
   * - AXI4-Lite input hold, fast (ns)
     - 0.035
     - 0.035
   * - Setup from SRAMs, slow (ns)
     - 0.496
     - 0.652
   * - Setup into SRAMs, slow (ns)
     - 1.523
     - 0.838
   * - Hold from SRAMs, fast (ns)
     - 1.718
     - 1.600
   * - Hold into SRAMs, fast (ns)
     - 0.181
     - 0.144
   * - Lane weight and posterior add stage slack (ns)
     - 1.376 and 1.916
     - 1.377 and 1.837

The stage's own setup report, which also reads the layout margins, gives
0.416 ns for route-6's tree and 0.337 ns with the lead. Setup into the
SRAMs falls to 0.838 ns on ``u_sample_buffer.u_bank1_sram3.u_macro/A_MEN``
from ``u_sequencer.slot_valid_q``, which is still well met. Hold buffers at
register ``D`` pins rose from 140 to 176, and the cause was not looked into.

Other leads
-----------

The same stage was run with other leads and with ``sram_hold_extra`` at 0:

.. list-table::
   :header-rows: 1

   * - Lead (ns)
     - ``sram_hold_extra`` (ns)
     - SRAMs ahead of the mean, slow (ns)
     - ``clk`` spread, slow (ns)
     - Hold buffers, of them at SRAMs
   * - route-6 tree
     - 0.10
     - -0.003
     - 0.263
     - 1,076, 776
   * - 0.05
     - 0.10
     - 0.031
     - 0.300
     - 986, 721
   * - 0.15
     - 0.10
     - 0.191
     - 0.445
     - 914, 676
   * - 0.30
     - 0.10
     - 0.295
     - 0.586
     - 853, 623
   * - route-6 tree
     - 0
     - -0.003
     - 0.263
     - 882, 679
   * - 0.15
     - 0
     - 0.191
     - 0.445
     - 641, 444

Every lead widens the spread, because route-6's SRAM clocks already lie
inside the registers' range (early arrivals of 1.677 to 1.729 ns against the
registers' 1.670 ns), and any lead makes them the early end. From a lead of
0.05 ns on, each further 0.1 ns saved some 45 to 60 hold buffers. At a lead of 0.30 ns, the bank 0
gate reached only 0.17 ns ahead, because its own tree to four SRAMs is
0.9 ns deep and the climb ended one level below the root.

The SRAM hold margin
--------------------

``sram_hold_extra`` gives the SRAM clock pins 0.10 ns more hold uncertainty
during repair, because the routed wires come out faster than estimated. To
check that reason, route-6's final layout was timed twice at each corner,
once on the router's placement estimates and once on the parasitics that
its sign-off run extracted, and the hold slack at each of the 978 SRAM
inputs was compared:

.. list-table::
   :header-rows: 1

   * - Route-6, SRAM inputs
     - Fast
     - Slow
   * - Routed less estimated slack, median (ns)
     - -0.089
     - -0.041
   * - Routed less estimated slack, 5th percentile (ns)
     - -0.398
     - -0.409
   * - Pins under 0.2 ns estimated, and their change (ns)
     - 12, -0.033 to +0.003
     - none
   * - Worst slack, estimated and routed (ns)
     - 0.181 and 0.140
     - 0.406 and 0.413
   * - SRAM clock pins, routed less estimated arrival (ns)
     - -0.089 to +0.012
     - -0.029 to +0.100

The wires that come out much faster are long data wires, whose pins have
slack in hand. The pins near the limit lost at most 0.033 ns. The extra
therefore still has a reason, but for about 0.035 ns above the repair
margin, not 0.10 ns. At the clock stage it costs 194 hold buffers on
route-6's tree and 273 with the lead. The lead does not change the data
paths, so the same loss holds for them. Its SRAM clock wires are longer,
from a net higher in the tree, and how these come out routed was not
measured. A smaller extra (0.05 ns) on route-6's tree is a trial of its own
through routing and sign-off, and the setting was not changed here.

What was not done
-----------------

The lead was not routed, because it did not beat route-6's tree on spread
at the clock stage. Its routed spread, clock power, hold buffers in the
final netlist and sign-off are therefore unknown. The earlier SRAM clock
gives the read paths 0.156 ns, so the repairs after routing may delay fewer
read capture registers (route-6's late end), but that was not checked.
Sign-off was not run.

Decision
--------

The route-6 tree is kept. The SRAM lead removes hold buffers only by
spending spread, and even a 0.05 ns lead widened the ``clk`` spread at the
slow corner from 0.263 to 0.300 ns.
