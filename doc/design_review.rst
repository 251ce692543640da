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
