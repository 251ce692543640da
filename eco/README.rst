ECO patches
===========

The two ECO revisions of Dewberry-MRC are built from the frozen base by the
patches in this folder. ``eco1/`` adds beam exclusion to the base, and
``eco2/`` adds the LLR format change on top of ECO 1, so the ECO 2 revision
contains both. The rules are in the section Functional changes of the
specification and in the section ECO revisions of the interface page. The
review of both patches is in the design review page.

Building a revision
-------------------

``make eco1-src`` copies ``rtl/``, ``tb/``, ``tests/cases/`` and
``design.json`` into ``build/eco1/src/``, applies every ``eco1/*.patch`` in
name order with ``patch -p1 --fuzz=0`` from the copy's root, adds the
folders of ``eco1/cases/`` to the copy's cases and points the copy's
``design.json`` at the copy. ``make eco2-src`` does the same for
``build/eco2/src/``, starting from ``build/eco1/src/``. A patch that does not
apply exactly, or applies only with an offset, stops the build. Patches name
their files ``a/rtl/...`` and ``b/rtl/...`` from the repository root, so
``rtl.patch`` applies before ``tb.patch``. ``make eco1-synth`` and
``make eco2-synth`` synthesize the copy with the base's script and
constraints into ``build/eco1/synth/`` and ``build/eco2/synth/``.

ECO 1 RTL patch
---------------

``eco1/rtl.patch`` makes ``BEAM_THRESHOLD`` an 8-bit read-write field. The
sequencer copies it at block start with the other fields, as 5 bits,
because every threshold of 16 or more excludes every beam. Each lane
compares the power of every estimate word that it loads with that copy
(``k < T``) and holds a zero gain for an excluded beam, so its weighted
samples are 0 for the whole segment. At the write-back the lane compares
the outgoing segment's power once more, with a second copy of the
threshold that the sequencer takes at every segment's last entry, and the
estimate macro's bit mask then writes only the power of an excluded beam.
The gain and rate read at the segment's start stay in the macro. The weight
stage is not changed.

.. list-table:: Files
   :header-rows: 1

   * - File
     - Change
   * - ``dwb_regs.sv``
     - the field, its write check and read value, port ``cfg_beam_threshold``
   * - ``dwb_sequencer.sv``
     - block copy and write-back copy of the threshold, ports ``block_beam_threshold`` and ``update_beam_threshold``
   * - ``dwb_lane.sv``
     - ports ``beam_threshold`` and ``update_threshold``, write-back compare
   * - ``dwb_estimate_hold.sv``
     - load compare and zero gain, port ``threshold``
   * - ``dwb_estimate_store.sv``
     - mask register and mask, port ``writeback_keep``
   * - ``dwb_sram_64x64.sv``
     - port ``write_mask`` to the macro's ``A_BM`` in place of the tie to ones
   * - ``dewberry.sv``
     - the new nets between these units. The top's ports are unchanged.

.. list-table:: New registers, 26 flops
   :header-rows: 1

   * - Instance in the synthesized netlist
     - Flops
     - Clock and reset
     - Holds
   * - ``u_regs.beam_threshold_q[7:0]``
     - 8
     - ``axil_clk``, synchronous reset copy
     - ``T``
   * - ``u_sequencer.block_beam_threshold_q[4:0]``
     - 5
     - ``clk``, ``rst_n``
     - the block's copy, ``{T[7:4] != 0, T[3:0]}``
   * - ``u_sequencer.update_beam_threshold_q[4:0]``
     - 5
     - ``clk``, ``rst_n``
     - the copy of the segment under update
   * - ``u_lane0.writeback_keep`` to ``u_lane3.writeback_keep``
     - 4
     - ``clk``, none
     - the outgoing segment excluded this beam
   * - ``u_lane0.u_store.memory_keep`` to ``u_lane3.u_store.memory_keep``
     - 4
     - ``clk``, none
     - mask of the macro write in progress

Synthesis appends the cell suffix to each name (for example
``u_regs.beam_threshold_q[0]$_DFFE_PP_``). Registers whose input logic
changes are ``u_regs.rdata_q[7:0]`` and ``u_regs.bresp_q`` (the read value
and the write check), and the 512 held gains
``u_lane*.u_hold.g_beam[*].word_gain_i[15:0]`` and ``word_gain_q[15:0]``.
The mask pins ``A_BM[47:0]`` of ``u_lane*.u_store.u_memory.u_macro`` are now
driven, and ``A_BM[63:48]`` stay tied to ones.

ECO 2 RTL patch
---------------

``eco2/rtl.patch`` changes only ``dwb_combiner.sv``. The rounding carry
``c`` enters both posterior adders as their carry-in. A first repetition is
added to zero in the buffer 0 adder, so it is rounded and saturated like
the later ones, and the saturation to -127 and 127 follows the buffer
select. ``c`` is formed in the posterior add stage from registers that
still hold the entry: bits 7:4 of the dropped byte come from the product
registers through the scaling adder, and whether bits 3:0 are zero is
decided from bits 3:0 of the combined value and of the noise scale. The
base synthesis removed the product flops of bits 3:0 as unread, and this
keeps them out. The scaling stage is unchanged.

The patch adds no register and restores none that the base synthesis
removed. The logic into ``A_DIN[31:0]`` of ``u_combiner.u_posterior0.u_macro``
and ``u_combiner.u_posterior1.u_macro`` changes.

Size and timing
---------------

The figures come from the project's synthesis of each revision at
7.25 ns, before any repair.

.. list-table::
   :header-rows: 1

   * - Revision
     - Cells
     - Registers
     - New flops
   * - Base
     - 59,525
     - 9,571
     -
   * - ECO 1
     - 59,500
     - 9,597
     - 26
   * - ECO 2
     - 59,549
     - 9,597
     - 0

Timing-driven synthesis restructures untouched logic by tens of cells per
unit, so the totals do not measure the patches. Synthesized alone, the new
logic of ECO 1 is about 280 gates: 46 in each lane's held estimates (32 of
them zero the gain), about 10 in each lane's write-back compare and mask,
31 in the register file and 19 in the sequencer. The new logic of ECO 2 is
about 90 gates in the posterior add stage.

.. list-table:: Worst slack of the changed stages (ns)
   :header-rows: 1

   * - Endpoints
     - Base
     - ECO 1
     - ECO 2
   * - Lane weight products (bound 0.8 ns before the edge)
     - -1.504
     - -1.547
     - -1.762
   * - Held gains (load compare and zero gain)
     - 6.448
     - 2.505
     - 2.504
   * - ``writeback_keep``
     -
     - 3.900
     - 3.904
   * - Estimate macro ``A_BM``
     -
     - 4.425
     - 4.425
   * - Posterior write data (bound 1.5 ns before the edge)
     - -0.565
     - -0.684
     - -0.754
   * - LLR registers (scaling stage)
     - -0.025
     - -0.169
     - -0.671

ECO 1 leaves the lane weight paths as they are, and their change is
synthesis noise (ECO 2 does not touch the lanes). In ECO 2 the worst
posterior path starts at the product registers and runs through the
carry-in. The LLR registers lose about 0.5 ns in the estimate because the
scaling adder's bits 7:4 now also drive the rounding, so check that stage
on the routed ECO 2 layout.
