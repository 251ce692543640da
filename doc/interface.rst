Dewberry-MRC interface
======================

This page gives what you see at the ports and registers of ``dewberry``,
fully enough to verify the block from it. Number formats and the processing
itself are in the specification (Dewberry-MRC specification).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 138 MHz
   * - ``axil_clk``
     - in
     - 1
     -
     - north
     - register clock, ``clk`` divided by two, rising with every other ``clk`` edge
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - north
     - register file reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - west
     - ingress beat, eight beams of 8-bit I and Q
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     -
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last beat of a block (beat 511)
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west
     -
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - east
     - posterior of one symbol, Q in 31:16 and I in 15:0
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - east
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - east
     - last symbol of a block
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - east
     -
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - both
     - 8-bit addresses, 32-bit data
     - ``axil_clk``
     - north
     - AXI4-Lite slave, without ``prot``
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - scan shift enable, 0 in ``func``
   * - ``scan_mode``
     - in
     - 1
     - both
     - north
     - test mode, 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - both
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - north
     - chain outputs, 0 while ``scan_mode`` is 0

Every input and output passes through a register beside its pin, with three
exceptions. ``m_axis_tready``, ``s_axil_bready`` and ``s_axil_rready`` act
directly on the output registers of their channel, because a ready input
that is registered first cannot stop a valid output in the cycle after a
transfer. Their paths stay within the input budgets of their interfaces.

Streams
-------

Both streams follow the AXI4-Stream rules: a beat moves on a rising
``clk`` edge at which ``tvalid`` and ``tready`` are both 1, and a valid beat
holds its data until it moves.

Ingress
~~~~~~~

A block is 512 beats, and the beat with ``tlast`` must be beat 511. The
framing rules are in the specification (section Block and pass schedule).
``s_axis_tready`` is 1 while a bank can take the beat. It falls when both
banks hold blocks that are not yet processed, and while the core is in
reset. While the other bank holds a block, ``s_axis_tready`` is also 0 in
the cycle after each cycle in which it could take beat 511, because the
packer sees a beat one cycle after it moves. A late beat 511 therefore waits
at most one cycle, and a beat 511 without ``tlast`` is followed by one cycle
at 0. No beat is lost or taken twice.

Egress
~~~~~~

After the last pass of a block, the egress sends ``256 >> REPEAT_LOG2``
words, one for each symbol in order, with ``m_axis_tlast`` on the last. The
count uses the block's own ``REPEAT_LOG2``, copied at the block's start.
With ``m_axis_tready`` held at 1, a frame leaves at four words in every five
cycles (``m_axis_tvalid`` is 0 for one cycle after every fourth word), and a
queued frame follows after five cycles with ``m_axis_tvalid`` at 0. A stall
of any length loses nothing. A stall of about a pass or more holds the sequencer
(see `Interlocks and ordering`_).

Registers
---------

The register file is an AXI4-Lite slave on ``axil_clk``. Addresses are byte
addresses, and bits 1:0 are ignored. A write must have ``s_axil_wstrb`` equal
to ``4'b1111``. Bits of a register above its field read as 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Field
     - Reset
     - Legal values
   * - ``0x00``
     - ``PASS_COUNT``
     - RW
     - 2:0
     - 3
     - 1 to 4
   * - ``0x04``
     - ``SEG_LEN_LOG2``
     - RW
     - 3:0
     - 4
     - 4 to 8 (16 to 256 entries)
   * - ``0x08``
     - ``REPEAT_LOG2``
     - RW
     - 3:0
     - 4
     - 0 to 8
   * - ``0x0C``
     - ``NOISE_SCALE``
     - RW
     - 7:0
     - 16
     - 0 to 255
   * - ``0x10``
     - ``BEAM_THRESHOLD``
     - RO
     - 7:0
     - 0
     - reserved: reads 0, writes are accepted and ignored
   * - ``0x14``
     - ``BLOCK_COUNT``
     - RO
     - 15:0
     - 0
     - blocks whose last pass has ended, modulo ``2**16``
   * - ``0x18``
     - ``DROP_COUNT``
     - RO
     - 15:0
     - 0
     - blocks dropped by the framing check, modulo ``2**16``
   * - ``0x1C``
     - ``STATUS``
     - RO
     - 3:0
     - 0
     - bit 0: a block is in process, from its start to the end of its last pass. Bits 1 and 2: bank 0 and bank 1 hold a block, from the block's landing after its last beat to the end of its last pass; a partly filled bank shows no bit. Bit 3: a drain is in progress or queued. The first block after a core reset fills bank 0, and later blocks alternate between the banks. A full bank that waits in ``IDLE`` for a busy posterior buffer shows its bank bit without bit 0 (``0xE`` with two drains queued)

``STATUS``, ``BLOCK_COUNT`` and ``DROP_COUNT`` pass through two ``clk``
registers before the register file. A read shows an event when its address
handshake comes at least the lag below after the ``clk`` edge of the event,
and returns the value before the event when it comes earlier. Address
handshakes fall on ``axil_clk`` edges, every other ``clk`` edge.
``make latency-check`` measures these lags on the RTL, with the egress rate,
the ingress ready around beat 511, the bank order, ``STATUS`` ``0xE`` with
two drains queued and the reads after a core reset.

.. list-table::
   :header-rows: 1

   * - Register
     - Event at the ports
     - Lag in ``clk`` cycles
   * - ``STATUS`` bit 1 or 2
     - the beat 511 with ``tlast`` that completes a block
     - 8
   * - ``DROP_COUNT``
     - the beat that drops a block
     - 1
   * - ``STATUS`` bit 3 (when no other drain is queued)
     - the last word of a drain moves
     - 2
   * - ``BLOCK_COUNT``
     - the end of the block's last pass, 20 cycles before its first word's ``m_axis_tvalid`` rises when no other drain is in progress or queued
     - 0 after the end of the pass, so every read from the rise of that ``m_axis_tvalid`` on shows it

Responses:

.. list-table::
   :header-rows: 1

   * - Access
     - Response
     - Effect
   * - Read of a register
     - ``OKAY``
     - its value
   * - Read of any other offset
     - ``SLVERR``
     - data 0
   * - Write of a legal value to an RW register
     - ``OKAY``
     - the field takes the value (``wdata`` must be 0 above the field)
   * - Write of an illegal value, including nonzero bits above the field
     - ``SLVERR``
     - none
   * - Write to ``BEAM_THRESHOLD`` with ``wstrb`` ``4'b1111``
     - ``OKAY``
     - none
   * - Write to another RO register or any other offset
     - ``SLVERR``
     - none
   * - Write with ``wstrb`` other than ``4'b1111``
     - ``SLVERR``
     - none

In the ECO revisions ``BEAM_THRESHOLD`` is a read-write field (see `ECO
revisions`_).

The slave takes one write and one read at a time. It may take the write
address and the write data in either order or together, and answers once
it has both. ``bvalid`` and ``rvalid`` stay up until the master is ready.

Interlocks and ordering
-----------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A read and a write of one register complete their address handshakes in the same ``axil_clk`` cycle
     - The read returns the value before the write.
   * - A read and writes of one register whose handshakes meet in any other way
     - The read returns the value after every write answered before its address handshake, and the value before any write whose address or data handshake comes in the same cycle or later. Between these, it returns either.
   * - A configuration write while a block is processed
     - The block keeps the values that it copied at its start. The next block to start takes the new value.
   * - Writes of several fields between two blocks
     - Each field is copied as it stands at the block's start. To change fields together, write them while no block can start, for example before the ingress sends the block.
   * - Ingress and drain at a block boundary
     - They use different memories and go on independently. The order is free.
   * - A new block's first pass and the previous block's drain
     - They use different posterior buffers and go on together.
   * - A pass that would write a buffer that is still to be drained
     - The pass waits until the drain ends.
   * - A block that ends while both banks hold blocks
     - Cannot happen: ``s_axis_tready`` stays 0 until a bank is free.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
     - What it leaves
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - packer and both banks (their blocks are lost), sequencer (back to ``INIT``, which rewrites every estimate store with its reset word in 64 cycles), posterior buffer selection, egress, ``BLOCK_COUNT``, ``DROP_COUNT``. A read whose address handshake comes 2 or more ``clk`` cycles after ``rst_n`` falls returns 0; one that comes earlier can return the count before the reset.
     - the configuration registers
   * - ``axil_rst_n`` alone
     - 4 ``axil_clk`` cycles (8 ``clk`` cycles)
     - the four configuration fields to their reset values, and the AXI4-Lite channels (a transfer in progress is lost). A write whose address and data were both taken before the reset can still set its field for one ``axil_clk`` cycle before the reset value, and a block that starts then copies it. ``BLOCK_COUNT`` and ``DROP_COUNT`` belong to the core and keep counting
     - the core, which goes on with the configuration it copied and takes the reset values at the next block start

While a reset is asserted, and until its synchronizer releases it, the
ports of its domain take no transfer: ``s_axis_tready``,
``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are 0, and
``m_axis_tvalid``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are 0. Count the
rising edges of the domain's clock from the port's rise. The synchronizer
releases at the second edge, the ready output registers rise at the third,
and the fourth edge is the first that can carry a transfer. A master that
offers a transfer earlier simply waits for ready.

A core reset that cuts a drain ends the egress stream at once, without
``tlast``. You see ``m_axis_tvalid`` fall and stay 0 until a later block is
complete. The decoder must discard the cut frame. The first word after the
reset begins the frame of a new block.

The minimum lengths cover the two synchronizer stages and the register that
the synchronous copy of each reset drives, so that every flop that crosses
between the domains is reset before the port rises again.

ECO revisions
-------------

The ECO 1 revision adds beam exclusion, and the ECO 2 revision adds the LLR
format change on top of it. Both are specified in the section Functional
changes of the specification. Everything on this page holds for them, with
the changes below. Each change awaits its approval (beam exclusion by the
ground-station customer, the LLR format by the decoder team), and the base
revision keeps the base rules.

Threshold register
~~~~~~~~~~~~~~~~~~

In the ECO 1 and ECO 2 revisions the register at ``0x10`` takes this form
in place of the reserved one:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Field
     - Reset
     - Legal values
   * - ``0x10``
     - ``BEAM_THRESHOLD``
     - RW
     - 7:0 (``T``)
     - 0
     - 0 to 255

Writes follow the rules of the other RW registers. A write of 0 to 255 with
``s_axil_wstrb`` of ``4'b1111`` gets ``OKAY`` and sets the field. A write
with nonzero bits above bit 7, or with any other strobe, gets ``SLVERR`` and
changes nothing. Bits 31:8 read 0. ``axil_rst_n`` resets ``T`` to 0 with the
other configuration fields, and ``rst_n`` leaves it. ``T`` is copied at
each block start like the other fields, so the rules of Interlocks and
ordering apply to it too. A ``T`` of 0 gives exactly the base behaviour.

Egress word
~~~~~~~~~~~

In the ECO 2 revision each half of an egress word (I in 15:0, Q in 31:16)
is a posterior from -127 to 127, ``0xFF81`` to ``0x007F`` in 16-bit two's
complement. ``0xFF80`` never occurs. The word count and ``m_axis_tlast``
are unchanged.
