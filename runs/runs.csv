run,date,commit,stage reached,WNS (ns),TNS (ns),worst hold (ns),overflow,DRC count,cell area (um2),note
synth-1,2026-12-25,0359e54,synthesis,,,,,,933514,first synthesis at LANES = 4: 59245 cells and 14 macros; slacks by ideal clocks and fan-out wires only
place-1,2026-12-25,4b39da8,detailed placement,0.239,0.000,,,,936235,slow corner with placement parasitics; target density 0.80 after repair_design
route-1,2026-12-25,c075b68,GDS,0.314,0.000,0.026,0,0,,first route; sign-off timing groups failed port_buffers on 58 ports; cell area not recorded
route-2,2026-12-25,c075b68,GDS,0.254,0.000,0.053,0,0,1211320,buffer_ports added; port_buffers still failed on 6 scan_out ports
route-3,2026-12-25,c075b68,GDS,0.151,0.000,0.053,0,0,1213598,scan_out buffered; net scan_lockup_tie_5 clashed with its cell name; weight stage 0.779 ns at sign-off; full sign-off stopped
route-4,2026-12-25,c075b68,GDS,0.299,0.000,0.053,0,0,1214380,setup repaired with 0.3 ns in hand at global route; full sign-off: drc lvs routing slack pass; structure crossings record fail on configuration entries
route-4-signoff,2026-12-25,1af8d8f,sign-off,0.299,0.000,0.053,0,0,1214380,SIGNOFF PASS after configuration entries; own clock report fails on the 2.96 ns insertion gap
route-5,2026-12-25,7c83130,GDS,0.303,0.000,0.015,0,0,1203323,clk tree with 600 um between cells and 100 um leaves: 1725 buffers and 15 to 18 levels; axil_clk delayed by 12 root buffers; insertion gap 0.054 ns at slow; slack electrical clocks routing antenna pass; whole sign-off not run
route-5-signoff,2026-12-25,8232966,sign-off,0.303,0.000,0.015,0,0,1203323,SIGNOFF PASS with --record; every own check passes; insertion gap 0.054 ns
release-1,2026-12-25,5be68ba,sign-off,0.303,0.000,0.015,0,0,1203323,make signoff from a clean clone in 17 minutes; figures equal to route-5-signoff; SIGNOFF PASS and every own check passes
drc-extra-1,2026-12-25,8232966,sign-off,0.303,0.000,0.015,0,0,1203323,kit's extra DRC rules on the route-5 GDS: 862 rules and no marker in 1887 s; density not checked
cts-1,2026-12-25,a622cfd,clock tree (placement estimates),0.156,,-0.155,,,,trunk from each clock pin along the north band and the east channel to taps at the lane strips east column and register file with leaf trees below: clk spread 1.111 ns slow against 0.309 for the route-5 tree at the same estimate; 973 hold buffers in the clock stage against 994; not routed; route-5 tree kept
route-6,2026-12-25,beb001d,sign-off,0.395,0.000,0.026,0,0,1205800,base with the write-back start fix rebuilt from a fresh clone by make signoff in 26 minutes; SIGNOFF PASS and every own check passes; hold 26 ps on s_axil_araddr[2]
drc-extra-2,2026-12-25,beb001d,sign-off,0.395,0.000,0.026,0,0,1205800,kit's extra DRC rules on the route-6 GDS: 862 rules and no marker in 2781 s under load
mutants-1,2026-12-25,beb001d,bench,,,,,,,mutant draws default 28/30 17/20 seed 2 26/30 17/20 seed 3 27/30 16/20 on the route-6 RTL; every draw at its bars
cts-2,2026-12-25,4237209,clock tree (placement estimates),0.516,,0.035,,,,SRAM clock entries moved up the clk tree through one buffer each so the SRAMs lead the mean register arrival by 0.15 ns at slow: clk spread 0.445 ns slow against 0.263 for the route-6 tree; 914 hold buffers in the clock stage against 1076; not routed; route-6 tree kept
drc-extra-3,2026-12-25,318d7ed,sign-off,0.180,0.000,0.033,0,0,1215330,kit's extra DRC rules on the ECO 2 (cumulative) GDS: 862 rules and no violation counted in 3562 s under load; the wells report holds 516 NW.b1 markers all inside the SRAM macros
eco-1,2026-12-25,52a33fd,GDS,0.180,0.000,0.033,0,0,1211870,ECO 1 stage on the routed base: 643 cells added 252 removed 0 resized 0 moved and 26 new flops; whole sign-off failed only record for want of a row
eco-2,2026-12-25,52a33fd,GDS,0.180,0.000,0.033,0,0,1215330,ECO 2 stage on the routed ECO 1: 468 cells added 133 removed 0 resized 0 moved; posterior add stage 0.196 ns; whole sign-off failed only record for want of a row
signoff-3-base,2026-12-25,318d7ed,sign-off,0.395,0.000,0.026,0,0,1205770,make signoff from an empty build folder gave route-6's figures; --record renewed the base row and --release gave SIGNOFF PASS
signoff-3-eco1,2026-12-25,318d7ed,sign-off,0.180,0.000,0.033,0,0,1211870,ECO 1 rebuilt with eco-1's figures; --record gave SIGNOFF PASS on its second run after the first was stopped for lack of memory; --release SIGNOFF PASS
signoff-3-eco2,2026-12-25,318d7ed,sign-off,0.180,0.000,0.033,0,0,1215330,ECO 2 rebuilt with eco-2's figures; --record and --release gave SIGNOFF PASS
release-2,2026-12-25,24475f9,sign-off,0.395,0.000,0.026,0,0,1205770,make signoff from a fresh clone with an empty home folder in 81 minutes: base ECO 1 and ECO 2 each SIGNOFF PASS with record equal to runs/signoff.csv and every own check passed; base figures shown
equiv-eco,2026-12-25,bab546c,equivalence,,,,,,,routed ECO netlists against their patched RTL: no difference found but undecided points remain: 3 and 3 in 3600 s; 171 and 184 in 7200 s with a restart; 44 and 56 in 7200 s; synthesized ECO netlists proved EQUIVALENT in 18 and 40 s
equiv-1,2026-12-25,318d7ed,equivalence,,,,,,,routed netlists against their RTL in 7200 s each: ECO 1 44/55/58 and ECO 2 56/111/51 undecided points with own/base/all stages as hints; base route-6 106 undecided with its own stages; no difference in any; base scan-stitched netlist EQUIVALENT in 19 s
equiv-2,2026-12-26,62bf0a5,equivalence,,,,,,,routed ECO 1 and ECO 2 netlists against their RTL without hints in 5400 s: 3 undecided points each (lane 1 weight product bits 8 to 10); no difference
equiv-3,2026-12-26,aaf0874,equivalence,,,,,,,routed netlists against their RTL in two steps of the equivalence job: base stitched/RTL 24 s and routed/stitched 3 s; ECO 1 synthesized/RTL 28 s and routed/synthesized 5 s; ECO 2 25 s and 5 s; all EQUIVALENT; a bad routed netlist (two output drivers swapped) ends without an answer and fails; single job with the synthesized netlist as last hint: 85 undecided on each ECO in 3600 s
release-3,2026-12-26,04f615d,sign-off,0.395,0.000,0.026,0,0,1205770,make signoff from a fresh clone with an empty home folder in 73 minutes: base ECO 1 and ECO 2 each SIGNOFF PASS with record equal and every own check passed including the two-step equivalence of each routed netlist with its RTL; routed netlists identical to the working build; base figures shown
drc-extra-4,2026-12-26,43c0d85,sign-off,0.180,0.000,0.033,0,0,,kit's extra DRC rules on the ECO 1 GDS: the same decks as the ECO 2 run and no violation in 3723 s; 516 NW.b1 markers inside the SRAMs as in the other runs
equiv-4,2026-12-26,43c0d85,equivalence,,,,,,,"single job from the RTL straight to the routed ECO netlists without hints in 7200 s (8 threads on ECO 1, 4 on ECO 2): the same 3 undecided points each as at 5400 s; no difference"
spares-1,2026-12-26,ad40114,trial,,,,,,,LLR format patch wired from the combiner's spares on the placed and routed base in nine trials: posterior add stage from 1.818 to -4.455 ns at first; 1.501 ns on a routed start with 4.5 ns kept
route-7,2026-12-26,057ae55,sign-off,0.042,0.000,0.035,0,0,1231803,base 1.1 with 2200 spare cells in 56 islands; leaf clusters of 6; 4.5 ns kept on the posterior add stage; hold repair 0.05 ns; capacitance and slew repaired with 15% at global route; SIGNOFF PASS with --record
eco-3,2026-12-26,ad40114,sign-off,0.016,0.000,0.036,0,0,1236931,ECO 1 on base 1.1: 592 cells added 247 removed 0 moved; 27 isolation buffers; worst unchanged path lost 23 ps on the stage's extraction; axil_clk spread 0.276 to 0.299 ns; SIGNOFF PASS with --record
eco-4,2026-12-26,ad40114,sign-off,0.016,0.000,0.036,0,0,1236931,ECO 2 as a metal-only change: 136 patch gates and 20 buffers from spares; no cell added moved or resized; 342 nets rerouted; Metal1 to Metal5 and Via1 to Via4 changed; posterior add 1.267 ns; SIGNOFF PASS with --record
drc-extra-5,2026-12-26,ad40114,sign-off,0.016,0.000,0.036,0,0,,kit's extra DRC rules on the cumulative GDS of release 1.1 (metal-only ECO 2): 862 rules and no marker in 2414 s; 516 NW.b1 markers inside the SRAMs as before
release-4,2026-12-26,346e12f,sign-off,0.042,0.000,0.035,0,0,1231803,make signoff from a fresh clone of 94c271b in 57 minutes: base and ECO 1 SIGNOFF PASS with records compared and every own check and view passed; ECO 2 failed on missing sources and passed after the fix of its make prerequisites (make signoff-eco2 in the same clone); routed layouts identical to the working build
power-1,2026-12-26,37b9d14,analysis,,,,,,1231803,power of base 1.1 by class unit clock level and gated branch from its sign-off power report; register activity of the workload beside the locked bench; ranked changes to reach 90 mW
route-8,2026-12-26,42b0788,sign-off,0.133,0.000,0.044,0,0,1302407,base 2.0: correlator entries and delay line written in turn behind 73 new clock gates; gates at their registers' centre; core reset as a buffer tree; shift hold repaired at the clock stage only; power 88.6 mW against 111.9; SIGNOFF PASS with --record
eco-5,2026-12-26,ad40114,trial,-0.070,,0.036,0,0,,ECO 1 on base 1.1 with every untouched clock net held in its routing: first trial -0.079 ns at sign-off timing (trunk lost its spacing rule); second trial with the rule's spacing kept by obstructions -0.070 ns (new wires beside held clock nets without a rule); not adopted
eco-6,2026-12-26,742fda2,sign-off,-4.330,,,0,0,,ECO 1 on base 2.0: the re-synthesis rebuilt the lanes' weight multipliers and the sweep could not prove them equal; 9700 cells copied and 13959 nets routed again; sign-off slack and electrical fail; record run stopped; not closed
release-5,2026-12-26,c54e23e,sign-off,0.133,0.000,0.044,0,0,1302407,make signoff-base from a fresh clone with an empty home folder in 27 minutes: SIGNOFF PASS with the record compared and every own check and the views passed; routed DEF identical to the working build; ECO levels not run
drc-extra-6,2026-12-26,c54e23e,sign-off,0.133,0.000,0.044,0,0,,kit's extra DRC rules on the base 2.0 GDS: no marker in 3280 s
route-9,2026-12-26,e89a818,sign-off,0.115,0.000,0.032,0,0,1309024,base 2.0 rebuilt with the lane data path units built once and the lanes flattened in synthesis so that ECO re-synthesis follows it; power 88.5 mW; clk spread 0.594 ns; SIGNOFF PASS with --record
eco-7,2026-12-26,d08bbdb,sign-off,0.115,0.000,0.035,0,0,1314244,ECO 1 on route-9 with the re-synthesis following the base: 765 changed endpoints 26 new registers 380 cells copied; 551 added 223 removed 0 moved; five worst unchanged paths kept within 1 ps; power 88.9 mW; SIGNOFF PASS with --record
eco-8,2026-12-26,878f0f0,sign-off,0.077,0.000,0.035,0,0,1314244,ECO 2 metal-only from the spares of route-9's ECO 1: 136 patch gates and 18 spare buffers; a first build at d08bbdb failed slew at two posterior SRAM data pins driven by an xnor2_1 spare and the stage now buffers such nets; 0 cells added moved or resized; power 88.9 mW; SIGNOFF PASS with --record
eco-7-r4,2026-12-26,aced5fe,trial,0.115,,0.038,0,0,,ECO 1 on route-9 with the clock wires held (run record ECO 5's stage in a separate worktree): 2956 of 2985 clock nets kept their wiring and 41 were given up; sign-off slack +0.115 ns hold +0.038 ns; clk spread 0.596 ns and larger arrival shifts (median 21 ps against 9); not adopted
drc-extra-7,2026-12-26,878f0f0,sign-off,0.077,0.000,0.035,0,0,,kit's extra DRC rules on the cumulative GDS of release 2.0 (ECO 2 on route-9's ECO 1): 862 rules and no marker in 3433 s
release-6,2026-12-26,878f0f0,sign-off,0.077,0.000,0.035,0,0,1314244,"make signoff on a fresh clone with an empty home folder: base ECO 1 and ECO 2 rebuilt byte-equal to the working build; every level SIGNOFF PASS with its record compared and every own check and view passed; run in several calls (disk full, memory limit, ECO 2's proof moved to three steps at 24ad503)"
release-7,2026-12-27,e0fcf74,sign-off,0.077,0.000,0.032,0,0,1314244,release bars (--release) on base ECO 1 and ECO 2 of release 2.0 in the working build: SIGNOFF PASS on all three levels
eco-9-a,2026-12-27,fd36fd1,trial,0.130,,0.046,0,0,,ECO 1 on route-9 in a worktree with dont_touch on the clock nets during the route (stage extraction figures): 24 clock nets with unchanged sinks still rewired; not adopted
eco-9-b,2026-12-27,fd36fd1,trial,,,,0,11,,ECO 1 on route-9 in a worktree with every untouched clock net special during the route (run record ECO 5's stage) and new cells off clock Metal1: first route ended at 11 violations at pins under clock Metal2 wires; stopped
eco-9-c,2026-12-27,fd36fd1,trial,0.130,,0.045,0,0,,as eco-9-b with new cells also off clock Metal2 (stage extraction figures): held route clean in 30 s and every held net kept its wires but 12 of 15 leaves with new flops lost wires to the incremental global route
eco-9-d,2026-12-27,fd36fd1,trial,,,,0,183,,as eco-9-c with a special copy of each grown leaf's wires beside the net: the router routed those nets anew over their copies; stopped
eco-9-e,2026-12-27,fd36fd1,trial,0.130,,0.044,0,0,,as eco-9-c with the new clock sinks taken off while the incremental global route closes (stage extraction figures): 2969 clock nets on the start's wiring and 16 grown by new branches alone; adopted as commit 9590363
eco-9,2026-12-27,9590363,sign-off,0.115,0.000,0.035,0,0,1314340,ECO 1 on route-9 with the clock wires held (R4): 2969 clock nets on the start's wiring 16 grown by new branches alone 0 changed; new signal wires beside held clock wires doubled the parallel clock-neighbour wire and widened the clk spread to 0.605 ns; power 89.1 mW; SIGNOFF PASS with --record
eco-9-f,2026-12-27,5d452f3,trial,,,,0,31,,as eco-9 with the free tracks beside every held clock wire over 5 um closed to the route by 29230 obstructions: 31 violations after 300 s and 34 clock nets given up; stopped and not adopted
eco-10,2026-12-27,9590363,sign-off,0.032,0.000,0.035,0,0,1314340,ECO 2 metal-only from the spares on eco-9's ECO 1: same patch and spares as eco-8; three route rounds and 11 held nets moved (3 clock nets) in the last pass; 0 cells added moved or resized; worst path noise_scale_q[0] tap +0.032 ns; power 89.1 mW; SIGNOFF PASS with --record
drc-extra-8,2026-12-27,9590363,sign-off,0.032,0.000,0.035,0,0,,kit's extra DRC rules on the cumulative GDS of release 2.0 with ECO 1's clock wires held (eco-10): 862 rules and no marker in 4896 s
release-8,2026-12-27,5b4511a,sign-off,0.032,0.000,0.035,0,0,1314340,release bars (--release) on ECO 1 and ECO 2 of release 2.0 with ECO 1's clock wires held in the working build: SIGNOFF PASS on both (the base's release run of release-7 stands: its layout is unchanged)
release-9,2026-12-27,5b4511a,sign-off,0.032,0.000,0.032,0,0,1314340,make signoff on a fresh clone with an empty home folder in one call of 145 min: base ECO 1 and ECO 2 DEF and netlists byte-equal to the working build; every level SIGNOFF PASS with its record compared and every own check (eco1-clock-held included) and view passed
tracking-1,2026-12-27,d58ebe4,model,,,,,,,tracking range of the estimate loop on the reference model (model/tracking_range.py; 10 trials a case; BPSK; noise 20): amplitudes 20 to 60 tracked and 10 lost; drift followed to 0.05 turn a block and lost at 0.15; a block without the carrier and a longer segment leave the channel lost until a core reset
window-1,2026-12-27,48d3ea1,sign-off,0.032,0.000,0.032,0,0,1314340,make signoff on a fresh clone of 45ffe12 with an empty home folder in 92 min: all three levels SIGNOFF PASS with records compared; then make clock-window on each level: axil_clk may trail clk by 0.164 ns and lead it by 0.239 ns at the fast corner on the base and by 0.183 and 0.249 ns on ECO 1 and ECO 2
signoff-8,2026-12-27,ac14e5a,sign-off,0.032,0.000,0.032,0,0,1314340,make signoff on a fresh clone with an empty home folder in one call of 90 min after the document changes and the new checks: DEF files and netlists of all three levels byte-equal to the fresh clone of 45ffe12 (window-1); every level SIGNOFF PASS with its record compared; every own check (clock-window included) and view passed
tracking-2,2026-12-27,1dea407,model,,,,,,,tracking range of the estimate loop on the reference model again (model/tracking_range.py unchanged; seeds 1 to 5 of 30 trials): drift of 0.1 turn a block 11.8% of decisions wrong and 12 of 150 trials lost; SEG_LEN_LOG2 4 to 7 32 and 4 to 8 75 of 150 lost; 6 to 8 1 of 150 lost
