Dewberry-MRC specification
==========================

Dewberry-MRC is the multi-beam soft-combining channel tracker of the
satellite IoT ground-station receiver. One instance serves the 16 beams of
one phased-array feed panel. It takes blocks of 256 entries from the
beamformer, combines the beams by maximum-ratio combining with per-beam
channel estimates, accumulates the repetitions of each symbol into
log-likelihood ratios (LLRs), and refines the estimates over several
expectation-maximization (EM) passes. The posteriors then leave for the
decoder. The block is closed in IHP SG13G2 at 138 MHz (7.25 ns).

This page is the plan of the block: its data flow, number formats,
pipeline, sequencer, clocks, floorplan and power grid. The ports and
registers are specified in the interface page (Dewberry-MRC interface), and
the results of the design review in the design review page.

Normal operation
----------------

You configure the block over AXI4-Lite, then stream blocks into the
ingress. Each block is 512 beats of 128 bits. The packer writes a block into
the free one of two sample banks. When a bank is full and the sequencer is
free, the sequencer copies the configuration and runs ``PASS_COUNT`` passes
over the block. In every pass each of the four lanes reads one entry of its
four beams per slot of four cycles, rotates every beam by its Doppler phase,
weights it by the conjugate of its channel gain and sums the four beams. The
combiner adds the four lane sums, scales the result to an LLR and
accumulates the repetitions of each symbol into a posterior buffer. In the
same pass every lane correlates its rotated samples with soft symbols from
the combiner, and at the end of each segment it writes a new gain, Doppler
rate and power for each beam and that segment. After the last pass, the
egress drains the posteriors on the 32-bit egress stream, while the next
block is already being processed.

Tracking range
~~~~~~~~~~~~~~

The store keeps the estimates across blocks, and every pass rewrites them
from its own block, so the estimates follow the channel only while the
blocks carry it. Run record Tracking 1 gives the counts below from the
reference model, which the testbench compares with the RTL bit for bit on
its own cases, in ten trials a case; the outcomes at 0.1 turn a block and
on a change of ``SEG_LEN_LOG2`` are from run record Tracking 2, 150 trials
in five seeds. The runs use BPSK on I, beam amplitudes in sample units (the
8-bit parts), Gaussian noise of 20 on each part of every sample, beam
phases within 20 to 60 degrees of 0, a core reset first, and the reset
configuration unless named.

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - Beam amplitude 20 to 60
     - tracked (3 of 1,440 decisions wrong at 20, none above)
   * - Beam amplitude 10
     - lost after the first block (696 of 1,440 wrong). Gains measured at
       this level are a few hundred, and they shrink with soft symbols below
       full scale, so ``w`` is about 1 or less and the floor's bias of -0.5
       for each beam is as large as the signal. ``NOISE_SCALE`` 255 leaves
       113 of 1,440 wrong, ``REPEAT_LOG2`` 8 11 of 90
   * - Carrier drift between blocks
     - followed up to 0.05 turn a block with no error; 0.1 turn a block
       leaves about a tenth of the decisions wrong and loses the channel in
       about one trial in ten, and 0.15 turn a block loses the channel in
       every trial
   * - A block without the carrier: all-zero samples, ``NOISE_SCALE`` 0 (a
       legal value), or full-scale noise
     - lost, and still lost eight blocks later (78, 90 and 31 of 160 wrong
       in the last block). The empty block rewrites every gain with 0 or
       with noise; the next block's first pass then decides on ``z`` = 0
       and each segment's gain returns with the sign of its own data. Beam
       exclusion does not prevent it
   * - A change of ``SEG_LEN_LOG2`` to a longer segment
     - lost in about a fifth to a quarter of the trials from 4 to 7 and in
       about half from 4 to 8, since the longer segment starts from word 0,
       whose rate was estimated over the shorter one; 6 to 8 lost 1 trial of
       150, 4 to 6 kept the channel with 21 of 14,400 decisions wrong, and 4
       to 5 and 8 to 4 kept it in all 150 trials

A block without the carrier, a block with ``NOISE_SCALE`` 0 and a change of
``SEG_LEN_LOG2`` to a longer segment leave estimates with no phase
reference: assert ``rst_n``, which restores the reset words, before the
carrier's next block. The requirements give no tracking figure to meet.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Beams
     - 16, in four lanes of four beams (``LANES = 4``)
   * - Entries per block
     - 256, two ingress beats each
   * - Slot (one entry in every lane)
     - 4 cycles of ``clk``, one beam per cycle
   * - Segment length ``L``
     - ``2**SEG_LEN_LOG2`` entries, 16 to 256
   * - Segments per pass ``S``
     - ``256 / L``, 1 to 16
   * - Repetitions per symbol
     - ``2**REPEAT_LOG2``, 1 to 256
   * - Symbols per block
     - ``256 >> REPEAT_LOG2``, 256 to 1
   * - Passes per block
     - ``PASS_COUNT``, 1 to 4

``LANES`` is a parameter of the top. The RTL accepts only the value 4, which
is the planned setting and the only one that meets the pass limit of 1,088
cycles (see `Throughput`_). Any other value stops elaboration.

Size as built
~~~~~~~~~~~~~

At ``LANES = 4`` the design synthesizes to about 59,500 cells (59,511 at
the RTL freeze) and 14 SRAM macros, and the routed layout holds about
73,400 cells once scan, the clock trees, hold buffers and repair are added
(73,440 on the signed-off base of release 1.0). The plan estimated 31,000
placed cells, and 73,400 is the planned size as corrected at RTL freeze.
From release 1.1 the base also holds 2,200 spare cells (section Spare
cells). Release 2.0 synthesizes to 65,416 cells, with the correlators'
read selects, 73 more clock gates and the lane data path units built each
within its own ports (so that an ECO's re-synthesis reproduces the units it
leaves unchanged), and its routed base holds 82,932 instances.
The size check of sign-off takes twice that estimate, 62,000 cells, as the
planned size and allows a synthesized netlist of up to 1.5 times it
(93,000 cells, buffers and ties aside).

The first synthesis gave these counts per unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan (cells)
   * - Lane (each of four)
     - 12,501
     - 5,800
   * - Combiner
     - 3,442
     - 2,500
   * - Sample buffer
     - 2,615
     - 1,200
   * - Egress
     - 932
     - 400
   * - Top and reset units
     - 704
     - 100
   * - Sequencer
     - 634
     - 800
   * - Register file
     - 488
     - 900
   * - Packer
     - 426
     - 700
   * - Total
     - 59,245
     - 29,800

The lane is 2.2 times its estimate, because each product runs at one beam a
cycle as a full-width multiply split over two register stages, and a lane
keeps about 1,800 registers of pipeline, held estimates and accumulator
rings. Fewer lanes would bring the size nearer the plan but are not
accepted: with ``BEAMS_PER_LANE = ceil(16 / LANES)`` a slot lasts 8 cycles
at two lanes and 6 at three, so a pass takes about 2,100 or 1,600 cycles
against the limit of 1,088. Two lanes would give about 35,000 cells and
three about 47,000; these two figures are estimates from the per-lane
count and were not synthesized.

Data formats
------------

Every quantity is a two's complement integer unless it is called unsigned.
``floor(x / 2**k)`` is an arithmetic shift right by ``k``. ``sat_n(x)``
clamps ``x`` to the range of an ``n``-bit signed number, ``[-2**(n-1),
2**(n-1)-1]``. ``wrap_n(x)`` keeps the low ``n`` bits as a signed number.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Scale and range
   * - Ingress sample ``x`` (I and Q)
     - 8 + 8
     - raw beamformer output, -128 to 127
   * - Rotator phase ``theta``
     - 16, unsigned
     - one turn is ``2**16``
   * - Sine and cosine table entry
     - 8
     - ``round(127 * sin(2*pi*i/256))``, -127 to 127
   * - Rotated sample ``y``
     - 10 + 10
     - about the scale of ``x``, -254 to 254
   * - Gain ``g`` (I and Q)
     - 16 + 16
     - 4096 is a unit weight. A unit channel at a sample amplitude of 32 measures 4032 (``32 * 127 * 127 / 128``)
   * - Doppler rate ``r``
     - 16
     - phase step per entry, in units of ``2**-16`` turn
   * - Segment power ``p``
     - 16, unsigned
     - mean of ``|y|**2`` over the segment, at most 33,100 (65535 after a reset)
   * - Weighted sample ``w``
     - 14 + 14
     -
   * - Lane sum ``u``
     - 16 + 16
     - sum of the four beams of a lane
   * - Combined value ``z``
     - 18 + 18
     - sum of the four lane sums
   * - LLR ``l``
     - 16 + 16
     - at most 11,590 in magnitude (see Estimate update)
   * - Posterior ``P``
     - 16 + 16
     - modulo ``2**16``
   * - Soft symbol ``s``
     - 8 + 8
     - -127 to 127
   * - Correlation accumulators ``A1``, ``A2``
     - 26 + 26 each
     - over one half of a segment
   * - Energy accumulator ``E``
     - 26, unsigned
     - over one segment

Sample layout
~~~~~~~~~~~~~

Entry ``e`` of a block is carried by beats ``2e`` and ``2e+1``. Beat ``2e``
holds beams 0 to 7 and beat ``2e+1`` beams 8 to 15. Beam ``b`` takes bits
``16*(b mod 8) + 15 : 16*(b mod 8)`` of its beat, with I in the low byte and
Q in the high byte.

Sample SRAM ``k`` of a bank holds beams ``4k`` to ``4k+3`` of every entry at
address ``e``. Beam ``4k+j`` takes bits ``16j+15 : 16j`` of the word, in the
same I and Q order. SRAMs 0 and 1 are written from the low and high half of
the even beat, and SRAMs 2 and 3 from the halves of the odd beat. Lane ``k``
reads SRAM ``k`` of the processing bank.

Estimate layout
~~~~~~~~~~~~~~~

The estimate store of lane ``k`` keeps one word for every segment and beam
at address ``4*segment + j``, where ``j`` is the beam's index in the lane
(beam ``4k+j``).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value after a core reset
   * - 15:0
     - gain I
     - 4096
   * - 31:16
     - gain Q
     - 0
   * - 47:32
     - Doppler rate
     - 0
   * - 63:48
     - segment power
     - 65535

The store keeps its contents across blocks. A change of the segment length
between blocks leaves the words where they are, so a segment of the new
length starts from the word of the old segment with the same index.

Posterior layout
~~~~~~~~~~~~~~~~

A posterior word holds the I accumulator in bits 15:0 and the Q accumulator
in bits 31:16, at address ``e >> REPEAT_LOG2``. The egress sends the words
in the same layout.

Arithmetic
----------

The rules below define the result bit for bit. The reference model in
``model/`` implements them, and the testbench compares the RTL with it.

Rotator
~~~~~~~

Each beam keeps a phase ``theta`` that is 0 at the first entry of every
segment and grows by the beam's held rate ``r`` (taken as a 16-bit signed
step, modulo ``2**16``) at each later entry, so entry ``n`` of a segment has
``theta = (n * r) mod 2**16``. The table index is ``i = theta >> 8``, and

.. code-block:: text

   S = round(127 * sin(2*pi*i/256))
   C = round(127 * cos(2*pi*i/256))
   y_i = floor((x_i*C + x_q*S) / 128)
   y_q = floor((x_q*C - x_i*S) / 128)

which turns the sample back by ``theta``. No table entry lies on a half, so
the rounding direction does not matter.

Weight and sums
~~~~~~~~~~~~~~~

.. code-block:: text

   w_i = floor((y_i*g_i + y_q*g_q) / 4096)
   w_q = floor((y_q*g_i - y_i*g_q) / 4096)
   u   = w(beam 4k) + w(4k+1) + w(4k+2) + w(4k+3)          per lane k
   z   = u(lane 0) + u(lane 1) + u(lane 2) + u(lane 3)

All these sums are exact in the stated widths. The beam exclusion change
sets ``w`` of an excluded beam to 0 (see `Beam exclusion (ECO 1)`_).

LLR and posterior
~~~~~~~~~~~~~~~~~

.. code-block:: text

   l_i = floor(z_i * NOISE_SCALE / 256)                  NOISE_SCALE unsigned
   P_i = l_i                           first repetition of the symbol
   P_i = wrap16(P_i + l_i)             later repetitions

and the same for Q. The scaling truncates toward minus infinity, and the
accumulation wraps. You choose ``NOISE_SCALE`` so that a posterior stays
within 16 bits. The LLR format change replaces this rule (see `LLR format
(ECO 2)`_).

Soft symbols
~~~~~~~~~~~~

In the first pass of a block, the soft symbol of entry ``e`` is the hard
decision of its own combined value: ``s_i = 127`` if ``z_i >= 0``, else
``-127``, and the same for Q. In later passes it is the previous pass's
posterior of the entry's symbol, clamped: ``s_i = min(max(P_i, -127),
127)``, read from the buffer that the previous pass wrote.

Correlator
~~~~~~~~~~

For each beam and each entry ``n`` of a segment of length ``L``:

.. code-block:: text

   c_i = y_i*s_i + y_q*s_q
   c_q = y_q*s_i - y_i*s_q
   A1 += c    for n < L/2
   A2 += c    for n >= L/2
   E  += y_i*y_i + y_q*y_q

All three accumulators start at zero with each segment.

From release 2.0 each lane keeps the accumulators of its four beams in
four entries, one a beam, written in turn under a one-hot slot that steps
in every cycle, so that each entry is clocked once in four cycles. The
entry of the current slot is read for the accumulation, the next one for
the update's gains and energy, and a tail register holds bits 25:10 of the
entry written last for the update's cross product. The rotated samples wait
ten cycles for their soft symbol in nine entries written in turn, and the
oldest is read into an output register ahead of the multipliers.

Estimate update
~~~~~~~~~~~~~~~

At the end of a segment, with ``m = SEG_LEN_LOG2`` and ``p_held`` the power
that was read for this beam and segment at the segment's start:

.. code-block:: text

   g_i'  = floor((A1_i + A2_i) / 2**(m+1))                     and g_q'
   p'    = floor(E / 2**m)
   a1    = sat12(floor(A1 / 2**(m+2)))                         each part
   a2    = sat12(floor(A2 / 2**(m+2)))
   X     = a2_q*a1_i - a2_i*a1_q
   k     = floor(log2(p_held)), or 0 when p_held is 0
   d     = floor(X * 16 / 2**(k+m))
   r'    = sat16(r_held + d)

``X`` measures the phase turned between the two halves of the segment.
Dividing it by a power of two near ``p_held`` makes the loop gain of the
rate update nearly independent of the beam's amplitude, which is why the
lane holds the segment's stored power for the whole segment. With
full-scale soft symbols the rate moves by ``0.39 * p_held / 2**k`` of its
error in one pass, between 0.39 and 0.77, so the loop settles without
overshoot. A factor of 64 in place of 16 would give 1.5 to 3.1 and
diverge.

The new gain and power need no saturation. A rotated sample is at most
182 in magnitude and a soft symbol at most 180, so ``|A1 + A2|`` is at most
``L * 32,700``, each gain part at most 16,350 and the power at most 33,100.
With such gains a weighted sample is at most 727 per part, ``z`` at most
11,630 and an LLR at most 11,590, so the LLR needs no saturation either. The new word
``{p', r', g_q', g_i'}`` replaces the segment's word in the store. For an
excluded beam the beam exclusion change keeps the held gain and rate (see
`Beam exclusion (ECO 1)`_).

Block and pass schedule
-----------------------

Framing
~~~~~~~

The packer counts accepted beats from 0, starting with the first beat
accepted after a core reset. A beat with ``s_axis_tlast`` set ends a block.
If that beat is beat 511, the block is complete and its bank is handed to
the sequencer. If ``tlast`` comes earlier, or beat 511 arrives without it,
the block is dropped whole, ``DROP_COUNT`` counts it, and counting restarts
at the next beat. A beat 511 without ``tlast`` ends the dropped block, so
the beat after it is counted as beat 0. A partial block left by a reset is
dropped by the same rule, because fewer than 512 beats remain of it.

Passes
~~~~~~

When a bank is full, the sequencer starts the block: it copies the
configuration fields from the register file and runs ``PASS_COUNT``
passes. Every entry is processed with the configuration of its own block,
even where its last entries are still in the pipeline after the next block
has started. A pass reads the 256 entries in order. Each segment begins with
a gap of four cycles in which the lanes read the segment's four estimate
words, one beam a cycle, so a pass takes ``256*4 + 4*S`` cycles when it
does not wait.

Pass 1 weights each segment with the estimates in the store, which the
previous block's last pass left there (or the reset values), and correlates
against hard decisions. Every later pass correlates against the previous
pass's posteriors. Each pass writes new estimates for every segment, which
weight that segment in the next pass or in the next block's first pass.

Posterior buffers
~~~~~~~~~~~~~~~~~

There are two posterior buffers. The write buffer toggles at every pass
start, across block boundaries too, and only a core reset returns it to
buffer 0. A pass writes one buffer and reads soft symbols from the other.
The first repetition of a symbol writes its LLR without adding, so no buffer
is ever cleared. After the last pass of a block, the egress drains the
buffer that the last pass wrote, while the next block's first pass writes
the other one. Pass 1 reads no soft symbols, so it never touches the buffer
being drained.

Interlocks
~~~~~~~~~~

A buffer is busy from the end of a block's last pass, which wrote it, until
the egress has sent its last word. The egress queues up to two such drains.
The sequencer holds a pass start in three cases:

* The pass would write a busy buffer. This happens only when the decoder
  stalls for about a whole pass.
* The pass's first estimate read would come before the previous pass has
  written that segment back. The last write-back of a segment lands 23
  cycles after the segment's last sample read, so the first estimate read
  of a pass must come at least 24 cycles after the previous pass's last
  sample read. When the previous pass had more than one segment, its last
  segment is a different one and no wait is needed. The sequencer waits
  whenever the previous pass or the new one has a single segment, which
  covers a change of segment length between blocks at the cost of at most
  20 cycles at that change. In steady streaming only passes of one segment
  wait. Such a
  pass takes 1,048 cycles.
* The pass starts from ``IDLE`` or ``HOLD`` before 24 cycles have passed
  since the previous pass's last sample read. The estimate store has one
  port, so a first estimate read that meets one of the previous pass's last
  write-backs would lose that write-back. A pass that follows its
  predecessor without a break reads its first words before the last
  write-backs, and one that starts later waits until they are done, whatever
  its segment count. This costs nothing in steady streaming.

Throughput
~~~~~~~~~~

At 4 lanes and 16-entry segments a pass takes ``1,024 + 64 = 1,088``
cycles, which is the limit. The rate is measured from start to start: in a
sustained run with the decoder always ready, the interval between the
starts of consecutive blocks, divided by the pass count, must not exceed
1,088 cycles. Blocks follow each other with no idle cycle when the next bank
is full by the end of the last pass. A bank takes 512 beats, which at one
beat a cycle arrives well within one pass.

Latency
~~~~~~~

When the sequencer waits in ``IDLE`` and no interlock holds it, a block
starts 8 ``clk`` cycles after its beat 511 moves: the first cycle of its
first gap follows the 8th edge. ``m_axis_tvalid`` of the block's first word
rises 20 cycles after the end of its last pass, when no other drain is in
progress or queued. With ``PASS_COUNT`` 1 and 16-entry segments, the first
word is therefore valid ``8 + 1,088 + 20 = 1,116`` cycles after beat 511
moves. ``make latency-check`` measures these figures on the RTL.

Functional changes
------------------

Two changes to the processing are planned as ECOs on the routed base
database. The ECO 1 revision adds beam exclusion. The ECO 2 revision is
made on top of it and contains both beam exclusion and the LLR format
change. Each change is specified below as the rule that the testbench and
the reference model check. The base revision keeps the base rules of the
sections above.

Beam exclusion (ECO 1)
~~~~~~~~~~~~~~~~~~~~~~

This rule awaits approval by the ground-station customer.

A beam whose held segment power is below a programmable octave is left out
of the combination for that segment, so that a faded beam adds its noise to
no entry. The threshold ``T`` is bits 7:0 of ``BEAM_THRESHOLD`` (offset
``0x10``), a read-write field with a reset value of 0 that takes every value
from 0 to 255. The register rules are in the interface page. ``T`` is copied
at block start together with the other configuration fields, and every entry
of a block is processed with its own block's copy, so a write during a block
affects only later blocks.

At the start of each segment of every pass, the lane takes ``k``, the
position of the leading one of the 16-bit power ``p_held`` that it read for
the beam and segment (``k = floor(log2(p_held))``, and ``k = 0`` when
``p_held`` is 0 or 1). This is the same 4-bit value that the rate update
uses. The beam is excluded for the whole segment when

.. code-block:: text

   k < T                                                unsigned, strictly less

For ``T`` of 1 or more this is the same as ``p_held < 2**T``. A power of
exactly ``2**T`` is kept and a power of ``2**T - 1`` is excluded.

.. list-table::
   :header-rows: 1

   * - ``T``
     - Excluded beams
   * - 0
     - none, and the block behaves exactly as the base revision at every port
   * - 1
     - ``p_held`` of 0 or 1
   * - 8
     - ``p_held`` below 256
   * - 15
     - ``p_held`` below 32,768
   * - 16 to 255
     - every beam

An excluded beam has ``w_i = w_q = 0`` for every entry of the segment, so it
adds nothing to its lane sum. Its rotator and correlator still run on its
samples, and at the segment's end the word below is written back. Because
the power is still measured, a beam that recovers passes the test again in
the next pass that reads the segment (the next pass of the block, or the
next block's first pass).

.. list-table::
   :header-rows: 1

   * - Field written back
     - Kept beam
     - Excluded beam
   * - gain I and Q
     - ``g'``
     - the gain read at the segment's start
   * - Doppler rate
     - ``r'``
     - the rate read at the segment's start
   * - segment power
     - ``p'``
     - ``p'``

When every beam of a segment is excluded, ``z`` of each of its entries is 0,
so its LLR is 0, its soft symbol in the first pass is the hard decision
+127, and it adds 0 to its symbol's posterior. Each egress word then carries
what the other entries of its symbol added, and 0 when every repetition of
the symbol falls in such segments. The gains and rates of all beams of the
segment are held and their powers are written.

LLR format (ECO 2)
~~~~~~~~~~~~~~~~~~

This rule awaits approval by the decoder team.

The LLR is rounded to nearest with halves away from zero, and the posterior
saturates symmetrically at each repetition's add. With ``v = z *
NOISE_SCALE``:

.. code-block:: text

   r   = v mod 256                      the 8 dropped bits, unsigned
   c   = 1 if r > 128, or r = 128 and v >= 0, else 0
   l   = floor(v / 256) + c             = sign(v) * floor((|v| + 128) / 256)
   P   = sat127(l)                      first repetition of the symbol
   P   = sat127(P + l)                  later repetitions
   sat127(x) = min(max(x, -127), 127)

and the same for Q. The rounding moves an LLR by at most 1 from the base
value, and it stays within the bound given in Estimate update. The
saturation acts at every add, first repetition included, so a posterior at
a rail moves off it with the next LLR of the other sign. A posterior of -128
never occurs, and ``NOISE_SCALE`` no longer needs to keep a posterior within
16 bits. Each half
of an egress word is the 16-bit two's complement of a posterior from -127 to
127 (``0xFF81`` to ``0x007F``). In later passes the soft symbol
``min(max(P, -127), 127)`` is the posterior itself.

In the RTL, ``c`` enters the posterior adder as its carry-in, so the scaling
stage is unchanged, and the saturation sits in the posterior add stage.

.. list-table:: Worked values
   :header-rows: 1

   * - ``P`` before
     - ``v``
     - ``floor(v / 256)``
     - ``r``
     - ``c``
     - ``l``
     - ``P`` after
     - ``P`` in the base
   * - first
     - 128
     - 0
     - 128
     - 1
     - 1
     - 1
     - 0
   * - first
     - -128
     - -1
     - 128
     - 0
     - -1
     - -1
     - -1
   * - first
     - 127
     - 0
     - 127
     - 0
     - 0
     - 0
     - 0
   * - first
     - -127
     - -1
     - 129
     - 1
     - 0
     - 0
     - -1
   * - first
     - 129
     - 0
     - 129
     - 1
     - 1
     - 1
     - 0
   * - first
     - -129
     - -1
     - 127
     - 0
     - -1
     - -1
     - -1
   * - first
     - 384
     - 1
     - 128
     - 1
     - 2
     - 2
     - 1
   * - first
     - -384
     - -2
     - 128
     - 0
     - -2
     - -2
     - -2
   * - first
     - 33,280
     - 130
     - 0
     - 0
     - 130
     - 127
     - 130
   * - first
     - -32,640
     - -128
     - 128
     - 0
     - -128
     - -127
     - -128
   * - 126
     - 128
     - 0
     - 128
     - 1
     - 1
     - 127
     - 126
   * - 127
     - 128
     - 0
     - 128
     - 1
     - 1
     - 127
     - 127
   * - 127
     - -128
     - -1
     - 128
     - 0
     - -1
     - 126
     - 126
   * - -127
     - -128
     - -1
     - 128
     - 0
     - -1
     - -127
     - -128
   * - 100
     - 7,040
     - 27
     - 128
     - 1
     - 28
     - 127
     - 127

The last column applies the base rule to the same ``P`` and ``v``.

Pipeline
--------

Cycle ``t`` is the cycle in which the sequencer presents the sample read of
an entry at the sample SRAMs. Every stage below is a register stage, and
every value is named by the cycle in which it is first valid on the
register's output. Beam ``j`` of a lane runs one cycle after beam ``j-1``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Valid in cycle
     - Unit
   * - Sample SRAM read and capture
     - 2
     - ``t+2`` (capture register, held to ``t+5``)
     - sample buffer
   * - Beam serialization
     - 1
     - ``t+3+j``
     - lane
   * - Rotator: table look-up, complex multiply
     - 2
     - ``t+5+j``
     - lane
   * - Weight multiply
     - 2
     - ``t+7+j``
     - lane
   * - Lane sum over four beams
     - 4
     - ``t+11``
     - lane
   * - Transport to the combiner and sum across lanes
     - 2
     - ``t+13``
     - combiner
   * - LLR scaling
     - 2
     - ``t+15``
     - combiner
   * - Posterior add and write
     - 1
     - written at the end of ``t+15``
     - combiner

An entry therefore takes 16 cycles from its sample read to its posterior
write. The write buffer is read at ``t+13`` for the add, and the next entry
of the same symbol reads at ``t+17``, after the write, so no bypass is
needed. The read buffer is read at ``t+11`` for the soft symbol.

The soft symbol of an entry leaves the combiner's register in cycles
``t+14`` to ``t+17``, and each lane registers it again beside its
correlator, where it is valid in cycles ``t+15`` to ``t+18``. The second
register is there because one register cannot reach the correlators of all
four lane strips in one cycle. Each lane delays its rotated samples by ten
cycles to meet it, correlates beam ``j`` in cycle ``t+15+j``, and has its
accumulators updated by ``t+17+j``. The estimate update takes four more
stages, so beam ``j``'s new word is written at the end of cycle
``t_last+20+j``, where ``t_last`` is the segment's last sample read.

The gap cycles before a segment's first read ``t_first`` are ``t_first-4``
to ``t_first-1``. Beam ``j``'s word is read in cycle ``t_first-4+j`` and
loaded into the lane's held registers at the end of cycle ``t_first-2+j``.
At that moment the outgoing segment's held rate and power move to the
update stage, which still needs them.

Lane boundary
~~~~~~~~~~~~~

The lanes are placed in their own strips, so their boundary is fixed by
cycle. Every input below comes from a register in the sequencer, sample
buffer or combiner, and ``sum_i`` and ``sum_q`` leave from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - At the lane port in cycle
     - Meaning
   * - ``slot_valid``
     - in
     - 1
     - ``t``
     - an entry is read in this slot
   * - ``seg_first``, ``seg_half``, ``seg_last``
     - in
     - 1 each
     - ``t``
     - entry ``n`` of its segment is 0, at least ``L/2``, or ``L-1``
   * - ``seg_len_log2``
     - in
     - 4
     - ``t``
     - ``m`` of the entry's block
   * - ``sample_word``
     - in
     - 64
     - ``t+2`` to ``t+5``
     - the lane's four beams of the entry
   * - ``est_read``, ``est_init``, ``est_addr``
     - in
     - 1, 1, 6
     - one cycle before the store access
     - read a word in a gap, or write the reset word in ``INIT``
   * - ``soft_i``, ``soft_q``
     - in
     - 8 each
     - ``t+14`` to ``t+17``
     - soft symbol of the entry, registered again inside the lane
   * - ``sum_valid``, ``sum_i``, ``sum_q``
     - out
     - 1, 16, 16
     - ``t+11``
     - lane sum of the entry

Timing budget
~~~~~~~~~~~~~

Every multiplier is split over two stages so that each stage meets 7.25 ns
at the slow corner (1.08 V, 125 C) with scan flops, clock gates, 5%
on-chip variation and 0.22 ns of uncertainty. Two stages must keep room for
the planned changes: the lane's weight stage keeps at least 0.8 ns of setup
slack, and the posterior add stage at least 1.5 ns. The base keeps 4.5 ns
on the posterior add stage, because the LLR format change made in metal
alone from spare cells costs about 3.3 ns there (floorplan page, section
Spare cells). The SRAMs' clock to output time is about 5.2 ns at the slow
corner, so every read data pin goes straight to a capture register beside
the macro, with no logic between them.

Spare cells
~~~~~~~~~~~

From release 1.1 the base holds 2,200 spare cells in 56 islands, 2.9% of
the placed cells: 8 islands in each lane band, 6 at the register file, 2 at
the sequencer, and 16 in the combiner between the posterior SRAMs and beside
the scaling registers. Each island holds one spare flop on its region's
clock, single-strength gates of the types that the ECOs of release 1.0
used, two strengths of buffer, and the tie cells that hold every spare
input low. The combiner's islands hold twice the LLR format patch in every
cell type. The floorplan page, section Spare cells, derives the mixes and
the pitch, and ``runs/spares/`` holds the map of each level's spares.

Sequencer
---------

The sequencer is a state machine with five states. Its counters are the
slot cycle (0 to 3), the entry (0 to 255), the gap beam (0 to 3), the pass
(1 to ``PASS_COUNT``), the initialization address (0 to 63) and the
write-back wait (0 to 23). The tests of the sequencer are derived from the
tables below, following the stream X-machine method of "A Tale of Two Tests: comparing a
new test process with an existing industrial process for testing VHDL
programs" (section 3, Test generation): every state is reached, and every
transition out of it fires.

.. list-table:: States
   :header-rows: 1

   * - State
     - What it does
   * - ``INIT``
     - writes the reset word into address 0 to 63 of every estimate store, one address a cycle
   * - ``IDLE``
     - waits for a full bank
   * - ``HOLD``
     - waits for an interlock to clear before a pass
   * - ``GAP``
     - reads the four estimate words of a segment
   * - ``SLOT``
     - reads one entry every four cycles

A pass may start when the write buffer that it would use is not busy and,
when this pass or the previous one has a single segment, at least 24 cycles
have passed since the previous pass's last sample read. From ``IDLE`` and
``HOLD`` a pass or block starts only once those 24 cycles have passed, for
any segment count. A block may start when a bank is full
and a pass may start. "End of segment" is the last cycle of the slot of a
segment's last entry, and "end of pass" is the last cycle of entry 255's
slot. The write buffer register is set to 1 by T1 and toggles at every pass
start, so the first pass after a core reset writes buffer 0. ``BLOCK_COUNT``
counts the ends of last passes (T12 and T13).

.. list-table:: Transitions
   :header-rows: 1

   * - Number
     - From
     - To
     - Condition
     - Action
   * - T1
     - reset
     - ``INIT``
     - core reset ends
     - address 0, write buffer register 1
   * - T2
     - ``INIT``
     - ``INIT``
     - address below 63
     - next address
   * - T3
     - ``INIT``
     - ``IDLE``
     - address 63
     -
   * - T4
     - ``IDLE``
     - ``IDLE``
     - no block may start yet
     -
   * - T5
     - ``IDLE``
     - ``GAP``
     - a block may start, 24 cycles after the last sample read
     - copy configuration, pass 1, toggle write buffer
   * - T6
     - ``GAP``
     - ``GAP``
     - gap beam below 3
     - next beam
   * - T7
     - ``GAP``
     - ``SLOT``
     - gap beam 3
     - first entry of the segment
   * - T8
     - ``SLOT``
     - ``SLOT``
     - not the end of a segment
     - next cycle, or next entry
   * - T9
     - ``SLOT``
     - ``GAP``
     - end of a segment, not the end of a pass
     - next segment
   * - T10
     - ``SLOT``
     - ``GAP``
     - end of a pass, not the last pass, and the next pass may start
     - next pass, toggle write buffer
   * - T11
     - ``SLOT``
     - ``HOLD``
     - end of a pass, not the last pass, and the next pass may not start
     - next pass
   * - T12
     - ``SLOT``
     - ``GAP``
     - end of the last pass, and a block may start
     - release the bank, copy configuration, pass 1, toggle write buffer
   * - T13
     - ``SLOT``
     - ``IDLE``
     - end of the last pass, and no block may start
     - release the bank
   * - T14
     - ``HOLD``
     - ``HOLD``
     - the pass may not start yet
     -
   * - T15
     - ``HOLD``
     - ``GAP``
     - the pass may start, 24 cycles after the last sample read
     - toggle write buffer

A core reset in any state returns the machine to ``INIT`` through T1.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - ``clk``
     - 7.25 ns
     - 40 ns
     - every unit but the register file
   * - ``axil_clk``
     - ``axil_clk``
     - 14.5 ns, rising with every other ``clk`` edge
     - 40 ns
     - register file

The two clocks come from one source and are synchronous. Paths between them
are timed as single-cycle paths, with no exception: a path from
``axil_clk`` to ``clk`` has one ``clk`` period, and a path from ``clk`` to
``axil_clk`` has one ``clk`` period in the worst alignment. The
configuration is copied into the core domain at the start of each block.

Each domain has an active-low reset (``rst_n`` for the core, ``axil_rst_n``
for the register file), asserted asynchronously and released through a
two-flop synchronizer in its own domain. Port handshake outputs are cleared
asynchronously at reset assertion. Flops whose outputs cross to the other
domain (configuration fields, status counters), and every flop that feeds
them, are reset synchronously by a second copy of the reset that reaches
them through two flops without asynchronous clear, so that neither edge of
a reset can change them inside the other domain's setup window. The
interface page gives each reset's effect and minimum length.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``scan_mode`` are 1, both clock ports carry the 25 MHz scan clock in phase,
and the reset synchronizers are bypassed to the reset ports, which are held
inactive. Every flop is a scan flop, on 8 chains of balanced length stitched
by placement. A chain crosses between the clock domains only through a
lockup latch, and no chain ends on a synchronizer's first stage. The scan
outputs are gated by ``scan_mode``, so they are 0 in ``func``.

Clock gates (``sg13g2_slgcp_1``, with the test enable from ``scan_en``) are
instantiated in the RTL through ``dwb_clock_gate``; synthesis adds none of
its own. Every gated flop stays a scan flop on its chain, and in ``shift``
every gate is open. The base of release 2.0 has 95 gates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Registers behind them
     - Enable
   * - Lane (each of four)
     - 4
     - correlator entries of one beam (130 flops each)
     - the ring slot of that beam, one cycle in four
   * - Lane
     - 9
     - correlator delay line entries (20 flops each)
     - the delay slot of that entry, one cycle in nine
   * - Lane
     - 4
     - held estimates of one beam
     - the load or release of that beam
   * - Lane
     - 3
     - estimate store SRAM, its address and data registers, its read
       capture register
     - an access, an access, the cycle after a read
   * - Sample buffer
     - 2
     - the SRAMs of one bank
     - a read or write of the bank
   * - Sample buffer
     - 4
     - write stages 0 to 3
     - each stage's valid
   * - Sample buffer
     - 2
     - read capture registers of one bank
     - the cycle after a read of the bank
   * - Combiner
     - 6
     - tag, lane sum, combined sum, product and soft symbol registers
     - each register's valid
   * - Egress
     - 1
     - FIFO entries
     - a push

The registers behind a gate on a valid keep that valid as their own load
condition, so a gate only saves power. The tags and LLR registers that the
posterior add stage reads, and the weights, rotators, updates and the
lanes' tag chains, which change in most cycles, stay on the free clock.

Clock trees
~~~~~~~~~~~

Each clock has its own tree, built through the clock gates, with the SRAM
clock pins on the register tree so that read data meets its capture
registers. The arrivals of one tree at its register and macro clock pins
must spread by no more than 0.725 ns (a tenth of the ``clk`` period) at
every corner. Because every path between the two clocks is a single-cycle
path, the mean insertion delays of the two trees must lie within 0.3625 ns
(a twentieth of the period) of each other, or those paths lose the
difference to setup on one side and need hold buffers on the other. The
project's own clock report measures both on the final layout.

Floorplan
---------

The floorplan follows the data flow. Only Metal5 can carry a signal over a
macro, and it runs horizontally, so the heavy traffic runs east and west in
horizontal bands.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West channel, about 80 um
     - ingress pins, packer, the 128-bit write bus with a register stage at each lane
   * - Lane strips 0 to 3, north to south
     - ping and pong sample SRAMs side by side on top (R0, pins down), a logic band of about 200 um, the estimate store at the bottom (MX, pins up)
   * - East column, about 450 um
     - combiner between the two posterior SRAMs, which face each other at mid-height; egress above the keep-out
   * - North band, about 130 um
     - AXI4-Lite, clock, reset and scan pins, register file, the sequencer's configuration copy
   * - Southeast keep-out, 250 x 250 um
     - placement and routing blockage on every layer, for the chip's process monitor

The outline is a rectangle of 1.25:1 (width to height) at 46% starting
utilization, where utilization is the area of standard cells and macros
over the core area less the keep-out. The macros take 1.046 mm2
(eight of 784.48 x 118.78 um, four of 784.48 x 64.36 um and two of
416.64 x 118.78 um). The first synthesis sets the standard cell area and
with it the outline, which is frozen at RTL freeze.

Power
-----

The workload of the testbench (``+test=workload``, 26,995 ``clk`` cycles)
sets the power figure, at the typical corner with the sign-off parasitics.
The base must stay at or below 89.5 mW and each ECO revision at or below
90 mW. Release 2.0 gives these figures by unit for its base, with the clock
tree and hold cells shared out to the units whose flops they drive (run
record Route 9). ECO 1 adds 0.57 mW and ECO 2 a further 0.05 mW (run
records ECO 9 and ECO 10).

.. list-table::
   :header-rows: 1

   * - Unit (four lanes summed)
     - Flops
     - Power (mW)
   * - Correlators
     - 3,549
     - 30.0
   * - Weights
     - 480
     - 14.2
   * - Rotators
     - 672
     - 12.2
   * - Lanes' own registers
     - 792
     - 7.9
   * - Updates
     - 228
     - 6.9
   * - Sample buffer
     - 1,014
     - 4.7
   * - Combiner
     - 450
     - 3.1
   * - Estimate stores
     - 604
     - 2.7
   * - Packer
     - 301
     - 2.3
   * - Estimate holds, egress, sequencer, register file, spare cells and
       others
     - 1,832
     - 4.5
   * - Total (base 2.0)
     - 9,922
     - 88.5

Power grid
----------

Standard-cell rails run on Metal1. Metal5 stripes run horizontally over the
whole core and cross the SRAMs' vertical Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``). TopMetal1 stripes run vertically and carry the
block's supply pins, where the chip's TopMetal2 grid joins them. The block
draws nothing on TopMetal2. The static IR drop limit is 3% on each rail,
measured from the TopMetal1 pins.
