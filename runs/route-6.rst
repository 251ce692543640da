Route 6: the base with the write-back start fix
===============================================

The testbench found a fault in the signed-off route-5 RTL: a pass that
starts from ``IDLE`` or ``HOLD`` 13 to 19 cycles after the previous pass's
last sample read puts its first estimate reads on that pass's last
write-backs, and the single-port estimate store loses them (design review
row 30, testbench page section Fault found). The sequencer now waits 24
cycles after the last sample read before such a start. Route 6 is the whole
flow run again on that RTL (commit ``beb001d``), from a fresh clone, by
``make signoff``. No flow script or setting changed.

The run took 26 minutes on a loaded machine, of which the layout flow to
GDS took about 3 minutes and the sign-off run 20 minutes.

.. code-block:: text

   flow: functional setup 0.514 ns at the slow corner, hold 0.019 ns at the fast corner
   SIGNOFF PASS dewberry: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   weight         PASS   1.338 ns, needed 0.8 ns, 240 endpoints
   posterior_add  PASS   2.003 ns, needed 1.5 ns, 64 endpoints
   views: every pin on its edge and layer, and every port within its budget at every corner

The lock check is not applicable in a clone outside the project folder,
because the locked limits are not beside it. The clone's limits file is the
committed copy of the lock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-5 (``8232966``)
     - Route-6 (``beb001d``)
   * - Synthesized cells
     - 59,511
     - 59,542
   * - Placed cells
     - 73,440
     - 73,434
   * - Setup, ``func``, slow (ns)
     - +0.303
     - +0.395
   * - Hold, ``func``, fast (ns)
     - +0.015
     - +0.026
   * - Worst hold path, fast
     - ``s_axil_wdata[5]``
     - ``s_axil_araddr[2]`` to ``u_regs.ar_word_in_q[0]``
   * - Setup, ``shift``, slow (ns)
     - +18.364
     - +18.176
   * - ``clk`` mean insertion and spread, slow (ns)
     - 2.090 and 0.497
     - 1.937 and 0.546
   * - Insertion gap ``clk`` to ``axil_clk``, slow, typical, fast (ns)
     - 0.054, 0.089, 0.086
     - 0.051, 0.080, 0.067
   * - Lane weight and posterior add stage slack (ns)
     - 1.253 and 1.910
     - 1.338 and 2.003
   * - Power on the workload (mW)
     - 111.9
     - 112.2 (clock network 19.4)
   * - Static IR drop
     - 0.17%
     - 0.21%
   * - Mutants, default draw
     - 27 of 30, 16 of 20
     - 28 of 30, 17 of 20

Hold at the fast corner is still thin: 26 ps on an AXI4-Lite address input.
The hold repair's margin of 0.03 ns sets it, and sign-off passes, so it was
left as it is. The extra DRC rules were not run on this GDS; they ran clean
on route-5's (run record DRC extra-1), and the layout flow is the same.
