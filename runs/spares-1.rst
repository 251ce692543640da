Spares 1: trial of the LLR format patch on the base's spare cells
=================================================================

Before base 1.1 was signed off, the LLR format patch of ECO 2 was wired
from the combiner's spare cells on the placed base and timed at the slow
corner, to set the combiner's islands and the posterior add reserve that
the base must keep. The trials ran ``flow/eco_spares.tcl`` with
``ECO_TRIAL=1`` on ``7_cts.odb`` (placement estimates), and the later ones
the whole stage on a routed database. The figure is the posterior add
stage's setup slack with the functional constraints, before and after the
wiring. All ran on 2026-12-26 between commits ``dea1d33`` and ``899e301``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Base
     - Patch and stage
     - Before (ns)
     - After (ns)
   * - 1
     - 8 combiner islands, 1.5 ns reserve, placed
     - patch mapped for area (120 gates), nearest free spare per gate
     - 1.818
     - -4.455
   * - 2
     - as 1
     - mapped with the adder outputs late (153 gates)
     - 1.818
     - -2.219
   * - 3
     - 12 combiner islands, placed
     - mapped with the adder's ripple as input delays (127 gates), spares
       matched shortest pairs first
     - 1.818
     - -1.708
   * - 4
     - as 3
     - mapped with the scaling registers late as well (157 gates)
     - 1.818
     - -0.514
   * - 5
     - 3.5 ns reserve, placed
     - as 4
     - 3.409
     - -0.177
   * - 6
     - 3.5 ns reserve, 4 more islands at the scaling registers, placed
     - as 4, with spare buffers on new wires over 150 um
     - 3.409
     - 0.220
   * - 7
     - 3.5 ns reserve, routed
     - as 6, whole stage
     - 3.574
     - 0.000
   * - 8
     - as 7
     - as 7, the hold delay cells in front of the SRAM pins bypassed
     - 3.574
     - 0.491
   * - 9
     - 4.5 ns reserve, routed ECO 1
     - patch under a 1.5 ns bound from every input (136 gates), as 8
     - 4.754
     - 1.501
   * - ECO 4
     - route-7 and its ECO 1 (release 1.1)
     - as 9, both posterior SRAMs fed, full taps buffered
     - 4.570 (4.543 at sign-off)
     - 1.499 (1.267 at sign-off)

Trial 1 showed two causes. The area mapping built the rounding as a chain
of 21 gates from the product registers, and the assignment spread the
gates over four islands, so each gate cost about 0.45 ns with its wire.
Synthesis with the adder outputs and the registers given as late inputs
(trials 2 to 4) cut the depth to about 9 gates on each path.

Trial 5 moved the worst path to the rounding. Its inputs come from
registers far apart: ``combined_i_q[3:0]`` stand at x = 1,300 um and the
noise scale at y = 1,140 um, 600 um from the combiner's islands. Four
islands over the scaling registers (``u_combiner.product_*``) and spare
buffers on every new wire over 150 um (trial 6) brought the wired patch to
a cost of about 3.2 ns on estimates.

Routing cost more than the estimates showed (trial 7). Each SRAM data pin
has one or two hold delay cells in front of it, 0.6 to 0.8 ns each at the
slow corner, which the base needed because the adders' shortest paths were
short. The patch adds well over that hold margin to every path into the
pins, so trial 8 takes over the loads of the net nearest the pin that a
delay cell drives and leaves the delay cells unloaded. Hold at the fast
corner stayed at its base value of 0.035 ns, on other paths.

The routed patch costs about 3.1 to 3.3 ns of the stage, so the base keeps
4.5 ns (trial 9): synthesis builds faster adders under that bound, and the
placed and routed base meets it with 4.754 ns. The specification's 1.5 ns
stays as the least that the stage may keep. Trials 1 to 4 also overflowed
the 8 combiner islands in some types, which led to the 12 islands and then
the 4 more at the scaling registers (floorplan page, section Spare cells).

Not checked in the trials: hold at the SRAM pins after the bypass other
than as the worst hold slack of the design, which sign-off then checked on
every path of ECO 2.
