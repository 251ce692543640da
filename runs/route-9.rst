Route 9: base 2.0 built for stable ECO re-synthesis
===================================================

Route 9 replaces route-8 as the base of release 2.0. Its RTL, constraints,
floorplan and layout scripts are route-8's; only the synthesis changed
(``tools/synth.tcl``, commit ``e89a818``), so that ECO 1's re-synthesis
reproduces the modules that ECO 1 leaves unchanged (run record ECO 7):

* The lane data path units (weight, correlator, rotator and estimate
  update) are each built once, within their own ports.
* The lane level is flattened into the top, so that these units sit at the
  same places (``u_laneN.u_*``) whatever an ECO changes in the lane. A kept
  lane is one module for the four lanes, named by a hash of its text, and
  any change to the lane renamed it and with it the places of the units
  inside.
* Each build writes its operator choices and the times at the units'
  ports (``choices.txt``, ``borders.txt``); an ECO build follows those of
  its start.

Why: on route-8, ECO 1's re-synthesis rebuilt the lanes' weight multipliers
in another structure, which the patch's SAT sweep cannot prove equal, so
the patch copied 9,700 cells and the ECO failed sign-off by 4.33 ns (run
record ECO 6). Five trial syntheses of 12 to 20 s each located the cause
before this layout was built:

.. list-table::
   :header-rows: 1

   * - Trial synthesis of the base and of ECO 1
     - Operators that follow the base
     - Modules that differ in ECO 1 (cells by type)
   * - Route-8's script, ECO 1 following the base's choices
     - 21 of 63
     - every lane unit, the combiner, the sample buffer
   * - Route-8's RTL with one unused input added to the lane
     - 21 of 61
     - (the same loss without any change of logic)
   * - Units built once, borders followed
     - 57 of 62
     - correlator, update, hold, store, lane glue, registers, sequencer
   * - The same with the lane kept as well
     - 57 of 62
     - the same
   * - Units built once, lanes flattened (route-9)
     - 65 of 71
     - hold, store, lane glue (one flop), registers, sequencer: what ECO 1
       changes

The layout was built by ``make gds`` (8 threads) on 2026-12-26 and signed
off twice on the same files: a plain run (``build/signoff_full``) and the
``--record`` run (``build/record21_base``). The layout flow to GDS took
5.5 minutes of CPU, 3 minutes of wall time, and each sign-off run about
14 minutes. A second build of the stages with 4 threads gave a byte-equal
database and netlist.

.. code-block:: text

   synth: 65416 cells and 14 macros
   flow: 95 clock gates moved to the centre of their registers
   flow: 164 buffers of the core reset replaced by a tree of 124
   flow: 0 router violations
   margin: weight PASS 0.890 ns, posterior_add PASS 4.591 ns
   power 4 of 4 items passed; power_mw=88.488
   SIGNOFF FAIL dewberry (not signed off): 29 passed; failed: record

The plain run failed only the record check, against route-8's figures
(synthesized cells 65,416 against 63,812, wire length 4.32 against 4.45 m);
the ``--record`` run renews them (see the end of this record).

Own checks
----------

Run on the same layout with ``make`` (log kept in the build folder only):
floorplan on the placed and routed layouts, no TopMetal2 shape, scan shift
through the eight chains, four-state reset of the RTL and of the netlist
(20,518 cycles sampled, no miss), clock report at three corners, margin
check, equivalence of the stitched netlist with the RTL (``make equiv``,
proved in 42 s with the synthesis stages as hints) and of the routed
netlist with the stitched one (proved), and the hand-off views. All passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-8
     - Route-9
   * - Workload power (mW)
     - 88.60
     - 88.49
   * - Synthesized cells
     - 63,812
     - 65,416
   * - Final netlist instances, with macros
     - 81,878
     - 82,932
   * - Setup, ``func``, slow, typical, fast (ns)
     - +0.133, +1.751, +2.337
     - +0.115, +1.795, +2.378
   * - Worst setup path, slow
     - ``u_lane1.tag_beam[34]`` to ``u_lane1.u_store.memory_data[37]``
     - ``u_lane1.u_correlator.tail_a2_i[14]`` to
       ``u_lane1.u_update.cross_low[19]``, across the units' border
   * - Worst recovery, slow (ns)
     - +3.032
     - +2.704
   * - Hold, both modes, fast (ns)
     - +0.044
     - +0.032 (shift mode; +0.045 functional)
   * - Clock tree buffers and inverters, both clocks
     - 3,042
     - 2,714
   * - ``clk`` insertion mean and spread, slow (ns)
     - 2.332 and 0.695
     - 2.457 and 0.594
   * - ``clk`` spread, typical and fast (ns)
     - 0.533, 0.436
     - 0.370, 0.250
   * - ``axil_clk`` spread, slow, typical, fast (ns)
     - 0.226, 0.143, 0.100
     - 0.236, 0.148, 0.103
   * - Insertion gap, slow, typical, fast (ns)
     - 0.091, 0.073, 0.041
     - 0.083, 0.070, 0.032
   * - Lane weight stage slack (ns, kept at least 0.8)
     - 0.941
     - 0.890
   * - Posterior add stage slack (ns, kept 4.5)
     - 4.596
     - 4.591
   * - Static IR drop
     - 0.13%
     - 0.14%

Setup and hold stay above release 1.1's base figures (+0.042 and +0.036
ns). The units built within their ports keep each unit's logic on its own
side of the border, which costs 1,604 cells (2.5%) but shortened the
estimate's latest path (clock missed by 0.33 ns by the synthesis estimate,
against 1.01 ns for route-8's netlist); the tree is 328 buffers smaller and
its spread 0.1 ns narrower.

Power by class (mW, ``scripts/power_breakdown.py`` on the sign-off power
report): flops 42.18, clock tree 13.46, clock gates 0.34, hold cells 0.45,
other buffers and inverters 9.11, other logic 20.33, SRAMs 2.31, spares
0.31; total 88.49. By unit, four lanes summed: correlators 29.99, weights
14.23, rotators 12.15, lanes' own registers 7.94, updates 6.88, sample
buffer 4.65, combiner 3.11, estimate stores 2.69, packer 2.32, estimate
holds 1.22, sequencer 1.25, egress 0.77, register file 0.76.

Record and release runs
-----------------------

The ``--record`` run on the same files (build folder ``record21_base``)
gave the same figures and renewed the base rows of ``runs/signoff.csv``:

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dewberry: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release bars (``--release``, build folder ``release21_base``) passed
with the record compared: SIGNOFF PASS, 30 checks.

Not checked
-----------

The kit's extra DRC rules were not run on this base. The clock levels
reported for route-8 were not counted again here.
