First placement
===============

The first run through detailed placement (flow of commit ``4b39da8`` on the
RTL of ``0359e54``) sized the outline from the synthesized cell area:
936,235 um2 of standard cells and 1,046,378 um2 of macros at 46% of the
core less the keep-out give a die of 2386.08 x 1908.90 um and a core of
2339.04 x 1871.10 um, both 1.25:1. The utilization was 45.96%.

Timing at the slow corner with placement parasitics, scan flops, clock
gates, 5% derates and 0.22 ns of uncertainty:

.. list-table::
   :header-rows: 1

   * - Start and end unit
     - Worst slack (ns)
   * - lane 1 internal
     - 0.239
   * - lane 0 internal
     - 0.306
   * - lane 2 internal (segment length to the energy accumulator)
     - 0.328
   * - combiner to lane 3 (soft symbols)
     - 0.564
   * - combiner internal
     - 0.775
   * - ``m_axis_tready`` to the egress
     - 1.136

Cause and fix
-------------

Placement timing moved widely with small changes. Target densities from
0.60 to 0.80 on the same netlist gave -0.66 to +0.24 ns, and before
``repair_design`` was added after global placement the spread was -1.3 to
+0.4 ns. Without that repair the placer left chains of weak drivers on long
wires, which cost about 1.3 ns. The density was set to 0.80 with a trial
global route that showed no overflow.

The sensitivity came from the soft symbols, which ran from one combiner
register to the correlators of all four lane strips in one cycle. A later
placement with the library views aligned and the margin constraints read
showed that path at -0.41 ns to lane 2. The RTL of commit ``83dae9f``
registers the soft symbols again at each lane's input, which turns the long
wire into a register-to-register path.

Fencing each lane to its band made timing much worse (down to -10 ns),
because synthesis shares some logic between lanes, so the lanes are not
fenced.

What this run did not check
---------------------------

Hold, the fast corner, the shift mode and the margins of the weight and
posterior add stages were not measured at this stage.
