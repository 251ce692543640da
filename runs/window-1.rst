Clock window 1: arrival of axil_clk against clk at the pins
===========================================================

Registers on ``clk`` feed registers on ``axil_clk`` and the other way
round, and the block times these paths with both clocks aligned at their
pins. This run gives, for each level of release 2.0, the worst setup and
hold slack of those paths at each corner, and from them how far
``axil_clk`` may arrive after or before ``clk``. The integration notes
(Clocks and resets) quote it.

Layouts
-------

The layouts are those of release 2.0, rebuilt from a fresh clone of commit
``45ffe12`` (no change to the RTL, constraints or flow since ``5b4511a``)
with ``make signoff`` with an empty home folder, in one call of 92 minutes.
Each level's sign-off run gave SIGNOFF PASS with its record compared
(``record  16 of 16 items passed``), so the rebuilt layouts carry the
recorded slacks, power and wire lengths of the signed-off ones, and every
own check and view passed.
The parasitics are those that each sign-off run extracted.

Command
-------

``scripts/clock_window.tcl`` reads one corner in a session of its own: the
routed DEF, the sign-off parasitics of that corner, the functional
constraints with propagated clocks. It reports the worst path from the clock
pins of the registers of one clock to the data pins of the registers of the
other, for setup and hold in each direction:

.. code-block:: text

   make clock-window BUILD=<fresh>/dewberry CLOCK_SPEF_DIR=<fresh>/signoff_full/parasitics CHECK_DIR=...
   make clock-window BUILD=<fresh>/eco1 CLOCK_SPEF_DIR=<fresh>/signoff_eco1/parasitics CHECK_DIR=...
   make clock-window BUILD=<fresh>/eco2 CLOCK_SPEF_DIR=<fresh>/signoff_eco2/parasitics CHECK_DIR=...

Each corner took about 80 s. A later ``axil_clk`` at its pin shifts every
``axil_clk`` sink by the same amount, so it takes from the hold slack of
paths into ``axil_clk`` and from the setup slack of paths out of it, and an
earlier one the other two. The slacks already hold the constraints' clock
uncertainty (0.22 ns setup, 0.05 ns hold).

Reports
-------

Base:

.. code-block:: text

   corner slow_1p08V_125C
   clk      -> axil_clk setup   5.421 ns  u_sequencer.block_count_q[0]$_SDFF_PP0_/Q -> u_regs.rdata_q[0]$_SDFFE_PP0P_/D
   clk      -> axil_clk hold    0.490 ns  u_sequencer.block_count_q[3]$_SDFF_PP0_/Q -> u_regs.rdata_q[3]$_SDFFE_PP0P_/D
   axil_clk -> clk      setup   3.051 ns  u_regs.seg_len_log2_q[2]$_SDFFE_PP1P_/Q -> u_sequencer.block_repeat_log2_q[0]$_DFFE_PN0P_/D
   axil_clk -> clk      hold    0.758 ns  u_regs.noise_scale_q[3]$_SDFFE_PP0P_/Q -> u_sequencer.block_noise_scale_q[3]$_DFFE_PN0P_/D
   axil_clk may arrive at its pin up to 0.490 ns after clk and up to 0.758 ns before it
   corner typ_1p20V_25C
   clk      -> axil_clk setup   6.015 ns  u_sequencer.block_count_q[0]$_SDFF_PP0_/Q -> u_regs.rdata_q[0]$_SDFFE_PP0P_/D
   clk      -> axil_clk hold    0.297 ns  u_sequencer.block_count_q[3]$_SDFF_PP0_/Q -> u_regs.rdata_q[3]$_SDFFE_PP0P_/D
   axil_clk -> clk      setup   4.638 ns  u_regs.seg_len_log2_q[2]$_SDFFE_PP1P_/Q -> u_sequencer.block_repeat_log2_q[0]$_DFFE_PN0P_/D
   axil_clk -> clk      hold    0.404 ns  u_regs.noise_scale_q[3]$_SDFFE_PP0P_/Q -> u_sequencer.block_noise_scale_q[3]$_DFFE_PN0P_/D
   axil_clk may arrive at its pin up to 0.297 ns after clk and up to 0.404 ns before it
   corner fast_1p32V_m40C
   clk      -> axil_clk setup   6.397 ns  u_sequencer.block_count_q[0]$_SDFF_PP0_/Q -> u_regs.rdata_q[0]$_SDFFE_PP0P_/D
   clk      -> axil_clk hold    0.164 ns  u_sequencer.block_count_q[3]$_SDFF_PP0_/Q -> u_regs.rdata_q[3]$_SDFFE_PP0P_/D
   axil_clk -> clk      setup   5.501 ns  u_regs.seg_len_log2_q[2]$_SDFFE_PP1P_/Q -> u_sequencer.block_repeat_log2_q[0]$_DFFE_PN0P_/D
   axil_clk -> clk      hold    0.239 ns  u_regs.noise_scale_q[3]$_SDFFE_PP0P_/Q -> u_sequencer.block_noise_scale_q[3]$_DFFE_PN0P_/D
   axil_clk may arrive at its pin up to 0.164 ns after clk and up to 0.239 ns before it

ECO 1:

.. code-block:: text

   corner slow_1p08V_125C
   clk      -> axil_clk setup   4.820 ns  u_sequencer.status_q[1]$_SDFF_PP0_/Q -> u_regs.rdata_q[1]$_SDFFE_PP0P_/D
   clk      -> axil_clk hold    0.558 ns  u_sequencer.block_count_q[8]$_SDFF_PP0_/Q -> u_regs.rdata_q[8]$_SDFFE_PP0P_/D
   axil_clk -> clk      setup   1.839 ns  u_regs.seg_len_log2_q[2]$_SDFFE_PP1P_/Q -> u_sequencer.block_beam_threshold_q[3]$_DFFE_PN0P_/D
   axil_clk -> clk      hold    0.747 ns  u_regs.noise_scale_q[0]$_SDFFE_PP0P_/Q -> u_sequencer.block_noise_scale_q[0]$_DFFE_PN0P_/D
   axil_clk may arrive at its pin up to 0.558 ns after clk and up to 0.747 ns before it
   corner typ_1p20V_25C
   clk      -> axil_clk setup   5.679 ns  u_sequencer.status_q[3]$_SDFF_PP0_/Q -> u_regs.rdata_q[3]$_SDFFE_PP0P_/D
   clk      -> axil_clk hold    0.343 ns  u_packer.drop_count_q[8]$_SDFF_PP0_/Q -> u_regs.rdata_q[8]$_SDFFE_PP0P_/D
   axil_clk -> clk      setup   4.015 ns  u_regs.seg_len_log2_q[2]$_SDFFE_PP1P_/Q -> u_sequencer.block_beam_threshold_q[3]$_DFFE_PN0P_/D
   axil_clk -> clk      hold    0.407 ns  u_regs.noise_scale_q[0]$_SDFFE_PP0P_/Q -> u_sequencer.block_noise_scale_q[0]$_DFFE_PN0P_/D
   axil_clk may arrive at its pin up to 0.343 ns after clk and up to 0.407 ns before it
   corner fast_1p32V_m40C
   clk      -> axil_clk setup   6.200 ns  u_sequencer.status_q[1]$_SDFF_PP0_/Q -> u_regs.rdata_q[1]$_SDFFE_PP0P_/D
   clk      -> axil_clk hold    0.183 ns  u_sequencer.block_count_q[8]$_SDFF_PP0_/Q -> u_regs.rdata_q[8]$_SDFFE_PP0P_/D
   axil_clk -> clk      setup   5.171 ns  u_regs.seg_len_log2_q[2]$_SDFFE_PP1P_/Q -> u_sequencer.block_beam_threshold_q[3]$_DFFE_PN0P_/D
   axil_clk -> clk      hold    0.249 ns  u_regs.noise_scale_q[4]$_SDFFE_PP1P_/Q -> u_sequencer.block_noise_scale_q[4]$_DFFE_PN1P_/D
   axil_clk may arrive at its pin up to 0.183 ns after clk and up to 0.249 ns before it

ECO 2:

.. code-block:: text

   corner slow_1p08V_125C
   clk      -> axil_clk setup   4.820 ns  u_sequencer.status_q[1]$_SDFF_PP0_/Q -> u_regs.rdata_q[1]$_SDFFE_PP0P_/D
   clk      -> axil_clk hold    0.558 ns  u_sequencer.block_count_q[8]$_SDFF_PP0_/Q -> u_regs.rdata_q[8]$_SDFFE_PP0P_/D
   axil_clk -> clk      setup   1.838 ns  u_regs.seg_len_log2_q[2]$_SDFFE_PP1P_/Q -> u_sequencer.block_beam_threshold_q[3]$_DFFE_PN0P_/D
   axil_clk -> clk      hold    0.747 ns  u_regs.noise_scale_q[0]$_SDFFE_PP0P_/Q -> u_sequencer.block_noise_scale_q[0]$_DFFE_PN0P_/D
   axil_clk may arrive at its pin up to 0.558 ns after clk and up to 0.747 ns before it
   corner typ_1p20V_25C
   clk      -> axil_clk setup   5.679 ns  u_sequencer.status_q[3]$_SDFF_PP0_/Q -> u_regs.rdata_q[3]$_SDFFE_PP0P_/D
   clk      -> axil_clk hold    0.343 ns  u_packer.drop_count_q[8]$_SDFF_PP0_/Q -> u_regs.rdata_q[8]$_SDFFE_PP0P_/D
   axil_clk -> clk      setup   4.015 ns  u_regs.seg_len_log2_q[2]$_SDFFE_PP1P_/Q -> u_sequencer.block_beam_threshold_q[3]$_DFFE_PN0P_/D
   axil_clk -> clk      hold    0.407 ns  u_regs.noise_scale_q[0]$_SDFFE_PP0P_/Q -> u_sequencer.block_noise_scale_q[0]$_DFFE_PN0P_/D
   axil_clk may arrive at its pin up to 0.343 ns after clk and up to 0.407 ns before it
   corner fast_1p32V_m40C
   clk      -> axil_clk setup   6.200 ns  u_sequencer.status_q[1]$_SDFF_PP0_/Q -> u_regs.rdata_q[1]$_SDFFE_PP0P_/D
   clk      -> axil_clk hold    0.183 ns  u_sequencer.block_count_q[8]$_SDFF_PP0_/Q -> u_regs.rdata_q[8]$_SDFFE_PP0P_/D
   axil_clk -> clk      setup   5.171 ns  u_regs.seg_len_log2_q[2]$_SDFFE_PP1P_/Q -> u_sequencer.block_beam_threshold_q[3]$_DFFE_PN0P_/D
   axil_clk -> clk      hold    0.249 ns  u_regs.noise_scale_q[4]$_SDFFE_PP1P_/Q -> u_sequencer.block_noise_scale_q[4]$_DFFE_PN1P_/D
   axil_clk may arrive at its pin up to 0.183 ns after clk and up to 0.249 ns before it

Reading
-------

- The fast corner binds both ways: ``axil_clk`` may trail ``clk`` by up to
  0.164 ns and lead it by up to 0.239 ns on the base, and 0.183 and
  0.249 ns on ECO 1 and ECO 2.
- Late: the hold of ``BLOCK_COUNT`` into the read data register binds (the
  count passes straight to ``rdata_q``). Early: the hold of the
  configuration fields into the sequencer's block copy binds.
- Setup leaves room of 1.8 ns or more in both directions at the slow
  corner.
- ECO 2's figures equal ECO 1's to within 1 ps.

Check on a bad input
--------------------

``make clock-window-fails`` times the base at the fast corner with
``axil_clk`` given a source latency of 1.0 ns. The report then read hold
-0.836 ns from ``clk`` into ``axil_clk`` (0.164 - 1.0), and the script
ended with ``window: FAIL the clocks as constrained lie outside the window
at fast_1p32V_m40C``, which the target requires. The four slacks moved by
exactly 1.0 ns, as the reading above assumes.

Not covered
-----------

The window is for a constant offset between the pins. Jitter between the
two clocks beyond the constraints' uncertainty, and a duty cycle of
``axil_clk`` other than a half, were not analysed. The paths from the ports
are timed against each clock's own mean arrival and do not enter the
window.
