Integration notes
=================

Dewberry-MRC is one hard block, ``dewberry``, with its supply pins on
TopMetal1 and its signal pins on the die edge. These notes give what you
need to place it in the chip, connect it and time it at the top level.

Views
-----

``make views`` builds the views that the chip takes, from a clean checkout, into ``build/dewberry/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - merged layout of the block, with the kit's cell and SRAM layouts
   * - LEF
     - abstract with pins, obstructions on Metal1 to TopMetal1, and the keep-out
   * - Liberty
     - timing view at the slow, typical and fast corners, each written in a session of its own
   * - Verilog netlist
     - final netlist with scan chains
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - the ``func`` and ``shift`` constraints of the block

The README states which of these exist for the current revision and which
sign-off checks they passed.

``make views`` also loads the LEF and each corner's Liberty in a small top
level that takes every pin of the block to a port of its own. It checks that
every pin lies on the edge and layer given below and in the interface page,
and times every stream and AXI4-Lite port against its budget at each corner.
The outside registers are clocked at the block's mean clock insertion of
that corner, from the block's clock report, because the budgets count from
the mean clock arrival at the port registers. Clocks, resets and scan ports
are left to the block's own checks.

Outline and keep-out
--------------------

The die is a rectangle of 1.25:1. Its southeast corner holds a keep-out of
250 x 250 um, measured from the core's south and east edges, which is a
placement and routing blockage on every layer that the block uses. It is
there for the chip's process monitor, which the top level placed first. The
block draws nothing on TopMetal2, so the chip's TopMetal2 grid may run over
the whole block, keep-out included.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - West
     - Metal3
     - ingress stream ``s_axis_*``
   * - East, north of the keep-out
     - Metal3
     - egress stream ``m_axis_*``
   * - North
     - Metal4
     - ``clk``, ``axil_clk``, ``rst_n``, ``axil_rst_n``, AXI4-Lite ``s_axil_*``, scan ``scan_*``

The beamformer abuts the west edge, so the ingress budget is 2.9 ns in and
out. The decoder sits across the die, so the egress budget is 3.6 ns and the
egress outputs are timed with a load of 30 fF. Every budget counts from the
mean clock arrival at the block's port registers.

Clocks and resets
-----------------

``axil_clk`` must come from the chip's divide-by-two of ``clk``, with its
rising edges aligned to every other ``clk`` edge. Inside the block,
registers on one clock feed registers on the other, with no synchronizer
between them: the configuration fields feed the sequencer's block copy and
state, and ``BLOCK_COUNT``, ``DROP_COUNT`` and ``STATUS`` feed the read data
register. The block times these paths as ordinary single-cycle paths with
both clocks aligned at the pins. The Liberty views are a timing model of
the port arcs and do not carry these paths, so the chip's timing with the
views cannot see them.

A skew between the two clock pins eats directly into those paths. The
chip's divide-by-two makes ``axil_clk`` trail ``clk`` unless the chip
compensates for it. A skew beyond the window below would show only in
silicon: a configuration copied wrong at a block start (for example
``PASS_COUNT`` 3 to 4 copied as 7 or 0), or a counter read that mixes two
values. The chip must keep the arrival of its divided clock at ``axil_clk``
within this window of the arrival of ``clk`` at its pin, at every corner.

.. list-table:: Arrival of ``axil_clk`` at its pin against ``clk``
   :header-rows: 1

   * - Revision
     - Slow 1.08 V 125 C: late by at most
     - Slow: early by at most
     - Fast 1.32 V -40 C: late by at most
     - Fast: early by at most
   * - Base
     - 0.490 ns
     - 0.758 ns
     - 0.164 ns
     - 0.239 ns
   * - ECO 1
     - 0.558 ns
     - 0.747 ns
     - 0.183 ns
     - 0.249 ns
   * - ECO 2
     - 0.558 ns
     - 0.747 ns
     - 0.183 ns
     - 0.249 ns

Each figure is the worst setup or hold slack of the paths between the two
clocks in the signed-off layout, on its sign-off parasitics (run record
Clock window 1, ``make clock-window``). A late ``axil_clk`` takes from the
hold slack of the paths from ``clk`` (``BLOCK_COUNT`` and ``DROP_COUNT`` into
the read data register) and from the setup slack of the paths to ``clk``;
an early one takes from the other two, and the hold slack of the
configuration fields into the sequencer's block copy binds it. The fast
corner binds both ways, so the chip must hold the divided clock within
0.164 ns late and 0.239 ns early of ``clk`` at the pins for the base, and
within 0.183 ns and 0.249 ns for the ECO revisions; a chip that may carry
any revision keeps to the base's. The figures keep the
constraints' clock uncertainty (0.22 ns for setup, 0.05 ns for hold) as
margin. The typical corner lies between (0.297 and 0.404 ns for the base).

Both resets are active low and asynchronous at the pins. The minimum
lengths are 4 ``clk`` cycles for ``rst_n`` and 4 ``axil_clk`` cycles for
``axil_rst_n`` (interface page, section Resets).

Scan
----

In scan shift, drive ``scan_en`` and ``scan_mode`` to 1 and both clock ports
with the same 25 MHz scan clock in phase, and hold both resets inactive.
The 8 chains run from ``scan_in[k]`` to ``scan_out[k]`` with 1,196 or 1,197
flops each. Chain 5 starts in the ``axil_clk`` domain and passes a lockup
latch before it enters the ``clk`` domain. The scan outputs are 0 whenever
``scan_mode`` is 0. The SRAMs' BIST ports are tied off inside the block.

ECO revisions
-------------

The ECO 1 revision (beam exclusion) is made on the routed base layout, and
the ECO 2 revision (LLR format) on the routed ECO 1 layout. ``make eco1``
and ``make eco2`` build them into ``build/eco1/`` and ``build/eco2/``. Each
keeps the placement and clock tree of its start: no start cell moves. ECO 1
puts its new cells into free sites, so it changes every mask. ECO 2 is
wired from the spare cells that the base holds and changes only the metal
and via masks from Metal1 to Metal5. Its cells, their places, the base
layers and the top metals are those of ECO 1, so ECO 2 can follow ECO 1 after
ECO 1's base layers have gone to mask. The outline, keep-out, pins, supply
stripes and port budgets are those of the base, so a chip that takes the
base takes either revision in the same place.

The base holds 2,200 spare cells in 56 islands (specification, section
Spare cells). ``runs/spares/base.csv``, ``eco1.csv`` and ``eco2.csv`` map
them for each level, with each cell's island, place, type, instance name
and whether it is free or used, and ``make spare-maps`` writes them again
from the routed databases. ECO 1 leaves every spare free and in place. ECO
2 uses 136 spare gates for its logic and 20 spare buffers for its wiring.
A later change can take the free spares of the map.

What changes at the ports is given in the interface page, section ECO
revisions. ECO 1 makes ``BEAM_THRESHOLD`` at ``0x10`` a read-write field
``T``, which reads 0 after reset, and with ``T`` at 0 the block behaves as
the base. A beam whose held segment power is below ``2**T`` is left out of
that segment. ECO 2 rounds each LLR half away from zero and saturates the
posterior at every add, so each half of an egress word lies in -127 to 127
(``0xFF81`` to ``0x007F``) and its value can differ from the base's by the
rounding. Each rule still waits for its approval: beam exclusion by the
ground-station customer, and the LLR format by the decoder team. Take the
revision whose rules have been approved.

``make views`` builds the same set of views for each revision:
``build/dewberry/views/`` for the base, and with ``ECO_LEVEL=1
BUILD=build/eco1`` or ``BUILD=build/eco2`` (and that level's ``CHECK_DIR``
and ``SIGNOFF_OUT``, as ``make signoff`` passes them) into
``build/eco1/views/`` and ``build/eco2/views/``. The ECO 2 revision is the
cumulative one, with both changes.

ECO 1 adds 26 flops to the scan chains, and ECO 2 adds none. The spare
flops are on no chain. Shift the chains as for the base, with these
lengths:

.. list-table::
   :header-rows: 1

   * - Chain
     - Base
     - ECO 1 and ECO 2
   * - 0
     - 1,197
     - 1,197
   * - 1
     - 1,197
     - 1,197
   * - 2
     - 1,197
     - 1,205
   * - 3
     - 1,196
     - 1,201
   * - 4
     - 1,196
     - 1,200
   * - 5
     - 1,196
     - 1,205
   * - 6
     - 1,196
     - 1,196
   * - 7
     - 1,196
     - 1,196

Chain 5 still starts in the ``axil_clk`` domain, which holds the 8 new
``T`` flops, and passes the lockup latch before it enters the ``clk``
domain.

Power
-----

The block's ``VDD`` and ``VSS`` pins are vertical TopMetal1 stripes. Connect
the chip's TopMetal2 grid to every one of them. The block's static IR-drop
limit is 3% of the supply on each rail, measured from its TopMetal1 pins.
The drop in the chip's grid above those pins is not part of that figure and
belongs to the chip's own budget, so the two add at the cells.
