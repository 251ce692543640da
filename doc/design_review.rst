Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it and were given only the requirements and the plan. They worked
concrete cases through it and reported only faults that they could show. A
second reading of the plan and the requirements gave four more cases
(rows 9 to 12). The table keeps each fault, its fix, and the test or run
that covers it. The covered-by column names runs of the testbench
(``+test=NAME``) and records under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The posterior buffers restarted their order every block. At three
       passes the last pass and the next block's first pass both wrote
       buffer 1, so each block waited about 267 cycles for the drain and a
       pass cost 1,177 cycles against 1,088.
     - High
     - The write buffer toggles at every pass start and is never reset per
       block. Throughput is measured from block start to block start.
     - ``workload`` (prints ``FIGURE pass_cycles``, fails above 1,088 and
       on an uneven block interval)
   * - 2
     - With 256-entry segments the new estimates of segment 0 were written
       after the next pass had read it, so each pass was weighted with
       estimates two passes old.
     - High
     - The sequencer holds a pass's first estimate read until 24 cycles
       after the previous pass's last sample read when the pass has one
       segment.
     - ``seg256`` (three passes at ``SEG_LEN_LOG2 = 8``, compared with the
       model)
   * - 3
     - Framing by a count of 512 beats alone: a core reset or one bad
       ``tlast`` shifted every later block for good.
     - High
     - Blocks are framed by ``tlast`` and checked against beat 511. A bad
       block is dropped and counted.
     - ``framing`` (early, late and missing ``tlast``, each followed by
       good blocks), ``reset_core`` (a core reset in mid-block)
   * - 4
     - The first form of the beam exclusion held the whole estimate word of
       an excluded beam, so its power never recovered and the beam stayed
       excluded for good.
     - High
     - Power is still measured and written for an excluded beam, and only
       gain and rate are held. This belongs to the beam-exclusion change.
     - Not built yet: the beam-exclusion change and its test
   * - 5
     - An AXI4-Lite reset asserted just before the block-start copy changed
       configuration flops inside the copy's setup window with no timing
       check to see it.
     - Medium
     - Flops whose outputs cross to the other clock, and the flops that feed
       them, are reset synchronously by a reset copy that passes two flops
       without asynchronous clear.
     - ``reset_sweep`` (reset edge swept over the copy), and the sign-off
       slack check, which times every configuration path as a single-cycle
       path (runs/signoff-2.rst)
   * - 6
     - Nothing read the stored segment power, so synthesis would remove its
       flops and the beam-exclusion change would need about 96 new flops.
     - Medium
     - The lane holds each beam's stored power for the segment, because the
       rate update is normalized by it.
     - Synthesis with every register kept (runs/synth-1.rst), and the
       ``powers`` run, in which a wrong use of the held power changes the
       posteriors
   * - 7
     - The LLR saturation and rounding of the planned format change need
       about 1.2 to 1.3 ns and 1 ns at the slow corner, more than the room
       left on the posterior add and scaling stages.
     - Medium
     - The posterior add stage keeps at least 1.5 ns of setup slack, and the
       rounding will enter the posterior adder as its carry-in.
     - The own margin check on the final layout: 1.910 ns on the posterior
       add stage, 1.253 ns on the lane weight stage (runs/signoff-2.rst)
   * - 8
     - The block claimed the whole 3% IR-drop limit at its TopMetal1 pins,
       while the chip grid above also drops.
     - Medium
     - None. The block is one level and 3% per rail is the block's limit,
       measured at its pins. The chip grid's drop is in the chip's budget,
       as the integration notes say.
     - Sign-off ``ir`` check: 0.17% on the routed base (runs/signoff-2.rst)
   * - 9
     - A configuration copied at a block start changed the last entries of
       the previous block, which were still in the pipeline, and the egress
       took the new repetition count for the previous block's drain, so 240
       posteriors were lost.
     - High
     - Each entry is processed with its own block's configuration. The
       sequencer tags each entry with its symbol address and flags, the
       combiner takes the noise scaling with a block's first entry, and each
       drain request carries its own symbol count.
     - ``configs`` (back-to-back blocks with different repetition counts
       and noise scaling)
   * - 10
     - The synchronous reset of crossing flops came from a synchronizer
       whose assertion is asynchronous, so a reset edge just before a clock
       edge still changed their inputs inside the setup window.
     - Medium
     - The synchronous reset copy passes both of its edges through two flops
       without asynchronous clear. Handshake outputs keep their
       asynchronous clear.
     - ``reset_sweep`` and ``reset_min`` (minimum-length resets swept over
       each cycle of a transfer)
   * - 11
     - Registering ``m_axis_tready``, ``s_axil_bready`` and
       ``s_axil_rready`` at their pins made a master that holds ready high
       take a response or an egress word twice.
     - High
     - These three inputs act directly on their channel's output
       registers, within the input budgets.
     - ``registers`` (ready held high over back-to-back responses),
       ``workload`` (ready held high), ``stall``
   * - 12
     - Discarding beats up to the first ``tlast`` after a reset threw away
       the first complete block.
     - Medium
     - The discard is removed. The packer counts from the first beat after
       a reset, and the length check drops a partial block.
     - ``reset_core`` and ``reset_min`` (a complete block right after a
       reset is processed and checked against the model)
   * - 30
     - Found by the testbench after the base was signed off: a block whose
       last beat arrives 13 to 19 cycles after the previous block's last
       pass ends, or a pass held that long by a stalled decoder, starts
       from ``IDLE`` or ``HOLD`` with its first estimate reads on the
       previous pass's last write-backs. The store has one port and gives
       the read priority, so those write-backs are lost and the next
       posteriors differ from the model.
     - High
     - A pass or block starts from ``IDLE`` or ``HOLD`` only 24 cycles after
       the previous pass's last sample read, whatever its segment count.
       Passes that follow without a break are unchanged, so steady streaming
       loses nothing.
     - ``idle`` (the second block's last beat 8 to 24 cycles after the
       first block's last pass, each checked against the model)

ECO patches
-----------

Both ECO patches were reviewed against the frozen RTL before they were
written. Each new rule was worked cycle by cycle through the pipeline of
the specification, and every failing case below was then shown in
simulation on a naive form of the change, against the reference model. The
fix of each row is built into the patch. A row whose severity is None
records a point that was checked and needs no fix. In the covered-by
column, ECO 1 bench and ECO 2 bench name what the testbench of that
revision must do. Cycles are named as in the section Pipeline of the
specification, with ``t_last`` the last sample read of a segment and ``j``
the beam in its lane.

Beam exclusion (ECO 1)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - Lanes that compared with the sequencer's block copy of ``T`` at the
       write-back. A block change costs nothing, so the copy changes in
       ``t_last+2`` of a block's last entry, the next block's first words
       are loaded at ``t_last+6+j``, and the previous block's last
       write-back lands at the end of ``t_last+20+j``. A block of
       ``T = 0`` followed by one of ``T = 16`` held the gain and rate of
       all 16 beams in its last segment. A compare at the weight stage has
       the same fault for the last six beam slots of each lane. Blocks of
       one segment hide it, because such a block starts only after the
       write-back.
     - High
     - Each lane compares a word with the block copy as it loads it, in
       the gap, where the copy is always the word's own block's. The
       write-back compares with a second copy, which the sequencer takes
       from the block copy at every segment's last entry.
     - ECO 1 bench: thresholds changed between back-to-back blocks of
       16-entry segments
   * - 14
     - Lanes that read ``T`` from the register file. A write during a block
       changed the exclusion of the block's remaining segments.
     - High
     - The lanes read only the sequencer's two copies.
     - ECO 1 bench: threshold written mid-block
   * - 15
     - The power of the write-back compare. The held word is replaced at
       ``t_last+6+j`` when a gap follows, so the held power at the
       write-back is the next segment's, and a beam whose power crossed
       ``T`` between neighbouring segments was kept or held by the wrong
       one. Taking the outgoing copy always fails the other way: in
       passes of one 256-entry segment, and where a pass ends in ``HOLD``
       or ``IDLE``, no gap has reloaded the word before the write-back.
     - High
     - The write-back compares ``update_power_log2``, which the hold's
       ``reloaded`` flag already selects for the rate update, one stage
       ahead of the write-back (``writeback_keep``). The weight decision
       uses the power of the word as it is loaded, so both compares see
       the same ``k``.
     - ECO 1 bench: a beam's power on either side of ``T`` in neighbouring
       segments, and 256-entry segments with excluded beams
   * - 16
     - Holding the gain and rate in the written word. The word is written
       whole, and by the write-back the held gain belongs to the next
       segment, so writing it back needs a copy of both gain parts for
       every beam (512 flops). Writing the whole update repeats row 4.
     - High
     - The estimate macro's bit mask ``A_BM``, tied to ones in the base,
       keeps bits 47:0 of an excluded beam's word, and only its power is
       written. The macro still holds the words read at the segment's
       start, because nothing writes them before the write-back, and a
       one-segment pass waits for it (row 2). One flop per lane drives
       the mask.
     - ECO 1 bench: an excluded beam keeps its gain and rate, has its
       power written, and is taken back in the next pass when it recovers
   * - 17
     - A 4-bit compare with ``T[3:0]``. ``T = 16`` excluded nothing and
       ``T = 255`` excluded only ``p_held`` below 32,768.
     - Medium
     - The block copy keeps ``T[3:0]`` and one bit for any of ``T[7:4]``,
       and both compares are 5 bits wide.
     - ECO 1 bench: ``T`` of 16 and of 255 exclude every beam, and every
       egress word of such a block is 0
   * - 18
     - The register decode. Marking ``BEAM_THRESHOLD`` as a field without
       a case item of its own sent its writes to the case's default,
       ``NOISE_SCALE``. Keeping the base's check accepted ``0x100`` and
       ``0xFFFFFFFF`` with ``OKAY``.
     - Medium
     - ``BEAM_THRESHOLD`` has its own case item, and a value above 255
       gets ``SLVERR`` like the other fields.
     - ECO 1 bench: threshold writes of 0 to 255, above 255 and with other
       strobes, with ``NOISE_SCALE`` read back unchanged
   * - 19
     - A mask flop without the write-back valid. The held words have no
       reset, so in four-state simulation the outgoing power is unknown
       until a word is loaded, and an unqualified mask wrote unknown bits
       into bits 47:0 of every reset word during ``INIT``. The bench in
       Verilator passed.
     - Medium
     - The mask flop takes the AND of the write-back valid and the
       compare, so ``INIT`` writes whole words.
     - ECO 1 bench in the four-state simulator, any run with traffic
   * - 20
     - ``T = 0``. The compare ``k < 0`` is never true, so no gain is zeroed
       and the mask stays all ones. The base testbench passes 11 of its 12
       runs unchanged. Its ``registers`` run fails only its three checks of
       the reserved ``BEAM_THRESHOLD``, which this change replaces.
     - None
     - None needed
     - ECO 1 bench: every base run, with the register checks of the ECO
   * - 21
     - A segment in which every beam is excluded. Every weighted sample is
       0, so ``z``, the LLR and the posterior's addition are 0, the first
       pass's hard decision is +127, and all 16 beams keep gain and rate.
     - None
     - None needed
     - ECO 1 bench: ``T`` of 16
   * - 22
     - Timing. The weight stage gets no new logic. The compare and the zero
       gain lie on the path from the store's capture register to the held
       gains, which keeps 2.5 ns in the synthesis estimate, and the
       write-back compare and the mask have a register each.
     - None
     - None needed
     - The own margin check of the ECO 1 layout

LLR format (ECO 2)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - A carry-in into the two posterior adders alone. A first repetition
       bypasses them in the base, so it was never rounded, and at
       ``REPEAT_LOG2 = 0`` no LLR was.
     - High
     - A first repetition is added to zero in the buffer 0 adder, whose
       capture operand is forced to 0, so it takes the carry-in too.
     - ECO 2 bench: ``REPEAT_LOG2 = 0`` with products on a half
   * - 24
     - Saturating the sums alone. A first repetition wrote its LLR, up to
       11,590 in magnitude.
     - High
     - The saturation follows the buffer select and acts on every write.
     - ECO 2 bench: first repetitions with LLRs beyond 127 in magnitude
   * - 25
     - Rounding by adding 128 before the shift. ``v = -128`` gave 0 and
       ``v = -384`` gave -1, where the rule gives -1 and -2.
     - High
     - ``c`` is 1 when bit 7 of the dropped byte is set and either bits
       6:0 are not all 0 or ``v >= 0``. The LLR register has the sign of
       ``v``.
     - ECO 2 bench: negative halves (``v`` of -128 and -384)
   * - 26
     - Saturation to -128 and 127. ``0xFF80`` reached the egress.
     - Medium
     - Sums of -128 and below give -127 (``0xFF81``).
     - ECO 2 bench: sums below -127
   * - 27
     - The dropped byte. No register holds it at the add stage. Registering
       ``c`` in the scaling stage needs two flops and logic there. Bits 3:0
       of the byte are bits 3:0 of the low nibble products, whose 8 flops
       the base synthesis removed as unread, so reading the scaling
       adder's bits 7:0 brings 8 flops back into the routed base. Taking
       those bits as 0 rounded a byte of 129 to 143 with ``v < 0`` the
       wrong way.
     - Medium
     - Bits 7:4 come from the kept product registers through the scaling
       adder. Whether bits 3:0 are 0 follows from bits 3:0 of the combined
       value and of the noise scale, whose trailing zeros must add up to
       four. These registers hold the entry from ``t+14`` to ``t+17``,
       past its write at the end of ``t+15``.
     - ECO 2 bench: dropped bytes of 129 to 143 with ``v < 0``. The
       register record of the ECO 2 synthesis lists no register that the
       ECO 1 synthesis lacks.
   * - 28
     - The 16-bit adders. A stored posterior lies within 127 in magnitude
       and an LLR within 11,590, so ``P + l + c`` always fits 16 bits, and
       the wrap of the base, which the full-scale block of the ``configs``
       case reaches, cannot occur.
     - None
     - None needed
     - ECO 2 bench: the ``configs`` case
   * - 29
     - Timing. In the synthesis estimate the worst path into the posterior
       write data now starts at the product registers and runs through
       the carry-in, and loses 0.2 ns against the base, which is within
       the 1.5 ns kept for it. The LLR registers lose 0.5 ns in the same
       estimate, with no new logic in the scaling stage, because the
       scaling adder's bits 7:4 now drive the rounding as well.
     - Medium
     - None in the RTL. The scaling stage is to be checked on the routed
       ECO 2 layout.
     - The sign-off slack check and the own margin check of the ECO 2
       layout

Release 1.1
-----------

Release 1.1 adds spare cells to the base, makes ECO 1 again on that base,
and makes ECO 2 from the spares as a metal-only change. Two faults were
found by reading the layouts of release 1.0 (rows 31 and 32). The plan of
release 1.1 was then worked through case by case (rows 33 to 37), and the
metal-only patch of ECO 2 was reviewed on its own, with concrete values
taken through the mapped gates before they were wired (rows 38 to 41).
The covered-by column names make targets and run records under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 31
     - ECO 1 cost 0.215 ns of setup on an unchanged path (sign-off +0.395
       to +0.180 ns, from ``u_lane1.tag_beam[32]`` to
       ``u_lane1.u_update.step[12]``), because the copied cones tap nets on
       that path directly and their wires were routed anew.
     - Medium
     - A tap on a net within 1.0 ns of the worst functional slack, or on a
       net whose nearest pin lies more than 40 um from the new loads,
       goes through a buffer of its own beside that pin, and the net keeps
       its wires.
     - Run record ECO 3 (the five worst unchanged paths before and after)
   * - 32
     - Seven of the eight threshold flops of ECO 1 hung on the lockup
       latch's leaf (``clknet_leaf_12_axil_clk``), the only register file
       leaf with room, which widened the ``axil_clk`` spread from 0.184 to
       0.340 ns.
     - Medium
     - The base builds leaves of 6 sinks, so that every leaf keeps room
       for two flops. A new flop joins the nearest leaf with room that
       clocks no lockup latch.
     - Run record ECO 3 (leaf of each new flop, spread of each clock
       before and after)
   * - 33
     - A metal-only patch cannot use the adders' carry-in, keeps the hold
       delay cells at the SRAM pins and stands at fixed points, so it
       costs far more of the posterior add stage than the 1.807 ns of
       release 1.0. With the specification's 1.5 ns the patch missed by
       more than 4 ns in the first trial.
     - High
     - The base keeps 4.5 ns on that stage. The patch is mapped under a
       delay bound, the combiner has 16 islands at the adders and the
       scaling registers, long new wires take spare buffers, and the
       patch bypasses the delay cells, whose margin its own delay
       replaces.
     - Run records Spares 1 (trials) and ECO 4 (routed stage slack), the
       margin check of each level
   * - 34
     - A tie cell that drives every input of an island breaks the fanout
       limit of 8 that sign-off checks.
     - Medium
     - ``flow/spares.tcl`` starts a new tie cell every 8 inputs (552 tie
       cells for 2,200 spares).
     - The ``electrical`` check of each level's sign-off
   * - 35
     - ECO 1's sweep of dead gates, or its frozen exceptions, take in spare
       cells, whose outputs are open by design.
     - High
     - The sweep stops the stage when it reaches a spare, the frozen table
       refuses a spare, and the endpoint comparison leaves spare flops out.
     - ``make eco1-sweep-fails`` (stage stops at
       ``spare_lane00_nand2_1_0``), the frozen table on a change list with
       a spare (run record Own checks), ``runs/spares/eco1.csv`` (every
       spare present, unmoved and free)
   * - 36
     - If the metal-only ECO 2 cannot pass, release 1.0's all-layer stage
       must still run on the routed ECO 1 of release 1.1, whose spares it
       would have to leave alone.
     - Low
     - The all-layer ECO 2 uses the same stage code as ECO 1
       (``flow/eco_steps.tcl``), with the spare guards of row 35. It was
       not needed, because the metal-only level passed sign-off, and its
       stage script is kept in release 1.0.
     - Not run on release 1.1. ECO 1 on base 1.1 runs the same code
       (run record ECO 3).
   * - 37
     - A spare map written once from the base goes stale after each ECO.
     - Low
     - ``make spare-maps`` writes the map from each level's routed
       database, and the maps are committed with their generator.
     - ``runs/spares/base.csv``, ``eco1.csv`` and ``eco2.csv``
   * - 38
     - Exact halves. An LLR of +x.5 must round up to x+1 and one of -x.5
       down to -(x+1). After the truncation of the scaling stage, -x.5 has
       already become -(x+1), so the patch must add no carry for a negative
       LLR at exactly one half.
     - High
     - The carry takes ``!llr_sign`` only when the dropped fraction is
       exactly one half.
     - ``make eco2-patch-cases`` (exact halves of both signs, and one step
       either side of each)
   * - 39
     - Accumulates that reach +127, pass it and come back: once saturated
       at +127, a later negative LLR must count down from +127, not from
       the unsaturated sum.
     - High
     - The saturated value is what is written back, and the next add
       starts from it.
     - ``make eco2-patch-cases`` (climbs to +127 and back, and sums that
       reach 128)
   * - 40
     - The same at -127.
     - High
     - As row 39.
     - ``make eco2-patch-cases`` (descents to -127 and back)
   * - 41
     - -128 (``0xFF80``) must never be written, although a sum of -128
       fits the 8-bit range.
     - High
     - A negative sum whose bits 6:0 are 0 and whose upper bits are all
       ones saturates to ``0xFF81``.
     - ``make eco2-patch-cases`` (sums of -128 and below; the bench fails
       on any ``0xFF80``)

Release 2.0 recovers power in a new base and makes both ECOs again on it.
Its RTL changes come from the power analysis of base 1.1 (run record
Power 1), whose report line is quoted in each row (rows 42 to 47). Rows
48 to 53 are the cases of the release 2.0 plan, worked through before the
layout, rows 54 to 57 are faults found while closing base 2.0, and rows
58 to 61 faults found while making the ECOs on it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 42
     - The correlators' rings turn in every cycle although each beam's sums
       change once in four cycles: "correlators 3,209 flops and
       27.47 mW", and the ``a1`` rings change in 97.9% of cycles.
     - High
     - One entry per beam, written in turn under a one-hot slot, each
       entry behind its own clock gate. A tail copy of bits 25:10 keeps
       the read select off the update's cross product path.
     - Locked testbench (every run); sign-off ``power`` of route-8
       (correlators 27.9 mW with their tree, against 40.1 mW)
   * - 43
     - The delay lines shift in every cycle: "delay lines 98%" of cycles.
     - Medium
     - A circular buffer of nine entries, each clocked once in nine
       cycles, read into an output register. Ten entries with the read
       select in front of the multipliers left those paths 0.22 ns short.
     - Locked testbench; run record Route 8 (placed slack -4.355 to
       -0.367 ns)
   * - 44
     - The sample buffer's stage registers load only on their valid but
       are clocked in every cycle: ``stage_data_q`` changes in 15.2% of
       cycles.
     - Medium
     - A clock gate on each stage's own load condition. The registers keep
       the condition, so a gate stuck on changes no value.
     - Locked testbench; mutants at three draws (run record Mutants 2)
   * - 45
     - The SRAM capture registers load in every cycle:
       ``u_sample_buffer.capture_q`` changes in 22.8% of cycles and
       ``u_store.load_word`` in 5.5%.
     - Medium
     - A clock gate opened in the cycle after a read of the macro. No
       enable logic is added in front of the data pins, whose read path
       has no room for it.
     - Locked testbench; sign-off ``gatesim``; mutants (the gate of
       ``load_word`` stuck on is set aside as an unused read)
   * - 46
     - The estimate store's address and data registers follow the update
       in every cycle: ``memory_data`` changes in 97.9% of cycles but is
       written in about 3%.
     - Medium
     - A clock gate opened only for an access of the macro.
     - Locked testbench; mutants (a survivor at seed 2,
       ``pin_load`` stuck at 1, listed in run record Mutants 2)
   * - 47
     - The combiner's data registers and the egress FIFO load on valid and
       push but are clocked in every cycle.
     - Low
     - Clock gates on their own load conditions. The tags and LLR that
       the posterior add stage reads stay on the free clock, to keep that
       stage's reserve.
     - Locked testbench; margin check (posterior add 4.596 ns on route-8)
   * - 48
     - Clock gates that synthesis infers get generated names and are
       grouped anew by each synthesis, so the ECO 1 re-synthesis would not
       reproduce them, and the ECO stage stops on a new, removed or
       re-parented gate.
     - High
     - Every gate is instantiated in the RTL through ``dwb_clock_gate``,
       and synthesis's own clock gating stays off.
     - ECO 1 stage on base 2.0 (run records ECO 6 and ECO 7: it stopped on
       no gate; ECO 1 signed off on route-9)
   * - 49
     - A mutant that sticks a power-only enable at 1 changes no output,
       so no test can catch it, and it counts against the mutant bars.
     - High
     - Each gate's enable is the load condition of its registers, which
       keep that condition themselves, or the gate carries function (the
       slots of the rings and delay lines), or it drives only SRAM pins
       and read captures, which sign-off sets aside as idle pins and
       unused reads.
     - Mutants with the locked bench alone at the default draw and seeds 2
       and 3, before the RTL was committed (run record Mutants 2)
   * - 50
     - A gate's early clock and its registers' late launch show only after
       the clock tree, so a change judged at placement can fail after the
       tree.
     - Medium
     - Each change was judged after the clock stage with propagated clocks
       at the slow corner, with the margin check and the clock report,
       before routing.
     - Run record Route 8 (clock stage figures of each trial)
   * - 51
     - Neither ECO can win power back: ECO 1 added 0.35 mW in release 1.1
       and may add no gate on a frozen tree, and ECO 2 adds no cell. A
       base at 90 mW would leave the cumulative revision over its goal.
     - High
     - The base carries a goal of 89.5 mW and each ECO level one of 90 mW.
     - Sign-off ``goals`` at each level
   * - 52
     - ECO 1's router moved clock wires beside the nets that it rerouted,
       and the SRAM read into ``capture_q[313]`` lost 25 ps.
     - Medium
     - Clock nets are held during ECO 1's routing, but for the leaves that
       take a new flop, which keep their wires and gain only the new
       branch.
     - Run record ECO 9 and ``make eco1-clock-held``: 2,969 clock nets
       on the start's wiring, the 16 with new sinks grown by new branches
       alone, none changed; sign-off setup +0.115 ns as before. Open: the
       new wires beside the held clock wires (next row)
   * - 53
     - The clock tree is frozen at ECO 1, so its new flops can take no new
       clock gate.
     - Medium
     - The new flops load through an enable multiplexer and join existing
       leaves of their own region that clock no lockup latch.
     - ECO 1 on route-9 (run record ECO 7, leaf of each new flop)
   * - 54
     - The placer gives a gated clock net little pull: 56 of 99 gates
       stood more than 50 um from the registers they drive, up to 550 um,
       and the ``clk`` mean insertion rose to 3.29 ns.
     - Medium
     - Each gate is moved to the centre of its registers before
       legalization (2.28 ns of mean insertion after).
     - Run record Route 8
   * - 55
     - The worst recovery path of base 1.1 ran through 17 buffers that
       placement had laid in chains for slew alone.
     - Medium
     - The clock stage removes them and builds the core reset as a buffer
       tree (R3). The worst recovery went from +2.246 to +3.952 ns on base
       1.1, and from +2.379 to +3.032 ns on base 2.0.
     - Run record Reset 1
   * - 56
     - Run record Route 7 named that recovery path as the worst setup path
       of base 1.1. The worst was an SRAM read into ``capture_q[313]``
       (+0.042 ns); the recovery had +2.246 ns.
     - Low
     - Corrected in run record Reset 1. Path groups are read from the
       timing table of the sign-off run, not from the first path of its
       report.
     - Run record Reset 1
   * - 57
     - The second hold repair in the shift mode, at global route, sees no
       functional constraint, and upsized a hold cell of the posterior add
       stage (4.673 to 4.366 ns against the 4.5 ns reserve).
     - Medium
     - The shift mode's hold is repaired in the clock stage only. Sign-off
       hold over both modes stayed +0.044 ns.
     - Run record Route 8; sign-off ``slack`` of route-8
   * - 58
     - ECO 1's re-synthesis of route-8 built the lanes' weight multipliers
       in another structure, which the patch's SAT sweep cannot prove
       equal to the start's: 9,700 cells copied and sign-off setup
       -4.33 ns. The lane is one module for four lanes, named by a hash
       of its text, so any change to it moved the places of the units
       inside and their times were planned anew.
     - High
     - Synthesis builds the weight, correlator, rotator and update each
       once within their own ports, flattens the lane level, and writes
       its operator choices and the units' border times; an ECO build
       follows its start's. The base was rebuilt with it (route-9).
     - Run records Route 9 (trial syntheses) and ECO 7 (765 endpoints,
       380 cells copied)
   * - 59
     - A register whose load gains a zero arm is inferred as another kind,
       and synthesis renames it by its tag (``$_DFF_P_`` to
       ``$_SDFF_PP0_``); the patch took 512 held-gain flops as removed and
       added.
     - High
     - ``scripts/eco_patch.py`` gives such a register the start's name
       where only the tag differs and the cell kind is the same.
     - Run record ECO 7 (512 renamed, 26 new, none removed; the endpoint
       compare of the routed ECO 1 netlist finds none differ)
   * - 60
     - ECO 2's sign bit of the q half, an ``xnor2_1`` spare, took over a
       buffered start net with two posterior SRAM data pins, whose slew
       limit (0.595 ns) is below the cells'; sign-off failed at 1.233 ns.
     - High
     - The stage times the wired patch on the placement estimate and gives
       every load of a patch net that misses a slew limit to the nearest
       free spare buffer.
     - Run record ECO 8
   * - 61
     - The layout stages key on their inputs' paths as well as their
       content, so a build folder that was renamed ran its stages again.
     - Low
     - Builds are not renamed; the second build gave a byte-equal
       database and netlist (threads 8 and 4).
     - Run record Route 9
   * - 62
     - With every untouched clock net held as a special net, the router
       found no way into 10 pins of new or rewired cells under clock wires
       on Metal2.
     - Medium
     - New cells stay off clock Metal1 and Metal2 shapes while they are
       legalized.
     - Run record ECO 9 (trials b and c)
   * - 63
     - The incremental global route plans a leaf that took a new flop
       anew, and the detailed router kept only the parts of its old wires
       inside the new plan: 12 of 15 such leaves lost up to 20 of some 30
       wires and vias.
     - Medium
     - The new sinks are taken off these nets while the incremental route
       closes and put back after it; the detailed router keeps the wires
       and joins each new sink to them.
     - Run record ECO 9 (trials c and e); ``make eco1-clock-held``
   * - 64
     - The router takes a held clock net for a fixed shape and no clock,
       and lays new wires on the tracks beside it: parallel wire next to
       clock wires went from 25 to 56 mm, one clock wire gained 195 fF of
       coupling, and clock arrivals moved by up to 190 ps (median 18 ps)
       against 65 ps (9 ps) when the wires were not held.
     - Medium
     - Open. Closing the free tracks beside every held clock wire did not
       converge (34 clock nets given up).
     - Run record ECO 9 (before-and-after table, trial f); setup and hold
       at sign-off kept their worst figures
   * - 65
     - The ECO stage times its start on the base's sign-off parasitics
       only where they are newer than the base layout, and by extraction
       alone otherwise; a working build whose base was rebuilt after its
       last plain sign-off made another ECO 1 than a clean build does.
     - Medium
     - The plain run's parasitics were renewed from the record run of the
       same layout before the recorded build; ``make signoff`` from a clean
       clone runs the base's sign-off first.
     - Run records ECO 9 (first build) and Sign-off 7
   * - 66
     - The interface page said that words leave one per cycle with
       ``m_axis_tready`` at 1. The egress frees a FIFO slot for a new read
       one cycle after the pop, so a frame leaves at four words in five
       cycles (319 cycles for 256 words), and a queued frame follows after
       five cycles without a valid word. Nothing is lost.
     - Low
     - The page and the comment above the read issue state the rate as
       built.
     - ``make latency-check``
   * - 67
     - The interface page was silent on ``s_axis_tready`` around beat 511
       while the other bank holds a block: it is 0 in every cycle after one
       in which beat 511 could have moved, and for one cycle after a beat
       511 without ``tlast``.
     - Low
     - The Ingress section states both, and that a late beat 511 waits at
       most one cycle.
     - ``make latency-check``
   * - 68
     - The register pages left out or misstated what a user sees: a
       response row for ``BEAM_THRESHOLD`` that disagreed with the strobe
       rule; which bank a block takes and when the ``STATUS`` bits are 1;
       the lag of ``STATUS``, ``BLOCK_COUNT`` and ``DROP_COUNT`` behind
       events at the ports; reads that overlap writes other than in one
       cycle; a write taken just before ``axil_rst_n``; reads of the
       counters near ``rst_n``.
     - Low
     - The Registers, Interlocks and ordering, and Resets sections state
       each as the design behaves.
     - ``make latency-check`` (lags, bank order, ``STATUS`` ``0xE``, reads
       after ``rst_n``); the write before ``axil_rst_n`` and the overlaps
       have no check of their own
   * - 69
     - No document gave the tracking range. A block without the carrier,
       a block with ``NOISE_SCALE`` 0 (a legal value) or a change to a
       longer segment can leave the estimates with no phase reference
       until a core reset, and beams of amplitude 10 are not tracked.
     - Medium
     - The specification's Tracking range gives the range and asks for
       ``rst_n`` before the carrier's next block after such an event.
     - Run records Tracking 1 and Tracking 2 (reference model only)
   * - 70
     - No document gave the latency from beat 511 to the block's start or
       from the end of the last pass to the first egress word.
     - Low
     - The specification's Latency gives 8 and 20 cycles.
     - ``make latency-check``
   * - 71
     - The integration notes asked the chip to balance the two clocks
       without a figure, while the views do not carry the paths between
       them; a skew beyond their slack would show only in silicon.
     - Medium
     - The notes give the window for ``axil_clk`` against ``clk`` at the
       pins for each level and corner; ``make signoff`` reports it.
     - Run record Clock window 1; ``make clock-window``
   * - 72
     - The specification's Interlocks announced two cases in which a pass
       start is held and listed three.
     - Low
     - It says three.
     - Reading
