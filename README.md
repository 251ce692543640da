# Dewberry-MRC

Dewberry-MRC is the multi-beam soft-combining channel tracker of a satellite
IoT ground-station receiver. It takes blocks of 256 entries of 16 beams from
the beamformer, combines the beams with per-beam Doppler rotation and
conjugate channel gains, accumulates the repetitions of each symbol into
LLRs, refines the gain and Doppler estimates over several EM passes, and
sends the posteriors to the decoder. It is built for IHP SG13G2 at 138 MHz
with four beam lanes and 14 SRAM macros.

![Routed layout](doc/images/layout.png)

The picture shows the routed base layout of release 2.0, run route-9
(`make picture-final`): four lane strips of ping and pong sample SRAMs with
their estimate stores, the posterior SRAMs of the combiner in the east
column, and the keep-out at the southeast corner.

## Release 2.0

Release 2.0 is commit `5b4511a`. The commits after it change documents, one
RTL comment (same line count, byte-equal netlist) and the project's own
checks, reports and model runs, not the design, constraints or flow; `make
signoff` on a fresh clone of a later commit rebuilt and signed off the same
layouts (runs/window-1.rst, runs/signoff-8.rst).

Release 2.0 recovers power in a new base and makes both ECOs again on it:
base 2.0 (route-9) with 95 clock gates instantiated in the RTL, ECO 1 made on it with new cells on every mask and with every
clock wire of the base held (R4), and ECO 2 wired from the spare cells as
a metal-only change. Each level gave SIGNOFF PASS in its `--record` run
with its power goal, with every own check passing (runs/route-9.rst,
runs/eco-9.rst, runs/eco-10.rst). `make signoff` on a fresh clone of
`5b4511a` with an empty home folder rebuilt all three levels, their DEF
files and netlists byte for byte, and passed every sign-off run with its
record compared and every own check and view, in one call of 145 minutes
(runs/signoff-7.rst). The release bars (`--release`) gave SIGNOFF PASS on
all three levels of the working build.

An earlier declaration of release 2.0, at commit `e0fcf74`, held the same
base and an ECO 1 whose routing moved clock wires (runs/eco-7.rst,
runs/eco-8.rst, runs/signoff-6.rst); its ECO levels are replaced by the
ones above.

The figures of this section come from the record runs of commits `e89a818`
(base, build folder `record21_base`) and `9590363` (ECO 1 and ECO 2,
`record22_eco1` and `record22_eco2`) and the own checks on the same
layouts. Release 1.1's are from its README and run records.

| Target | Limit | Base 1.1 | Cumulative 1.1 | Base 2.0 | ECO 1 2.0 | ECO 2 2.0 (cumulative) |
| --- | --- | --- | --- | --- | --- | --- |
| Power on the workload (`power_mw`) | at most 89.5 mW on the base, 90 mW on each ECO level | 111.9 mW | 112.3 mW | 88.5 mW | 89.1 mW | 89.1 mW |
| Setup, `func`, slow 1.08 V 125 C | >= 0 at 7.25 ns, and not below release 1.1 | +0.042 ns | +0.016 ns | +0.115 ns | +0.115 ns | +0.032 ns |
| Hold, both modes, fast 1.32 V -40 C | >= 0 | +0.035 ns | +0.036 ns | +0.032 ns | +0.035 ns | +0.035 ns |
| Worst recovery, slow (R3) | >= 0 | +2.246 ns | +2.193 ns | +2.704 ns | +2.593 ns | +2.593 ns |
| Throughput (`bench_pass_cycles`) | at most 1,088 cycles a pass | 1,088 | 1,088 | 1,088 | 1,088 | 1,088 |
| Lane weight stage setup slack | 0.8 ns kept in the base | 1.000 ns | 0.951 ns | 0.890 ns | 0.862 ns | 0.862 ns |
| Posterior add stage setup slack | 4.5 ns kept until ECO 2 spends it | 4.543 ns | 1.267 ns | 4.591 ns | 4.591 ns | 1.449 ns |
| Clock tree spread, `clk` and `axil_clk`, slow | at most 0.725 ns | 0.475 and 0.276 ns | 0.499 and 0.299 ns | 0.594 and 0.236 ns | 0.605 and 0.254 ns | 0.601 and 0.254 ns |
| Clock insertion gap, slow | at most 0.3625 ns | 0.062 ns | 0.070 ns | 0.083 ns | 0.112 ns | 0.112 ns |
| Static IR drop per rail | at most 3% | 0.16% | 0.16% | 0.14% | 0.15% | 0.15% |
| DRC, LVS, antenna, routing | no marker | clean | clean | clean | clean | clean |
| Kit's extra DRC rules | no marker | | clean | | | clean, 862 rules (runs/drc-extra-1.rst) |
| Synthesized cells | at most 93,000 | 59,558 | 59,689 | 65,416 | 65,804 | 65,940 |
| Cells added, removed, resized, moved | ECO 1 at most 400 moved; ECO 2 none added, moved or resized | | 592, 247, 0, 0 and 0, 0, 0, 0 | | 557, 223, 0, 0 | 0, 0, 0, 0 |
| Spare cells | 2,200 in 56 islands, unmoved and unconnected by ECO 1 | pass | 156 used by ECO 2 | pass | pass (map equal to the base's) | 154 used |
| Masks changed by ECO 2 | metal and vias up to Metal5 | | Metal1 to Metal5, Via1 to Via4 | | | Metal1 to Metal5, Via1 to Via4 |
| Clock gates, all instantiated in the RTL | | 22 | 22 | 95 | 95 | 95 |
| Clock wires held by ECO 1 (R4, `make eco1-clock-held`) | every clock net of the base, but new branches on the nets that took new sinks | | | | pass: 2,969 kept, 16 grown, 0 changed | |
| Scan | 8 chains, every flop | pass | pass | pass | pass | pass |
| Window for `axil_clk` against `clk` at the pins, fast (`make clock-window`, runs/window-1.rst) | none set; the chip keeps its divided clock within it | | | 0.164 ns late, 0.239 ns early | 0.183 and 0.249 ns | 0.183 and 0.249 ns |
| Testbench (locked), coverage, mutants | sign-off bars at three draws | pass | pass | pass: 29, 27 and 27 of 30, 18, 18 and 16 of 20 (runs/mutants-2.rst) | pass | pass |

Power by class, from the sign-off power reports (`scripts/power_breakdown.py`;
runs/power-1.rst, runs/route-9.rst and runs/eco-10.rst):

| Class | Base 1.1 | Cumulative 1.1 | Base 2.0 | Cumulative 2.0 |
| --- | --- | --- | --- | --- |
| Flops | 62.3 mW | 62.5 mW | 42.2 mW | 42.3 mW |
| Clock tree buffers and inverters | 19.4 mW | 19.5 mW | 13.5 mW | 13.7 mW |
| Clock gates and hold delay cells | 1.3 mW | 1.3 mW | 0.8 mW | 0.8 mW |
| Other buffers, inverters and logic | 24.1 mW | 24.3 mW | 29.4 mW | 29.7 mW |
| SRAMs | 4.5 mW | 4.5 mW | 2.3 mW | 2.3 mW |
| Spare cells | 0.3 mW | 0.3 mW | 0.3 mW | 0.3 mW |
| Total | 111.9 mW | 112.3 mW | 88.5 mW | 89.1 mW |

By unit, with the clock tree and hold cells shared out to the units whose
flops they drive (four lanes summed):

| Unit | Base 1.1 | Cumulative 1.1 | Base 2.0 | Cumulative 2.0 |
| --- | --- | --- | --- | --- |
| Correlators | 40.1 mW | 40.2 mW | 30.0 mW | 30.0 mW |
| Weights | 13.3 mW | 13.3 mW | 14.2 mW | 14.3 mW |
| Rotators | 12.1 mW | 12.1 mW | 12.2 mW | 12.2 mW |
| Lanes' own registers | 7.9 mW | 8.0 mW | 7.9 mW | 8.1 mW |
| Updates | 5.6 mW | 5.6 mW | 6.9 mW | 6.9 mW |
| Sample buffer | 10.6 mW | 10.6 mW | 4.7 mW | 4.7 mW |
| Combiner | 4.5 mW | 4.6 mW | 3.1 mW | 3.1 mW |
| Estimate stores | 10.4 mW | 10.4 mW | 2.7 mW | 2.7 mW |
| Packer | 2.4 mW | 2.4 mW | 2.3 mW | 2.3 mW |
| Estimate holds, egress, sequencer, register file, spares and others | 5.0 mW | 5.2 mW | 4.5 mW | 4.7 mW |

## Release 1.1

Release 1.1 is commit `37b9d14`. It holds the
base with spare cells (route-7), ECO 1 made on it with new cells on every
mask, and ECO 2 wired from the spare cells as a metal-only change (metal
and via masks up to Metal5). Each level gave SIGNOFF PASS in its record run
and with the release bars, with every own check passing, and `make signoff`
on a fresh clone rebuilt all three (runs/signoff-4.rst). Its README gives
the targets table: setup +0.042, +0.016 and +0.016 ns, power 111.9 and
112.3 mW. To build it, check out that commit into a folder of its own, make
`build/` there a link to an empty folder, and run `make signoff`. Both ECO
rules still wait for their approval, beam exclusion by the ground-station
customer and the LLR format by the decoder team (doc/integration.rst).

## Release 1.0

Release 1.0 is commit `dea1d33`. It made ECO 2 with new cells in free
sites, so its ECO 2 changes every mask, and its base holds no spare cells.
Build it the same way. Its README gives its figures, and
runs/signoff-3.rst how they were reproduced.

## What is closed and what is open

Closed in release 2.0: the power analysis of base 1.1 with register
activity measured beside the locked testbench (runs/power-1.rst); the RTL
changes for power, with 73 more clock gates instantiated in the RTL, every
one with its test enable from `scan_en` and its flops on their scan chains;
the locked testbench passing unchanged, and coverage and mutants at their
bars at three draws with it alone (runs/mutants-2.rst); the equivalence of
the new netlist with its RTL; the rebased ECO patches, whose ECO benches
pass unchanged; each clock gate placed at the centre of its registers; the
core reset built as a buffer tree (R3, runs/reset-1.rst); a synthesis whose
ECO re-synthesis reproduces the units an ECO leaves unchanged
(runs/route-9.rst); ECO 1's routing with every clock wire of the base held
and the leaves that took new flops grown by new branches alone (R4,
runs/eco-9.rst, checked by `make eco1-clock-held`); base 2.0, ECO 1 and the
metal-only ECO 2 each at SIGNOFF PASS with its power goal and every own
check (runs/route-9.rst, runs/eco-9.rst, runs/eco-10.rst).

Closed in the documents of release 2.0, with no change to its netlist or
layouts: the egress rate of four words in five cycles and the ingress ready
around beat 511 (interface page); the `STATUS` rules, the lag of `STATUS`,
`BLOCK_COUNT` and `DROP_COUNT` behind events at the ports, reads that
overlap writes, and reads and writes near a reset (interface page); the
latency from beat 511 to the first egress word (specification, Latency);
the cycle figures among these are measured on the RTL by `make
latency-check`, which `make ci` runs; the tracking range of the estimate
loop (specification, Tracking range, from runs/tracking-1.rst and
runs/tracking-2.rst); and the window in which the chip must keep `axil_clk`
against `clk` at the pins (integration notes, Clocks and resets, from
runs/window-1.rst, rebuilt by `make clock-window` inside `make signoff`).

Open:

* Holding ECO 1's clock wires let new signal wires take the tracks beside
  them: parallel wire next to clock wires went from 25 to 56 mm, one clock
  wire gained 195 fF of coupling, and clock arrivals moved by 1 to 190 ps
  (median 18 ps) where the ECO 1 that did not hold them moved them by -16
  to 65 ps (median 9 ps). The `clk` spread went from 0.577 to 0.605 ns and
  one of the five worst unchanged paths lost 21 ps; sign-off setup and hold
  kept their worst figures. Closing the free tracks beside the held wires
  did not converge (runs/eco-9.rst).
* ECO 2's worst path, +0.032 ns, runs from `u_combiner.noise_scale_q[0]`,
  whose output the patch taps; it was +0.077 ns on the ECO 1 that did not
  hold the clock wires, and stays above release 1.1's +0.016 ns
  (runs/eco-10.rst). The base's and ECO 1's worst path, +0.115 ns, crosses
  the border of the correlator and the update. Hold is +0.032 ns on the
  base, in the shift mode.
* Release 2.0's netlist against release 1.1's RTL is not decided: the job
  stops at an SRAM address pin that release 2.0 loads only for an access,
  and the correlator alone differs in the first cycles after a reset
  (runs/equiv-5.rst). The locked testbench passes on both.
* Mutant survivors that the locked bench cannot answer are listed in
  runs/mutants-2.rst, among them the power-only load of the estimate
  store's pin registers, which the prover did not settle.
* Run record Route 7 named a recovery path as base 1.1's worst; the worst
  was an SRAM read (runs/reset-1.rst).
* The kit's extra DRC rules ran on the cumulative GDS of release 2.0 only
  (no marker), not on its base or ECO 1 GDS (runs/drc-extra-1.rst).
* The tracking range comes from the reference model alone, for BPSK at
  one noise level, in ten trials a case of one seed (runs/tracking-1.rst)
  and 150 trials in five seeds (runs/tracking-2.rst); the RTL was not run
  on those inputs. The outcome of a write taken just before `axil_rst_n`
  and of reads and writes of one register that overlap are stated on the
  interface page without a check of their own; `make latency-check`
  measures the other new cycle figures. The clock window covers a constant
  offset between the pins, not jitter beyond the constraints' uncertainty.
* From earlier releases: the equivalence job straight from the RTL to a
  routed ECO netlist does not finish (`signoff/pending`); the ECO gate
  counts are above the plan's estimates; `LANES` is fixed at 4 and the
  design is about twice the planned size; the views were checked in the
  project's own small top level only.

## Using the repository

You need the installed sign-off command `signoff`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3, and the
synthesis, place-and-route, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests and cases of all three levels, the latency and register lag figures of the documents on the RTL, testbench with coverage and mutants of the base and both ECO revisions, flow through scan stitching, equivalence of the stitched netlist with the RTL, early sign-off of the base and of both ECO netlists, the LLR patch's cases and its proof, and the bad-input checks |
| `make place` | synthesis and layout of the base through detailed placement, spare cells included |
| `make gds` | the routed and streamed base layout |
| `make eco1` | ECO 1 on the routed base, to GDS |
| `make eco2` | ECO 2 from the spare cells of the routed ECO 1, to GDS, as a metal-only change |
| `make signoff` | for the base, ECO 1 and ECO 2 in turn: the whole sign-off run, the own checks (floorplan, scan shift, four-state reset, clock report, clock window, stage margins, equivalence in two steps, and ECO 1's held clock wires) and the views |
| `make clock-window` | the window for `axil_clk` against `clk` at the pins, from the worst paths between the clocks at each corner, on a level's sign-off parasitics |
| `make latency-check` | the cycle figures of the interface page and the specification, measured on the RTL |
| `cd model && python3 tracking_range.py` | the tracking range of the estimate loop on the reference model (runs/tracking-1.rst, runs/tracking-2.rst) |
| `make power-activity`, `python3 scripts/power_breakdown.py` | the register activity of the workload beside the locked testbench, and the power of a sign-off run by class, unit and clock branch |
| `python3 scripts/clock_shift.py` | the clock nets whose sinks or wiring differ between two layouts, and the arrival shift at their sinks, from the clock report's arrival lists |
| `make eco1-clock-held` | fails unless ECO 1 kept every clock wire of the base, but for new branches on the clock nets that took new sinks (after the clock reports of both levels) |
| `make equiv-earlier EARLIER_RTL=...` | the equivalence job of the synthesized netlist against an earlier release's RTL |
| `make equiv` and `make equiv-routed` | the equivalence job of the base: scan-stitched netlist against the RTL, then routed netlist against the scan-stitched one (under a minute) |
| `make eco1-equiv` | the same two steps for ECO 1: synthesized netlist against the patched RTL, then routed netlist against the synthesized one |
| `make eco2-equiv` | the same for ECO 2 in three steps: the ECO 2 synthesized netlist against the ECO 2 RTL (`eco2-equiv-synth`), the ECO 1 netlist with the mapped patch against it (`eco2-equiv-patch`), then the routed netlist against the patched one (`eco2-equiv-routed`) |
| `make eco2-patch-map`, `make eco2-patch-cases` | the LLR format patch mapped onto the spare cell types, and its cases against its RTL at gate level |
| `make spare-maps` | the map of each level's spare cells in `runs/spares/` |
| `make latency-check-fails`, `make clock-window-fails` | bad-input checks of the latency bench and the clock window report |
| `make eco1-sweep-fails`, `make eco1-clock-held-fails`, `make eco2-equiv-patch-fails`, `make eco2-equiv-routed-fails`, `make eco2-patch-cases-fails` | bad-input checks of the ECO stages, the second proof step and the patch's bench |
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
