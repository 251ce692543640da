# Dewberry-MRC

Dewberry-MRC is the multi-beam soft-combining channel tracker of a satellite
IoT ground-station receiver. It takes blocks of 256 entries of 16 beams from
the beamformer, combines the beams with per-beam Doppler rotation and
conjugate channel gains, accumulates the repetitions of each symbol into
LLRs, refines the gain and Doppler estimates over several EM passes, and
sends the posteriors to the decoder. It is built for IHP SG13G2 at 138 MHz
with four beam lanes and 14 SRAM macros.

![Routed layout](doc/images/layout.png)

The picture shows the routed layout of run route-5 (`make picture-final`):
four lane strips of ping and pong sample SRAMs with their estimate stores,
the posterior SRAMs of the combiner in the east column, and the keep-out at
the southeast corner.

## Targets and results

The base revision is **signed off**: the sign-off command gives SIGNOFF PASS
on the routed layout of route-5, and every one of the project's own checks
passes (runs/signoff-2.rst). `make signoff` on a fresh clone of commit
`5be68ba` rebuilt it in 17 minutes with the same figures, and the release
bars (`--release`) pass as well. Neither ECO has
been made, so the cumulative ECO revision does not exist yet.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Setup, `func`, slow 1.08 V 125 C | >= 0 at 7.25 ns | +0.303 ns | signoff-2, `8232966` |
| Hold, `func`, fast 1.32 V -40 C | >= 0 | +0.015 ns | signoff-2, `8232966` |
| Setup and hold, `shift`, 40 ns | >= 0 | +18.364 ns and +0.015 ns | signoff-2, `8232966` |
| Throughput | at most 1,088 cycles a pass | 1,088 (`bench_pass_cycles`) | signoff-2, `8232966` |
| Lane weight stage setup slack | >= 0.8 ns | 1.253 ns | own margin check, `8232966` |
| Posterior add stage setup slack | >= 1.5 ns | 1.910 ns | own margin check, `8232966` |
| Static IR drop per rail | at most 3% | 0.17% | signoff-2, `8232966` |
| DRC, LVS, antenna, routing | no marker | clean | signoff-2, `8232966` |
| Synthesized cells | at most 93,000 (the size check allows 1.5 times the planned 62,000) | 59,511 | signoff-2, `8232966` |
| Placed cells | about 31,000 planned | 73,440 | signoff-2, `8232966` |
| Starting utilization, keep-out removed | 46% | 45.96% | place-1, `4b39da8` |
| Outline | 1.25:1 | die 2386.08 x 1908.90 um | place-1, `4b39da8` |
| Clock insertion gap, `clk` to `axil_clk` | at most 0.3625 ns | 0.054 ns slow, 0.089 typical, 0.086 fast | own clock report, `8232966` |
| Clock tree spread | at most 0.725 ns | 0.497 ns (`clk`, slow) | own clock report, `8232966` |
| Testbench, coverage, mutants | sign-off bars | pass (12 runs, 27 of 30 and 16 of 20 mutants) | signoff-2, `8232966` |
| Scan shift through all 8 chains | every chain | pass on the routed netlist | own scan check, `8232966` |
| Power on the workload | not limited | 111.9 mW | signoff-2, `8232966` |
| ECO 1 and ECO 2 | sign-off, at most 400 moved instances each | not made | |

## RTL freeze

The RTL is frozen at the RTL of commit `83dae9f`, unchanged since. At the
freeze `LANES` is 4, the design has 59,511 synthesized and 74,412 placed
cells, and the outline is fixed at a die of 2386.08 x 1908.90 um with a
core of 2339.04 x 1871.10 um, the 1.25:1 rectangle that 46% starting
utilization gives with the keep-out taken out (doc/floorplan.rst). Later RTL
changes need a reason from a report, a review or a failing test.

## What is closed and what is open

Closed: the specification and interface, the reference model and its
cases, the RTL at full size, the testbench (twelve runs, with coverage and
mutants), the constraints of both modes, synthesis, the layout flow to GDS,
the hand-off views (`make views`: GDS, netlist, LEF abstract, Liberty at
three corners, SPEF, SDC), and the whole sign-off of the base revision with
the own checks.

Open: both ECOs, their sign-off configurations and their patches. The hold
slack at the fast corner is thin (15 ps, on an AXI4-Lite input path). The
views have not been checked at a top level. `LANES` is fixed at 4,
because fewer lanes miss the pass limit, and the RTL refuses any other
value (runs/synth-1.rst). The lane is 2.2 times the plan's cell estimate,
so the design is about twice the planned size. The mutant draw of seed 2
catches 25 of 30, one short of the bar, and the sign-off configuration uses
the default draw (tb/README.rst). The kit's extra DRC rules were not run.

## Using the repository

You need the installed sign-off command `signoff`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3, and the
synthesis, place-and-route, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, testbench with coverage and mutants, flow through scan stitching, equivalence of the stitched netlist with the RTL, early sign-off of both modes, floorplan check |
| `make place` | synthesis and layout through detailed placement |
| `make gds` | the routed and streamed layout |
| `make signoff` | the whole sign-off run on the layout, then the own checks (floorplan, scan shift, four-state reset, clock report, stage margins) |
| `make picture` and `make picture-final` | pictures of the placed and the routed layout |
| `make views` | the hand-off views in `build/dewberry/views/` |
| `signoff run signoff/dewberry.toml --only lock,design,bench --out build/bench` | the testbench alone |

Make `build/` a link to a folder outside the checkout if you want builds to
survive a fresh clone. A stage is rebuilt when the content of its inputs
changes.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review, floorplan derivation |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and its test plan |
| `model/` | bit-accurate reference model and case generator |
| `tests/cases/` | cases generated by the model |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage |
| `tools/` | tool commands, synthesis script, equivalence job |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | floorplan and scan check |
| `runs/` | run table and run records |
