# Dewberry-MRC

Dewberry-MRC is the multi-beam soft-combining channel tracker of a satellite
IoT ground-station receiver. It takes blocks of 256 entries of 16 beams from
the beamformer, combines the beams with per-beam Doppler rotation and
conjugate channel gains, accumulates the repetitions of each symbol into
LLRs, refines the gain and Doppler estimates over several EM passes, and
sends the posteriors to the decoder. It is built for IHP SG13G2 at 138 MHz
with four beam lanes and 14 SRAM macros.

![Routed layout](doc/images/layout.png)

The picture shows the routed base layout of run route-6
(`make picture-final`): four lane strips of ping and pong sample SRAMs with
their estimate stores, the posterior SRAMs of the combiner in the east
column, and the keep-out at the southeast corner.

## Targets and results

Base is route-6 (first built at commit `beb001d`); ECO 1 and ECO 2 are the
ECO stages (first made at commit `52a33fd`) (runs/route-6.rst,
runs/eco-1.rst, runs/eco-2.rst). Sign-off figures are from the record runs
of the rebuild at commit `318d7ed` (build folders `record_base`,
`record_eco1`, `record_eco2`, runs/signoff-3.rst), equal to those of the
first runs. The equivalence job's figures come from runs of 2026-12-26 on
the databases of that rebuild, with the make targets of commit `aaf0874`
(runs/equiv-3.rst).

| Target | Limit | Base | ECO 1 | ECO 2 (cumulative) |
| --- | --- | --- | --- | --- |
| Setup, `func`, slow 1.08 V 125 C | >= 0 at 7.25 ns | +0.395 ns | +0.180 ns | +0.180 ns |
| Hold, `func`, fast 1.32 V -40 C | >= 0 | +0.026 ns | +0.033 ns | +0.033 ns |
| Setup and hold, `shift`, 40 ns | >= 0 | +18.176 and +0.026 ns | +17.895 and +0.033 ns | +17.895 and +0.033 ns |
| Throughput (`bench_pass_cycles`) | at most 1,088 cycles a pass | 1,088 | 1,088 | 1,088 |
| Lane weight stage setup slack | 0.8 ns kept in the base, then spent by ECO 1 | 1.338 ns | 1.330 ns | 1.330 ns |
| Posterior add stage setup slack | 1.5 ns kept until ECO 2 spends it | 2.003 ns | 2.003 ns | 0.196 ns |
| Static IR drop per rail | at most 3% | 0.21% | 0.215% | 0.215% |
| DRC, LVS, antenna, routing | no marker | clean | clean | clean |
| Kit's extra DRC rules | no marker | clean (runs/drc-extra-1.rst) | clean (runs/drc-extra-1.rst) | clean (runs/drc-extra-1.rst) |
| Synthesized cells | at most 93,000 (the size check allows 1.5 times the planned 62,000) | 59,542 | 59,424 | 59,566 |
| Placed cells | about 31,000 planned | 73,434 | 73,825 | 74,160 |
| Outline (locked at RTL freeze) | die 4,554,700 to 4,554,800 um2 | 2386.08 x 1908.90 um | same | same |
| Clock insertion gap, `clk` to `axil_clk` | at most 0.3625 ns | 0.051 ns slow, 0.080 at most | 0.056 ns slow, 0.084 at most | 0.057 ns slow, 0.084 at most |
| Clock tree spread, `clk` and `axil_clk`, slow | at most 0.725 ns | 0.546 and 0.184 ns | 0.634 and 0.340 ns | 0.634 and 0.340 ns |
| Testbench, coverage, mutants | sign-off bars | pass, 28 of 30 and 17 of 20 | pass, 28 of 30 and 17 of 20 | pass, 28 of 30 and 17 of 20 |
| Scan shift through all 8 chains | every chain | pass | pass | pass |
| Power on the workload | not limited | 112.2 mW | 112.6 mW | 112.7 mW |
| Start cells moved by the ECO | at most 400 | | 0 | 0 |
| Cells added, removed, resized | | | 643, 252, 0 | 468, 133, 0 |
| Routed netlist against the synthesized netlist, sign-off `equiv` | proved | proved | proved | proved |
| Routed netlist against the RTL, sign-off `rtl` | proved | pass, 870 of 32,471 compare points by random cycles | pass, 870 of 32,549 by random cycles | pass, 883 of 32,549 by random cycles |
| Netlist against the RTL, equivalence job | proved | proved in two steps: scan-stitched netlist against the RTL (`make equiv`, in CI) and routed netlist against the scan-stitched one (`make equiv-routed`) | proved in two steps (`make eco1-equiv`): synthesized netlist against the patched RTL, routed netlist against the synthesized one | proved in two steps (`make eco2-equiv`), as ECO 1 |

Thin margins: hold at the fast corner is 26 ps on the base and 33 ps on
both ECO levels, on the AXI4-Lite address input `s_axil_araddr[2]`. After
ECO 2 the posterior add stage keeps 0.196 ns, as planned, because ECO 2
spends that stage's reserve. No other slack is under 50 ps. The new flops
of ECO 1 hang on existing clock leaves, which widens the spread of `clk`
from 0.546 to 0.634 ns and of `axil_clk` from 0.184 to 0.340 ns.

## Release 1.0

Release 1.0 holds three levels, each built by `make signoff` from the
committed files:

| Level | What it is | Sign-off configuration |
| --- | --- | --- |
| Base | the frozen RTL with the write-back start fix, routed (route-6) | `signoff/dewberry.toml` |
| ECO 1 | beam exclusion, made on the routed base | `signoff/dewberry_eco1.toml` |
| ECO 2 | the LLR format, made on the routed ECO 1, so the cumulative revision | `signoff/dewberry_eco2.toml` |

Release 1.0 is declared at the commit that holds this README. Its design,
layout scripts and constraints are those of commit `52a33fd`; later commits
add checks, records and documents and leave the three layouts as they are.
The figures above come from the rebuild at commit `318d7ed` with an empty
build folder, which gave the same figures as the first runs of each level,
and `make signoff` on a fresh clone of commit `24475f9` reproduced them on
all three levels with SIGNOFF PASS (runs/signoff-3.rst). On a fresh
clone of commit `04f615d`, `make signoff` did so again, now with the
two-step equivalence proof of each level as an own check, and built routed
netlists identical to those of the figures. Each level gives
SIGNOFF PASS in its record run (`--record`) and again with the release bars
(`--release`), and passes every own check (floorplan with the GDS layer
check, scan shift through all 8 chains, four-state reset, clock report,
stage margins, the two-step equivalence, and the top-level check of the
views). The equivalence job
proves each level's routed netlist against its RTL in two steps, by way of
the netlist before layout (runs/equiv-3.rst); the single job straight from
the RTL to the routed netlist stays a listed miss (below). Both ECO rules still
wait for their approval, beam exclusion by the ground-station customer and
the LLR format by the decoder team (doc/integration.rst).

## The ECOs' start

The RTL was frozen at commit `83dae9f` with the outline above and changed
once since, for the write-back start fault that the testbench found
(doc/design_review.rst, row 30). The RTL and scripts of commit `beb001d`
build the ECOs' start database, route-6. Since then the base's RTL and
layout scripts are unchanged; later commits add the ECO stages, checks and
records, which leave the base's build as it is.

## What is closed and what is open

Closed: the specification and interface with both ECO rules, the reference
model with both ECOs as options, the RTL at full size, the testbench
(twelve runs, coverage and mutants at the default draw and seeds 2 and 3),
the constraints of both modes, synthesis, the layout flow to GDS, the base
sign-off with the own checks, the ECO patches of RTL, testbench and cases,
the ECO layout stages on the routed database, the sign-off of both ECO
levels with their frozen tables and moved-cell goals, and the equivalence
of each level's routed netlist with its RTL in two steps.

Open:

* The equivalence job straight from the RTL to a routed netlist does not
  finish (`make eco1-equiv-direct`, `make eco2-equiv-direct`, listed in
  `signoff/pending`). It finds no difference, but leaves product bits of
  the lane multipliers undecided: 3 compare points of each ECO at best
  (without hints, alike at 5,400 s and at 7,200 s with 8 threads), 44 to
  111 in runs of 7,200 s with synthesis
  stages as hints, and 106 on the base's routed netlist (runs/equiv-1.rst).
  The routed netlists are proved in two steps of the same job instead
  (runs/equiv-3.rst): the netlist before layout against the RTL, then the
  routed netlist against that same netlist, in 3 to 28 s a step. Both steps
  hold `scan_en` at 0 and do not look for glitches on the clocks and resets.
  The bad routed netlist tried on the second step (two output drivers
  swapped) made the job end without an answer, which fails, rather than
  with a reported difference.
  The sign-off's `rtl` check rests on random cycles for about 880 compare
  points of each level.
* The clock tree is route-5's kind, built by the tree builder. Two other
  structures were derived and tried at the clock stage and neither beat it:
  a trunk to taps at the lane strips (runs/cts-1.rst), and the SRAMs
  clocked 0.15 ns ahead of their write registers, which saved 162 of 1,076
  hold buffers but widened the `clk` spread from 0.263 to 0.445 ns
  (runs/cts-2.rst). Neither was routed.
* `LANES` is fixed at 4, because fewer lanes miss the pass limit
  (doc/specification.rst, section Size as built). The design is about twice
  the planned size.
* The ECO 1 rule is about 280 gates and ECO 2 about 90, against the plan's
  estimates of 120 and 60 (eco/README.rst).
* The views have been checked in the project's own small top level, not in
  the chip's.

## Using the repository

You need the installed sign-off command `signoff`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3, and the
synthesis, place-and-route, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests and cases of all three levels, testbench with coverage and mutants of the base and both ECO revisions, flow through scan stitching, equivalence of the stitched netlist with the RTL, early sign-off of the base and of both ECO netlists, and the bad-input checks |
| `make place` | synthesis and layout of the base through detailed placement |
| `make gds` | the routed and streamed base layout |
| `make eco1` and `make eco2` | the ECO stages on the routed base and on the routed ECO 1, to GDS |
| `make signoff` | for the base, ECO 1 and ECO 2 in turn: the whole sign-off run, the own checks (floorplan, scan shift, four-state reset, clock report, stage margins, equivalence in two steps) and the views |
| `make equiv` and `make equiv-routed` | the equivalence job of the base: scan-stitched netlist against the RTL, then routed netlist against the scan-stitched one (under a minute) |
| `make eco1-equiv` and `make eco2-equiv` | the same two steps for each ECO: synthesized netlist against the patched RTL (`ecoN-equiv-synth`), then routed netlist against the synthesized one (`ecoN-equiv-routed`), under a minute |
| `make eco1-equiv-direct` and `make eco2-equiv-direct` | the job straight from the patched RTL to the routed netlist, a listed miss (two hours each, ends undecided) |
| `make picture` and `make picture-final` | pictures of the placed and the routed base layout |
| `make views` | the hand-off views of the base in `build/dewberry/views/`, with the top-level check |
| `signoff run signoff/dewberry.toml --only lock,design,bench --out build/bench` | the testbench alone |

Make `build/` a link to a folder outside the checkout if you want builds to
survive a fresh clone. A stage is rebuilt when the content of its inputs
changes.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review, floorplan derivation, integration notes |
| `rtl/` | SystemVerilog of the base, one module per file |
| `eco/` | the ECO patches of RTL and testbench, and the ECO cases |
| `tb/` | top-level testbench and its test plan |
| `model/` | bit-accurate reference model and case generator |
| `tests/` | cases of the base, scan shift and four-state reset benches, own checks |
| `constraints/` | SDC of the `func` and `shift` modes, layout margins |
| `flow/` | layout scripts, one per stage, and the ECO stages |
| `tools/` | tool commands, synthesis script, equivalence job |
| `signoff/` | sign-off configurations of the three levels, frozen tables and the locked limits |
| `scripts/` | floorplan, GDS layer, view, scan and ECO scripts |
| `runs/` | run table, sign-off figures and run records |
