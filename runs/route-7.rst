Route 7: base 1.1 with spare cells
==================================

Route 7 is the base of release 1.1. Its RTL is that of route-6. The flow
changed in five places:

* ``flow/spares.tcl`` puts 2,200 spare cells in 56 islands after global
  placement (floorplan page, section Spare cells).
* Leaf clusters of 6 in place of 8 leave room on every clock leaf for two
  flops that a later change adds.
* Synthesis and layout keep 4.5 ns on the posterior add stage in place of
  1.5 ns, which the metal-only ECO 2 needs (run record Spares 1).
* Hold is repaired to 0.05 ns in place of 0.03 ns, after a first sign-off
  of this base left 14 ps of hold on the shift mode's scan paths.
* Capacitance and slew are repaired at global route with 15% in hand, after
  that run also read 327 fF against the limit of 300 fF on one net
  (``rebuffer9435``), which the flow had kept under the limit on its nominal
  extraction.

The layout was built by ``make gds`` and signed off with ``--record``
(build folder ``record_base``) at commit ``057ae55`` on 2026-12-26: SIGNOFF
PASS, 29 checks passed. The layout flow to GDS took about 4 minutes and the
sign-off run 17 minutes.

.. code-block:: text

   flow: 2200 spare cells in 56 islands
   flow: posterior_add stage slack 4.570 ns with the functional constraints, 4.5 ns needed
   SIGNOFF PASS dewberry: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-6 (release 1.0)
     - Route-7 (release 1.1)
   * - Placed cells
     - 73,434
     - 76,538, of which 2,200 spares
   * - Cell area (um2)
     - 1,205,770
     - 1,231,803
   * - Setup, ``func``, slow, typical, fast (ns)
     - +0.395, not recorded, not recorded
     - +0.042, +1.856, +2.408
   * - Worst setup path, slow
     - a lane path
     - recovery of ``u_lane2.tag_valid[2]`` from the core reset
       synchronizer, through 20 reset buffers
   * - Hold, ``func``, fast, typical, slow (ns)
     - +0.026 (fast)
     - +0.036, +0.075, +0.153
   * - Setup and hold, ``shift`` (ns)
     - +18.176 and +0.026
     - +17.876 and +0.035
   * - Global route overflow after repair
     - 7 tracks on 6 gcell edges, routed clean
     - 3 tracks on 3 gcell edges, routed clean
   * - ``clk`` tree buffers and inverters, levels
     - 2,022, 15
     - 2,801, 16
   * - ``axil_clk`` tree buffers and inverters, levels
     - 38, 16
     - 50, 17
   * - ``clk`` insertion mean and spread, slow (ns)
     - 1.937 and 0.546
     - 2.467 and 0.475
   * - ``axil_clk`` spread, slow (ns)
     - 0.184
     - 0.276
   * - Insertion gap, slow, typical, fast (ns)
     - 0.051, 0.080, 0.067
     - 0.062, 0.071, 0.055
   * - ``clk`` and ``axil_clk`` spread, typical and fast (ns)
     - not recorded
     - 0.328 and 0.173, 0.250 and 0.118
   * - Hold cells in the final netlist
     - 2,030
     - 1,896
   * - Lane weight stage slack (ns, kept at least 0.8)
     - 1.338
     - 1.000
   * - Posterior add stage slack (ns, kept 1.5, now 4.5)
     - 2.003
     - 4.543
   * - Power on the workload (mW)
     - 112.2 (clock network 19.4)
     - 111.9 (clock network 19.4)
   * - Static IR drop
     - 0.21%
     - 0.16%
   * - Scan chains
     - 1,196 or 1,197 flops
     - the same; the 56 spare flops are on no chain

The clock tree grew by 779 buffers for the smaller leaves and one level
deeper, with the same clock power. The ``clk`` spread fell, and the
``axil_clk`` spread rose from 0.184 to 0.276 ns, within the limit of
0.725 ns. The lane weight stage's slack fell from 1.338 to 1.000 ns, still
above its 0.8 ns.

Setup at the slow corner is thin: 42 ps, on the recovery check of the lane
tag registers' asynchronous reset, whose path from the core reset
synchronizer runs through 20 buffers of the reset tree. It passes, and it
was left as it is. The next worst path has 0.181 ns.

The stage margins and the clock figures come from the own checks on the
sign-off run's parasitics (``make margin-check clock-report``). The tree
sizes and hold cell counts were counted on the two final databases. Not
run on this base: the kit's extra DRC rules (run on the cumulative GDS, run
record DRC extra).
