Equivalence of the routed netlists in two steps
===============================================

The equivalence job from the RTL straight to a routed netlist does not end
(runs/equiv-1.rst). This record holds the runs of 2026-12-26 that prove each
routed netlist against its RTL in two steps of the same job instead, on the
databases of runs/equiv-1.rst (the rebuild of runs/signoff-3.rst at commit
``318d7ed``, equal to the layouts of the release), with the make targets of
the commit that adds this record. Every job ran with 3 threads and a budget
of 3,600 s. The verdict lines are kept with the tools' log excerpts
(``tools/logs/equiv.rst``).

How the two steps make one proof
--------------------------------

The first step proves the netlist before layout against the RTL: the
scan-stitched netlist of the base (``make equiv``), or the synthesized
netlist of an ECO revision, whose cones the ECO stage copies into the
routed database (``make ecoN-equiv-synth``). Both have the synthesis stages
as hints. The second step proves the routed netlist against that same file
(``make equiv-routed``, ``make ecoN-equiv-routed``), without hints.

Both steps make the same claim, mode ``replace`` with the registers free:
every behaviour of the candidate from power-up, with ``scan_en`` held at 0,
is a behaviour of the golden from some power-up. That relation carries over
from one step to the next: each behaviour of the routed netlist is one of
the netlist before layout, which is one of the RTL. So the two steps prove
the routed netlist against the RTL under the job's assumptions: scan held
off, glitches on the clocks and resets not looked for (``control_rule``
off, as two clocks need), the 14 SRAMs compared at their pins. The second
step also lets off the 6 ``sg13g2_antennanp`` diodes of the routed netlist,
which only load a net.

``make eco1-equiv`` and ``make eco2-equiv`` now run both steps, and
``make signoff`` runs them at each level as own checks (``equiv`` and
``equiv-routed`` for the base).

Runs
----

.. list-table::
   :header-rows: 1

   * - Level
     - Step
     - Target
     - Result
     - Wall time, peak memory
   * - Base
     - scan-stitched netlist against the RTL
     - ``make equiv``
     - EQUIVALENT
     - 24 s, 1.0 GB
   * - Base
     - routed (route-6) against the scan-stitched netlist
     - ``make equiv-routed``
     - EQUIVALENT
     - 3 s, 0.3 GB
   * - ECO 1
     - synthesized netlist against the patched RTL
     - ``make eco1-equiv-synth``
     - EQUIVALENT
     - 28 s, 1.1 GB
   * - ECO 1
     - routed against the synthesized netlist
     - ``make eco1-equiv-routed``
     - EQUIVALENT
     - 5 s, 0.3 GB
   * - ECO 2
     - synthesized netlist against the patched RTL
     - ``make eco2-equiv-synth``
     - EQUIVALENT
     - 25 s, 1.0 GB
   * - ECO 2
     - routed against the synthesized netlist
     - ``make eco2-equiv-routed``
     - EQUIVALENT
     - 5 s, 0.3 GB

Each verdict is exit 0 with the tool's own checker accepting the
certificate. The second steps compare 51,682 (base) and 51,812 (ECO)
points of the routed netlist.

A bad input
-----------

``make equiv-routed-fails`` runs the second step on the base's routed
netlist with the drivers of the output buffers of ``m_axis_tdata[2]`` and
``m_axis_tdata[3]`` swapped. The job named ``m_axis_tdata[2]`` as differing
under a register pairing that it had guessed, gave no proof (exit 2) after
59 s, and ``tools/equiv.sh`` failed, so the target passed.

Before that target existed, the second step was run by hand on a bad routed netlist: ECO 1's, with the
drivers of the output buffers of ``m_axis_tdata[2]`` and ``m_axis_tdata[3]``
swapped. The job found no relation between the registers of the two
netlists and ended without an answer (exit 2) after 51 s, and
``tools/equiv.sh`` failed on it. It did not report the difference itself,
only that it could not prove the netlists equal; only exit 0 passes. A
first bad netlist, one ``sg13g2_nand2_1`` of ``u_combiner`` turned into a
``sg13g2_nor2_1``, ended the same way after 56 s.

The single job
--------------

The single job from the RTL to the routed netlist stays a listed miss
(``make ecoN-equiv-direct``, README, ``signoff/pending``): its best runs
left 3 compare points of each ECO undecided (runs/equiv-1.rst).

Two more single jobs tried whether the synthesized netlist helps as a hint:
a copy of each ECO's synthesis stages whose hint file names the ECO's
synthesized netlist as the last middle netlist, after ``mapped``, so that
the hints lead from the RTL through the synthesis to the netlist that the
routed one is proved against in seconds.

Each ran with 4 threads and 3,600 s, beside the two-step jobs. The hints
left 2,838 compare points of ECO 1 and 2,828 of ECO 2 open, as many as the
stages alone had left in runs/equiv-1.rst, and both jobs ended with 85
points undecided and no difference (8.4 and 9.5 GB). The extra middle
netlist therefore does not carry the hints across the layout, and it is not
in the make targets. A third such job, with ``sized`` before the
synthesized netlist, was stopped after about 15 minutes to free its cores,
without a result.

Two last single jobs went without hints, as the best runs of
runs/equiv-1.rst, but with 7,200 s: ECO 1 with 8 threads and ECO 2 with 4,
side by side. Both ended with the same 3 points undecided as at 3,600 and
5,400 s (``u_lane1.u_weight.low_i`` bits 8 to 10, cones of 1,729 to 2,356
gates over 35 to 37 inputs and registers) and no difference, in 10.9 and
9.6 GB. Neither twice the threads nor a third more time moved them, so the
single job's miss is not a matter of budget within reach here.
