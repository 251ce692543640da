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

ECO 2 on spare cells
--------------------

For a metal-only release, ECO 2 is built from the spare cells of the
combiner's islands and wired onto the ECO 1 logic, whose adders stay as
they are. The patch takes the value that ECO 1 writes to the posterior
SRAMs (``s``), adds the rounding carry and saturates the sum, so each
half writes ``saturate_posterior(s + c)`` with the functions of
``eco2/rtl.patch``. Bits 7:4 of the dropped byte are rebuilt from the
nibble product registers (``product_low[7:4] + product_high[3:0]``), and
the zero test of bits 3:0 and the LLR sign come from the same registers as
in the RTL patch. Bits 15:7 of a saturated posterior are all equal to its
sign, so one output drives those nine SRAM pins.

``eco2/llr_patch.sv`` holds the patch as module ``dwb_llr_patch``:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Net in the ECO 1 netlist
   * - ``sum_i[15:0]``, ``sum_q[15:0]``
     - in
     - ``A_DIN[15:0]`` and ``A_DIN[31:16]`` of the posterior SRAMs before the patch
   * - ``low_i[7:4]``, ``low_q[7:4]``
     - in
     - ``u_combiner.product_low_i_q[7:4]``, ``product_low_q_q[7:4]``
   * - ``high_i[3:0]``, ``high_q[3:0]``
     - in
     - ``u_combiner.product_high_i_q[3:0]``, ``product_high_q_q[3:0]``
   * - ``comb_i[3:0]``, ``comb_q[3:0]``
     - in
     - ``u_combiner.combined_i_q[3:0]``, ``combined_q_q[3:0]``
   * - ``scale[3:0]``
     - in
     - ``u_combiner.noise_scale_q[3:0]``
   * - ``llr_sign_i``, ``llr_sign_q``
     - in
     - ``u_combiner.llr_i_q[15]``, ``llr_q_q[15]``
   * - ``post_i[6:0]``, ``post_q[6:0]``
     - out
     - ``A_DIN[6:0]`` and ``A_DIN[22:16]``
   * - ``sign_i``, ``sign_q``
     - out
     - ``A_DIN[15:7]`` and ``A_DIN[31:23]``

``eco2/llr_patch.taps`` gives each port bit as ``PORT KIND INSTANCE PIN``,
read by the layout stage as well. A ``source`` reads the net at the head of
the buffer chain in front of the pin, a ``register`` reads the output of
the register whose name starts with ``INSTANCE`` and synthesis's suffix,
and a ``sink`` moves the loads in front of the pin to the port's output. In
the synthesized netlist those are the pins themselves. In the routed
database the layout stage moves the loads of the net nearest the pin that a
hold delay cell drives, so that the patch, whose own delay outlasts the hold
margin that those cells gave, bypasses them; where the chain has no delay
cell it moves the loads of the head net. Taps name the pins of
``u_combiner.u_posterior0.u_macro``, whose nets ``u_posterior1`` shares.

Use these targets, in this order:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco2-patch-map``
     - ``build/eco2/llr_patch/mapped.v``, the patch mapped onto the types of
       ``spare_datapath_mix`` in ``flow/settings.tcl`` at the slow corner,
       and ``counts.txt``, its cells by type beside what the islands hold
   * - ``make eco2-patched-netlist``
     - ``build/eco2/llr_patch/patched.v``, the ECO 1 synthesized netlist
       with the patch cells (``eco2_spare_patch_*``) and nets
       (``eco2_patch_net_*``) wired at the taps
   * - ``make eco2-equiv-patch``
     - the patched netlist proved against the ECO 2 RTL, in
       ``build/eco2/equiv_patch/``
   * - ``make eco2-patch-cases``
     - the mapped patch simulated against its RTL and the bench's own
       arithmetic, log in ``build/eco2/llr_patch/cases.log``

``make eco2-equiv-patch-fails`` and ``make eco2-patch-cases-fails`` run the
same checks on a copy with the gate that drives ``post_i[1]`` turned from
NOR into NAND, and pass only when the check fails. The patched netlist is
rebuilt from the ECO 1 netlist as it stands, so run ``make eco1-synth``
first if ``build/eco1/synth/`` is missing.

The mapping is built for area with every output bounded to 1.5 ns
(``eco2/llr_patch.sdc``). Without the bound the patch takes 118 cells and
20 gate levels, about 4.5 ns at the slow corner. With it, 136 cells in 11
levels meet 1.5 ns by the estimate of the layout. Wired from the spare
islands, whose wires that estimate underrates, the patch cost the posterior
add stage 3.28 ns at sign-off, within the 4.5 ns that base 1.1 keeps
there (run record ECO 4). Before any
repair the sign outputs, which drive 18 SRAM pins each, take 1.84 ns, so
their nets need buffers from the islands.

The bench ``eco2/llr_patch_tb.sv`` runs exact halves of both signs, products
one step from a half (each branch of the zero test), first repetitions,
accumulations that climb to 127, fall to -127 and come back, sums that
reach -128 and 128, rounding carries through every bit, 20,000 random
entries chained as repetitions and 20,000 random values of every port. It
checks that -128 is never written.
