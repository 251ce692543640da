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

The base revision gives **SIGNOFF PASS** from the sign-off command on the
routed layout (runs/signoff-1.rst). It is **not yet signed off as a whole**,
because one of the project's own checks still fails: the two clock trees'
insertion delays lie 2.96 ns apart (signoff/pending). Neither ECO has been
made.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Setup, `func`, slow 1.08 V 125 C | >= 0 at 7.25 ns | +0.299 ns | signoff-1, `1af8d8f` |
| Hold, `func`, fast 1.32 V -40 C | >= 0 | +0.053 ns | signoff-1, `1af8d8f` |
| Setup and hold, `shift`, 40 ns | >= 0 | +17.957 ns and +0.053 ns | signoff-1, `1af8d8f` |
| Throughput | at most 1,088 cycles a pass | 1,088 (`bench_pass_cycles`) | signoff-1, `1af8d8f` |
| Lane weight stage setup slack | >= 0.8 ns | 1.050 ns | own margin check, `1af8d8f` |
| Posterior add stage setup slack | >= 1.5 ns | 1.987 ns | own margin check, `1af8d8f` |
| Static IR drop per rail | at most 3% | 0.16% | signoff-1, `1af8d8f` |
| DRC, LVS, antenna, routing | no marker | clean | signoff-1, `1af8d8f` |
| Synthesized cells | at most 62,000 | 59,511 | signoff-1, `1af8d8f` |
| Placed cells | about 31,000 planned | 74,412 | signoff-1, `1af8d8f` |
| Starting utilization, keep-out removed | 46% | 45.96% | place-1, `4b39da8` |
| Outline | 1.25:1 | die 2386.08 x 1908.90 um | place-1, `4b39da8` |
| Clock tree insertion gap, `clk` to `axil_clk` | at most 0.3625 ns | 2.96 ns (open) | own clock report, `1af8d8f` |
| Testbench, coverage, mutants | sign-off bars | pass (12 runs, 27 of 30 and 16 of 20 mutants) | signoff-1, `1af8d8f` |
| Scan shift through all 8 chains | every chain | pass on the routed netlist | own scan check, `1af8d8f` |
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
cases, the RTL at full size, the testbench (all twelve runs pass, with
coverage and mutants), the constraints of both modes, synthesis, the layout
flow to GDS, and the sign-off command's whole run on the routed base.

Open: the insertion gap between the two clock trees, which the own clock
report holds to 0.3625 ns; the hand-off views (LEF, Liberty, SPEF); both
ECOs. `LANES` is fixed at 4, because fewer lanes miss the pass limit, and
the RTL refuses any other value (runs/synth-1.rst). The lane is 2.2 times
the plan's cell estimate, so the design is about twice the planned size.
The mutant draw of seed 2 catches 25 of 30, one short of the bar
(tb/README.rst). The kit's extra DRC rules were not run.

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
| `make picture` | the placement picture |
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
