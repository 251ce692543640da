First synthesis
===============

The first synthesis of the whole design, at ``LANES = 4`` and 7.25 ns with
the slow corner, came from the RTL of commit ``0359e54``. It maps to 59,245
cells and 14 macros, with 9,523 registers and 933,514 um2 of standard cells.
The counts per unit were read from the synthesis unit report.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Cell area (um2)
     - Plan (cells)
   * - Lane (each of four)
     - 12,501
     - 189,768
     - 5,800
   * - Sample buffer
     - 2,615
     - 62,745
     - 1,200
   * - Combiner
     - 3,442
     - 50,082
     - 2,500
   * - Egress
     - 932
     - 17,308
     - 400
   * - Sequencer
     - 634
     - 11,532
     - 800
   * - Register file
     - 488
     - 10,638
     - 900
   * - Packer
     - 426
     - 15,846
     - 700
   * - Top and reset units
     - 704
     - 6,291
     - 100
   * - Total
     - 59,245
     - 933,514
     - 29,800

Each lane splits into the correlator (3,885 cells), the weight multiply
(3,115), the estimate update (2,124), the rotator (1,890), the estimate
store interface (625) and the held estimates (370). The lane is 2.2 times
the plan's estimate because every product runs at one beam a cycle as a
full-width multiply split over two register stages, and the lane keeps 1,800
registers of pipeline, held estimates and accumulator rings.

Choice of ``LANES``
-------------------

The lanes set the size. Two lanes would give about 35,000 cells, nearest
the planned 31,000, but a lane would then serve eight beams, a slot would
take eight cycles and a pass about 2,100 cycles against the limit of 1,088.
Three lanes would give about 47,000 cells and a pass of about 1,600 cycles.
Only four lanes meet the pass limit, and the 59,245 cells stay below the
planned size of 62,000 that the size check takes (its bar for a synthesized
netlist is 1.5 times that, 93,000), so ``LANES`` stays at 4. The RTL accepts no
other value. The figures for two and three lanes are estimates from the
per-lane count, not synthesized.

What this run did not check
---------------------------

Synthesis timed with ideal clocks and fan-out wire loads and without scan
flops. Its worst paths (lane weight stage, rotator phase, rate update) were
left to placement, where they met (record place-1).
