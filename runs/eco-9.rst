ECO 9: ECO 1 on base 2.0 with the clock wires held (R4)
======================================================

ECO 1 (beam exclusion) was made again on route-9 by ``make eco1`` at
commit ``9590363`` on 2026-12-27, with the same patch, rules and start as
run record ECO 7, but with a routing step that holds the clock wires. The
start's timing came from route-9's sign-off parasitics. The stage took
94 s. Everything in run record ECO 7 about the patch, the sweep, the
spares and R2 (the leaf of each new flop) holds for this build: the same
765 changed endpoints, 26 new registers on the same 15 leaves, 380 cells
copied, 18 isolation buffers.

R4 asks that ECO 1's routing hold the wires of every clock net but the
leaves that take a new flop, and that those keep their wires and gain
only the new branch.

How the stage holds them
------------------------

Six trials in a separate worktree on the same start and patch (rows
``eco-9-a`` to ``eco-9-f`` of ``runs/runs.csv``; all but the last timed the
start by extraction alone) led to the stage as committed:

* a: ``dont_touch`` on the clock nets during the route holds nothing: the
  router still moved via stacks and wires of 24 clock nets whose sinks
  stayed.
* b: every untouched clock net made a special net for the route, with
  obstructions that keep its rule's spacing (the stage of run record ECO
  5): the router ended its first route at 11 violations, 10 of them at
  pins of new or rewired cells under clock wires on Metal2.
* c: new cells kept off clock Metal1 and Metal2 shapes while they are
  legalized: the held route ended with no violation in 30 s, and every
  held net kept its wires. The leaves that took new flops lost up to 20 of
  some 30 wires and vias: the incremental global route plans each net
  that it saw change anew, and the detailed router keeps only the parts of
  the old wires inside the new plan.
* d: a special copy of a grown leaf's old wires beside the net did not
  help: the router routed the whole net again over its own copy (183
  violations); stopped.
* e: the new sinks taken off these nets while the incremental route
  closes and put back after it: the detailed router kept every old wire
  and joined each new sink to them. This is the stage as committed.
* f: see the end of this record.

The stage compares every clock net's wires with the start's at its end. A
wire counts as kept where wires of the same layer and line cover it, since
the router splits a wire where a new branch joins it:

.. code-block:: text

   flow: 27 new sinks of 17 clock nets are joined to their wires by the detailed router
   flow: route attempt 1 with 2968 clock nets held, 1621 obstructions keep their rule's spacing
   flow: 0 router violations
   flow: clock nets: 2969 with the start's wiring, 16 grown by new branches alone, 0 changed

The 17 clock nets are the 15 leaves with new flops, the branch of the core
reset tree that took the isolation buffer of the new registers' reset, and
one net whose connection moved back to it; 16 have new sinks. No clock net
was given up to the router.

``make eco1-clock-held`` (``scripts/clock_shift.py --require-held``) checks
the same by the DEF files of base and ECO 1 and fails on any other change;
it is one of ECO 1's own sign-off checks. ``make eco1-clock-held-fails``
moves one wire of ``clknet_0_clk`` by two tracks in a copy of ECO 1's DEF,
and the check fails (``rewired clknet_0_clk``, "clock wires held: no").
Release 2.0's ECO 1 (commit ``e0fcf74``) fails it too: 25 clock nets
rewired, and 15 of the 16 with new sinks lost wires.

Before and after
----------------

"Before" is release 2.0's ECO 1 (run record ECO 7, sign-off build
``record21_eco1``); "after" is this build (``record22_eco1``). Both are
made on the same start, route-9.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (route-9)
     - ECO 1, before
     - ECO 1, after
   * - Clock nets with the start's wiring, grown by new branches alone,
       changed (by ``scripts/clock_shift.py``)
     -
     - 2,944, 1, 40
     - 2,969, 16, 0
   * - Sign-off setup, ``func``, slow (ns)
     - +0.115
     - +0.115
     - +0.115
   * - Sign-off hold, both modes, fast (ns)
     - +0.032
     - +0.035
     - +0.035
   * - Worst recovery, slow (ns)
     - +2.704
     - +2.666
     - +2.593
   * - ``clk`` spread, slow, typical, fast (ns)
     - 0.594, 0.370, 0.250
     - 0.577, 0.357, 0.241
     - 0.605, 0.377, 0.270
   * - ``axil_clk`` spread, slow, typical, fast (ns)
     - 0.236, 0.148, 0.103
     - 0.246, 0.156, 0.108
     - 0.254, 0.160, 0.111
   * - Mean insertion gap, slow, typical, fast (ns)
     - 0.083, 0.070, 0.032
     - 0.092, 0.077, 0.037
     - 0.112, 0.088, 0.043
   * - Late arrival shift at the 86 old sinks of the 15 leaves with new
       flops, slow (ps)
     -
     - 8 to 65, mean 32
     - 12 to 112, mean 54
   * - Late arrival shift at all 9,992 clock pins that both share, slow
       (ps)
     -
     - -16 to 65, median 9
     - 1 to 190, median 18
   * - Lane weight stage slack (ns)
     - 0.890
     - 0.886
     - 0.862
   * - Clock tree power (mW)
     - 13.46
     - 13.5
     - 13.70
   * - Workload power (mW)
     - 88.49
     - 88.88
     - 89.05

The shift at each leaf that took new flops, after (ps, slow corner, from
``make eco1-clock-held``): ``clknet_leaf_292_clk`` 111,
``clknet_leaf_64_clk`` 102, ``clknet_leaf_301_clk`` 91,
``clknet_leaf_295_clk`` 90, ``clknet_leaf_296_clk`` 85,
``clknet_leaf_311_clk`` 76, ``clknet_leaf_539_clk`` 62,
``clknet_leaf_302_clk`` 50, ``clknet_leaf_319_clk`` 48,
``clknet_leaf_399_clk`` 28, the four ``axil_clk`` leaves 12 to 19 and
``clknet_leaf_729_clk`` 18. Each of these leaves now carries its old wires
and a new branch to flops up to 97 um from its buffer, where the build
before routed the leaf anew as one tree.

The five worst unchanged setup paths on the stage's own extraction, slow
corner (``before_extracted_unchanged.txt`` and ``after_unchanged.txt``):

.. list-table::
   :header-rows: 1

   * - Start (ns)
     - ECO 1 before (ns)
     - ECO 1 after (ns)
     - Path
   * - 0.164
     - 0.164
     - 0.164
     - ``u_lane1.u_correlator.tail_a2_i[14]`` to ``u_lane1.u_update.cross_low[19]``
   * - 0.164
     - 0.164
     - 0.164
     - the same to ``cross_low[18]``
   * - 0.197
     - 0.197
     - 0.197
     - the same to ``cross_low[17]``
   * - 0.216
     - 0.216
     - 0.213
     - ``u_lane1.segment_length[1]`` to ``u_lane1.u_correlator.e[77]``
   * - 0.226
     - 0.225
     - 0.224
     - ``u_lane1.segment_length[1]`` to ``u_lane1.u_correlator.e[103]``

The same on the sign-off timing tables, slow corner, ``func`` (endpoints in
order of the after column; read from ``timing/func/slow_1p08V_125C/sta.tsv``
of the three record runs):

.. list-table::
   :header-rows: 1

   * - Base (ns)
     - ECO 1 before (ns)
     - ECO 1 after (ns)
     - Path
   * - 0.1148
     - 0.1148
     - 0.1150
     - ``u_lane1.u_correlator.tail_a2_i[14]`` to ``u_lane1.u_update.cross_low[19]``
   * - 0.1148
     - 0.1148
     - 0.1150
     - the same to ``cross_low[18]``
   * - 0.1251
     - 0.1233
     - 0.1229
     - ``u_lane0.u_correlator.tail_a2_i[15]`` to ``u_lane0.u_update.cross_high[16]``
   * - 0.1259
     - 0.1241
     - 0.1238
     - the same to ``cross_high[18]``
   * - 0.1514
     - 0.1494
     - 0.1280
     - ``u_lane1.segment_length[0]`` to ``u_lane1.u_correlator.tail_a2_i[15]``

Holding the wires costs the new neighbours
------------------------------------------

The clock wires are held, but the arrivals moved more than in the build
before, across the tree and not only at the leaves with new flops: the
lane estimate holds by 60 to 98 ps on average, the estimate stores by 78
to 94 ps, lane 2's rotator by 81 ps (run before: 2 to 28 ps). The cause is
coupling. The router takes a special net for a fixed shape and no clock,
so it lays new wires on the tracks beside it as readily as anywhere. A
count of parallel wire on the tracks next to clock wires, on the DEF files
(a script in the build folder, not committed), gave 24.2 mm on route-9,
25.4 mm on ECO 1 before and 56.0 mm on ECO 1 after, with 271 clock nets
gaining over 20 um. The worst is ``clknet_leaf_18_clk``: its 384 um wire
on Metal5 at y = 890.82 um now has the new nets ``net25891`` and
``eco1_net_68`` on the tracks at either side, and its coupling capacitance
in the sign-off extraction rose from 1.6 to 197 fF. Setup and hold at
sign-off kept their worst figures, and the clock spread and gap stay
within their limits, but the last of the five worst paths above lost 21 ps.

Trial f also closed the free tracks beside every held clock wire longer
than 5 um to the route (29,230 obstructions, cut back from the
wires already there) did not converge: 31 violations after 300 s, and the
stage gave 34 clock nets up to the router. It was stopped and not
adopted. This stays open (README).

Sign-off
--------

The record run (build folder ``record22_eco1``) gave SIGNOFF PASS with 30
checks passed and the power goal of 90 mW:

.. code-block:: text

   figures: ... power_mw=89.055 ... setup_slack_ns=0.11502 hold_slack_ns=0.035051 ...
   SIGNOFF PASS dewberry_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Frozen: ports, clock tree, placement, pins and outline as in the frozen
table (``make eco1-frozen`` wrote it unchanged); cells added 557, removed
223, resized 0, moved 0. The endpoint compare of the routed netlist with
the ECO 1 synthesis found none of 23,808 endpoints differ.

The release bars (``--release``, build folder ``release22_eco1``) passed with
the record compared: SIGNOFF PASS, 31 checks. A first start of this run
was stopped by the kernel's memory limit beside three other runs, after
its equiv check, and it was run again whole.

Own checks on the same layout, each passed: floorplan of the final layout,
scan shift through all 8 chains, four-state reset of RTL and netlist,
clock report at three corners, stage margins (lane weight 0.862 ns,
posterior add 4.591 ns of the 4.5 ns kept), ``make eco1-clock-held``,
``make eco1-equiv`` (synthesized netlist against the patched RTL, then
routed against synthesized: both proved) and the views.

A first build of this stage, on the same commit, timed the start by
extraction alone, because the working build's base sign-off parasitics
were older than its layout; it gave the same clock figures and
SIGNOFF PASS at 89.046 mW. The sign-off parasitics of route-9's record run
(equal to the plain run's but for their date line) were then put in the
plain run's folder, as a clean build has them, and the stage was run
again; only that second build is recorded here and used by ECO 2.
