# Dewberry-MRC

Dewberry-MRC is the multi-beam soft-combining channel tracker of a satellite
IoT ground-station receiver. It takes blocks of 256 entries of 16 beams from
the beamformer, combines the beams with per-beam Doppler rotation and
conjugate channel gains, accumulates the repetitions of each symbol into
LLRs, refines the gain and Doppler estimates over several EM passes, and
sends the posteriors to the decoder. It is built for IHP SG13G2 at 138 MHz
with four beam lanes and 14 SRAM macros.

![Routed layout](doc/images/layout.png)

The picture shows the routed base layout of release 1.1, run route-7
(`make picture-final`): four lane strips of ping and pong sample SRAMs with
their estimate stores, the posterior SRAMs of the combiner in the east
column, and the keep-out at the southeast corner.

## Targets and results

Release 1.1 holds the base with spare cells (route-7), ECO 1 made again on
it, and ECO 2 made from the spares as a metal-only change (runs/route-7.rst,
runs/eco-3.rst, runs/eco-4.rst). The figures come from the record runs of
commits `057ae55` (base) and `ad40114` (ECO levels) (build folders `record_base`, `record_eco1`,
`record_eco2`, runs/signoff-4.rst), with the own checks run on the same
databases.

| Target | Limit | Base | ECO 1 | ECO 2 (cumulative) |
| --- | --- | --- | --- | --- |
| Setup, `func`, slow 1.08 V 125 C | >= 0 at 7.25 ns | +0.042 ns | +0.016 ns | +0.016 ns |
| Hold, `func`, fast 1.32 V -40 C | >= 0 | +0.036 ns | +0.036 ns | +0.036 ns |
| Setup and hold, `shift`, 40 ns | >= 0 | +17.876 and +0.035 ns | +17.886 and +0.036 ns | +17.886 and +0.036 ns |
| Throughput (`bench_pass_cycles`) | at most 1,088 cycles a pass | 1,088 | 1,088 | 1,088 |
| Lane weight stage setup slack | 0.8 ns kept in the base, then spent by ECO 1 | 1.000 ns | 0.951 ns | 0.951 ns |
| Posterior add stage setup slack | at least 1.5 ns by the specification; 4.5 ns kept until ECO 2 spends it | 4.543 ns | 4.543 ns | 1.267 ns |
| Static IR drop per rail | at most 3% | 0.16% | 0.16% | 0.16% |
| DRC, LVS, antenna, routing | no marker | clean | clean | clean |
| Kit's extra DRC rules | no marker | not run on release 1.1 | not run on release 1.1 | clean (runs/drc-extra-1.rst) |
| Synthesized cells | at most 93,000 (the size check allows 1.5 times the planned 62,000) | 59,558 | 59,553 | 59,689 (ECO 1 netlist with the patch) |
| Placed cells | about 31,000 by the first estimate, about 73,400 as corrected at RTL freeze | 76,538, of which 2,200 spares | 76,883 | 76,883 |
| Spare cells | 2.9% of the placed cells; the combiner's islands hold twice ECO 2's patch in every type | 2,200 in 56 islands, all free | all free and in place | 156 used (136 patch gates, 20 buffers), 1,492 free |
| Masks changed against the start | | | every mask | Metal1 to Metal5 and Via1 to Via4 |
| Outline (locked at RTL freeze) | die 4,554,700 to 4,554,800 um2 | 2386.08 x 1908.90 um | same | same |
| Clock insertion gap, `clk` to `axil_clk` | at most 0.3625 ns | 0.062 ns slow, 0.071 at most | 0.070 ns slow, 0.079 at most | 0.070 ns slow, 0.079 at most |
| Clock tree spread, `clk` and `axil_clk`, slow | at most 0.725 ns | 0.475 and 0.276 ns | 0.499 and 0.299 ns | 0.499 and 0.299 ns |
| Testbench, coverage, mutants | sign-off bars | pass, 28 of 30 and 17 of 20 | pass, 28 of 30 and 17 of 20 | pass, 28 of 30 and 17 of 20 |
| Scan shift through all 8 chains | every chain | pass | pass | pass |
| Power on the workload | not limited | 111.9 mW | 112.3 mW | 112.3 mW |
| Start cells moved by the ECO | at most 400 for ECO 1, none for ECO 2 | | 0 | 0 |
| Cells added, removed, resized | none for ECO 2 | | 592, 247, 0 | 0, 0, 0 |
| Nets rerouted against the start (sign-off `frozen`) | | | 1,633 | 342 |
| Routed netlist against the synthesized netlist, sign-off `equiv` | proved | proved | proved | proved, against the ECO 1 netlist with the patch |
| Routed netlist against the RTL, sign-off `rtl` | proved | pass, 870 of 32,471 compare points by random cycles | pass, 705 of 32,549 by random cycles | pass, 704 of 32,549 by random cycles |
| Netlist against the RTL, equivalence job | proved | proved in two steps: scan-stitched netlist against the RTL (`make equiv`, in CI) and routed netlist against the scan-stitched one (`make equiv-routed`) | proved in two steps (`make eco1-equiv`): synthesized netlist against the patched RTL, routed netlist against the synthesized one | proved in two steps (`make eco2-equiv`): the ECO 1 netlist with the patch against the ECO 2 RTL, routed netlist against that netlist |

Thin margins: setup at the slow corner is 42 ps on the base, on the
recovery of the lane tag registers' reset through 20 buffers of the reset
tree, and 16 ps on both ECO levels, on the read of the sample SRAM
`u_bank1_sram0` into `capture_q[313]`. ECO 1 changed no wire of that path,
but moved its clock arrivals by 45 and 18 ps (runs/eco-3.rst). Hold is 35
to 36 ps on every level. ECO 2 spends 3.28 ns of the posterior add stage's
4.5 ns and leaves 1.267 ns.

## Release 1.1

Release 1.1 holds three levels, each built by `make signoff` from the
committed files:

| Level | What it is | Sign-off configuration |
| --- | --- | --- |
| Base | the frozen RTL with 2,200 spare cells in 56 islands, routed (route-7) | `signoff/dewberry.toml` |
| ECO 1 | beam exclusion, made on the routed base with new cells, all masks | `signoff/dewberry_eco1.toml` |
| ECO 2 | the LLR format, wired from spare cells on the routed ECO 1, metal and via masks up to Metal5 only, so the cumulative revision | `signoff/dewberry_eco2.toml` |

Release 1.1 is declared at the commit that holds this README. Each level
gives SIGNOFF PASS in its record run (`--record`) and with the release bars
(`--release`), and passes every own
check: floorplan with the GDS layer check, scan shift through all 8
chains, four-state reset, clock report, stage margins, the two-step
equivalence, and the top-level check of the views. `make signoff` on a
fresh clone rebuilt all three levels with the same routed layouts and gave
SIGNOFF PASS with the records compared, ECO 2 after a fix of its make
prerequisites that the run found (runs/signoff-4.rst). Both ECO
rules still wait for their approval, beam exclusion by the ground-station
customer and the LLR format by the decoder team (doc/integration.rst). If
the LLR format is approved after ECO 1's base layers have gone to mask,
ECO 2 needs new metal and via masks up to Metal5 only.

## Release 1.0

Release 1.0 is commit `dea1d33`. It made ECO 2 with new cells in free
sites, so its ECO 2 changes every mask, and its base holds no spare cells.
To build it, check out that commit into a folder of its own, make `build/`
there a link to an empty folder, and run `make signoff`. Its README gives
its figures, and runs/signoff-3.rst how they were reproduced.

## What is closed and what is open

Closed: the specification and interface with both ECO rules, the reference
model with both ECOs as options, the RTL at full size, the testbench
(twelve runs, coverage and mutants), the constraints of both modes,
synthesis, the layout flow to GDS with 2,200 spare cells, the base sign-off
with the own checks, the ECO patches of RTL and testbench, ECO 1 on the
routed base with the two fixes of release 1.0's findings (design review
rows 31 and 32), ECO 2 from spare cells as a metal-only change, the
sign-off of all three levels, and the equivalence of each level's routed
netlist with its RTL in two steps.

Open:

* The equivalence job straight from the RTL to a routed ECO netlist does
  not finish (`make eco1-equiv-direct`, `make eco2-equiv-direct`, listed in
  `signoff/pending`). On release 1.0's netlists it found no difference but
  left product bits of the lane multipliers undecided, 3 compare points at
  best (runs/equiv-1.rst). It was not run on release 1.1's netlists. Each
  routed netlist is proved in two steps of the same job instead
  (runs/equiv-3.rst, runs/eco-4.rst). Both steps hold `scan_en` at 0 and do
  not look for glitches on the clocks and resets. The sign-off's `rtl`
  check rests on random cycles for 700 to 870 compare points of each level.
* The LLR format patch is 136 spare gates, and ECO 1 about 280 cone gates,
  against the plan's estimates of 60 and 120 (eco/README.rst). The patch
  costs about 3 ns of the posterior add stage, so the base keeps 4.5 ns
  there, three times the specification's 1.5 ns.
* Setup at the slow corner is thin: 42 ps on the base, on the recovery of
  the lane tag registers' reset through 20 buffers of the reset tree, and
  16 ps on both ECO levels, where ECO 1's router moved clock wires beside
  the nets it rerouted. ECO 1's stage holds no clock wire.
* ECO 2 rerouted 16 nets besides its 324 changed ones: 12 held nets that
  stood in the way at the pins of used spares, and 4 that the router's last
  pass moved to clear markers between spliced and held wires
  (runs/eco-4.rst).
* `LANES` is fixed at 4, because fewer lanes miss the pass limit
  (doc/specification.rst, section Size as built). The design is about twice
  the planned size.
* The clock tree is the tree builder's own. Two other structures were tried
  at the clock stage in release 1.0 and neither beat it (runs/cts-1.rst,
  runs/cts-2.rst).
* The views have been checked in the project's own small top level, not in
  the chip's.

## Using the repository

You need the installed sign-off command `signoff`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3, and the
synthesis, place-and-route, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests and cases of all three levels, testbench with coverage and mutants of the base and both ECO revisions, flow through scan stitching, equivalence of the stitched netlist with the RTL, early sign-off of the base and of both ECO netlists, the LLR patch's cases and proof, and the bad-input checks |
| `make place` | synthesis and layout of the base through detailed placement, spare cells included |
| `make gds` | the routed and streamed base layout |
| `make eco1` | ECO 1 on the routed base, to GDS |
| `make eco2` | ECO 2 from the spare cells of the routed ECO 1, to GDS, as a metal-only change |
| `make signoff` | for the base, ECO 1 and ECO 2 in turn: the whole sign-off run, the own checks (floorplan, scan shift, four-state reset, clock report, stage margins, equivalence in two steps) and the views |
| `make equiv` and `make equiv-routed` | the equivalence job of the base: scan-stitched netlist against the RTL, then routed netlist against the scan-stitched one (under a minute) |
| `make eco1-equiv` | the same two steps for ECO 1: synthesized netlist against the patched RTL, then routed netlist against the synthesized one |
| `make eco2-equiv` | the same for ECO 2: the ECO 1 netlist with the mapped patch against the ECO 2 RTL (`eco2-equiv-patch`), then the routed netlist against it (`eco2-equiv-routed`) |
| `make eco2-patch-map`, `make eco2-patch-cases` | the LLR format patch mapped onto the spare cell types, and its cases against its RTL at gate level |
| `make spare-maps` | the map of each level's spare cells in `runs/spares/` |
| `make eco1-sweep-fails`, `make eco2-equiv-routed-fails`, `make eco2-patch-cases-fails` | bad-input checks of the ECO stages, the second proof step and the patch's bench |
| `make eco1-equiv-direct` | the job straight from the patched RTL to the routed ECO 1 netlist, a listed miss (two hours, ends undecided) |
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
| `flow/` | layout scripts, one per stage, the spare cells, and the ECO stages |
| `tools/` | tool commands, synthesis script, equivalence job |
| `signoff/` | sign-off configurations of the three levels, frozen tables and the locked limits |
| `scripts/` | floorplan, GDS layer, view, scan and ECO scripts |
| `runs/` | run table, sign-off figures, run records and the spare cell maps |
