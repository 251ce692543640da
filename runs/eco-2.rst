ECO 2: LLR format on the routed ECO 1 layout
============================================

ECO 2 rounds each LLR half away from zero in the posterior adders'
carry-in and saturates the posterior at -127 and 127. It was made by
``make eco2`` at commit ``52a33fd``, on the routed ECO 1 database
(``build/eco1/final.odb``) of the run in the ECO 1 record, with the ECO 1
placement and clock tree kept. The start's timing is read from the
extraction that the ECO 1 stage writes (``build/eco1/parasitics``), so ECO 2
does not wait for ECO 1's sign-off. The patch and the stage took 75 s in
2,060 MB (``reports/eco2.seconds`` and ``eco2.kbytes``). The figures below
are read from ``build/eco2/reports/`` and ``build/eco2/logs/`` unless
another file is named.

Patch
-----

The synthesized netlist of the ECO 2 RTL was compared with that of ECO 1,
as for ECO 1. Only the two posterior SRAMs' data inputs changed, and no
register was added or removed (``eco2_patch.log``):

.. code-block:: text

   eco_patch: 64 endpoints with a changed cone, 0 new registers, 0 registers removed
   eco_patch: 193 cells to copy (u_combiner 193), 289 references to existing nets

The endpoints are the ``A_DIN`` pins of ``u_combiner.u_posterior0`` and
``u_posterior1``. Each pin keeps the plain buffers in front of it, and the
hold delay cells that padded the old cone were swept with it (133 cells in
all), so that hold repair pads the new cone only where it needs. The scan
chains are those of ECO 1 (``build/eco2/scan_chains.txt`` is the same file
as ``build/eco1/scan_chains.txt``), and the scan shift passes through them
(``build/eco2/checks/scan_shift.log``).

Results
-------

The LLR format is the change that the posterior add stage's reserve was
kept for, and beam exclusion has spent the lane weight stage's, so ECO 2
keeps no reserve and the margin check asks 0 ns of both stages. The stage
still repairs the posterior add stage to a guard band of 0.5 ns
(``constraints/dewberry_margins_eco2.sdc``), because it repairs on
placement estimates and the routed wires of the new cone cost more.

.. list-table::
   :header-rows: 1

   * - Figure (``eco_summary.txt``, ``eco2.log``)
     - Count
   * - cells added
     - 468 (193 cone cells, 269 setup and slew buffers, 6 hold buffers)
   * - cells removed
     - 133
   * - cells resized
     - 0
   * - start instances moved
     - 0
   * - nets rerouted
     - 565 (wiring changed on 691)
   * - fillers replaced
     - 520 of 150,468
   * - router and antenna violations
     - 0 and 0

Timing before is on the ECO 1 stage's extraction (``eco_before.txt``), and
the stage's own extraction of the start gives the same figures
(``eco_before_extracted.txt``). Timing after is on the platform's
extraction of the ECO 2 layout (``eco_after.txt``). The stage slacks are
taken with the functional constraints, and the shift-mode hold before is
ECO 1's (``build/eco1/reports/eco_summary.txt``).

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Before, extracted
     - After, extracted
   * - lane weight stage
     - 1.364
     - 1.364
   * - posterior add stage
     - 2.014
     - 0.368
   * - setup, slow corner, functional constraints
     - 0.283
     - 0.283
   * - setup, slow corner, with the 0.5 ns guard band
     - 0.283
     - -0.132
   * - setup, fast corner
     - 2.443
     - 2.436
   * - hold, slow corner
     - 0.132
     - 0.132
   * - hold, fast corner
     - 0.020
     - 0.020
   * - hold in the shift mode, fast corner
     - 0.026
     - 0.028

The functional constraints are met with the same worst slack as after
ECO 1, and the posterior add stage keeps 0.368 ns (``after_margins.txt``),
which meets the ECO 2 reserve of 0 ns. The guard band is missed by
0.132 ns on this path:

.. code-block:: text

   posterior_add    0.368 ns  needed 1.5 ns  u_combiner.noise_scale_q[0]$_DFFE_PP0P_/Q -> u_combiner.u_posterior1.u_macro/A_DIN[20]

The stage's own report still prints the base's 1.5 ns as needed, while
the margin check takes the ECO 2 reserves. The path runs through the
rounding bit, the 16-bit adder with its carry-in and the saturation to the
SRAM pin, 27 cone cells and 26 buffers and inverters.
Each data bit goes to both posterior SRAMs, which stand 320 um apart, and
the copied cone lies among locked cells, so 32 of its cells found no free
site within 12 rows of their place (up to 95 um away, ``eco2.log``). The
repair on the placement ended 0.172 ns short of the guard band, and the
two rounds after the route left it 0.132 ns short.

Equivalence
-----------

The stage's endpoint comparison after the route (``eco2_compare.log``):

.. code-block:: text

   eco_patch: check: 22962 endpoints, 0 missing, 0 extra, 0 differ

The sign-off's ``equiv`` check, routed netlist against the ECO 2
synthesized netlist, passed (6 of 6 items). Its ``rtl`` check also passed,
but 883 of its 32,549 compare points rest on 20,000 random cycles rather
than a proof, among them ``A_DIN`` pins of ``u_combiner.u_posterior1``
(``build/signoff_eco2/report.json``).

The project's equivalence job proves the ECO 2 synthesized netlist
against the patched RTL (``make eco2-equiv-synth``). It took 40 s and
proved them equivalent, with the registers free rather than paired one to one
and ``scan_en`` held at 0 (the verdict line is kept with the tools' log
excerpts, ``tools/logs/equiv.rst``).

With the sign-off's ``equiv`` check above, this proves the routed netlist
equal to the patched RTL by way of the synthesized netlist, with scan held
off and glitches on the clocks and resets not looked for.

The same job on the routed netlist directly (then ``make eco2-equiv``,
now ``make eco2-equiv-direct``) does not end. With 3,600 s it found no difference but left 3 compare points
undecided (``_3170_[8]`` to ``[10]`` of ECO 1, ``_3299_[8]`` to ``[10]`` of ECO 2, in
the reference's naming), down from 178 on earlier netlists, so it failed.
Given the full 7,200 s, the job was stopped once by the kernel for lack of
memory while sign-off runs went on beside it, started again without the
hints, and ended with 184 compare points undecided and no difference
found. A third run of 7,200 s, with only a sign-off run beside it and no
restart, ended with 56 compare points undecided and again no difference
found.

The first guess at the cause was that the routed netlist keeps the base's
synthesis in every unchanged cone, while the job's hints describe only the
patched synthesis. Three more runs of 7,200 s, 4 threads each, tested it:

* The base's synthesis stages as the only hints: 111 compare points
  undecided, no difference.
* Several hint folders, the ECO 2 stages first, then the base's and ECO 1's, each with its middle
  netlists renamed so that the job reads them all (two folders that name
  the same middle netlists are refused): 51 undecided, no difference.
* The base's own routed netlist (route-6) against the base RTL, with the
  base's own stages as hints: 106 undecided, no difference.

The last run rules the guess out: the base's routed netlist, whose every
cone comes from the synthesis that the hints describe, is no easier. The
open points of every run are product bits of the lane multipliers
(``u_weight.low_i`` and ``u_update.cross_high`` of one lane). In the one
such cone compared cell by cell, ``u_lane0.u_weight.low_i[10]``, the routed
base netlist differs from the scan-stitched one only in buffers and
inverters (31 taken out, 26 put in) and in gate sizes, all from the clock
and routing stages' repair. The scan-stitched netlist is proved in 19 s
(``make equiv``, in CI). Without hints and with 5,400 s, the job left
only 3 points undecided, so on a routed netlist the hints' share of the
budget is spent without a result. The runs are recorded in runs/equiv-1.rst, and
their verdict lines in ``tools/logs/equiv.rst``.

That single job therefore stays a listed miss, in ``signoff/pending``
under ``eco2-equiv-direct``.

The routed netlist is proved against the patched RTL in two steps of the
same job instead (runs/equiv-3.rst): ``make eco2-equiv`` proves the
synthesized netlist against the patched RTL (``eco2-equiv-synth``, 25 s
on 2026-12-26) and then the routed netlist against that same synthesized
netlist (``eco2-equiv-routed``, 5 s, without hints). Both ended
EQUIVALENT, with the same claim in each step (mode ``replace``, registers
free, ``scan_en`` held at 0), which carries over from the first step to
the second.

Sign-off
--------

``make signoff-eco2`` ran the sign-off into ``build/signoff_eco2`` and then
the project's own checks. As for ECO 1, every sign-off check that applies
passed except the record check, because ``runs/signoff.csv`` had no row for
ECO 2 yet. The sign-off was then run again with ``--record`` into
``build/record_eco2``, which wrote the row and gave SIGNOFF PASS with the
same figures. The first run ended with:

.. code-block:: text

   SIGNOFF FAIL dewberry_eco2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   error run: runs/signoff.csv has no row for dewberry_eco2: run once with --record, and commit it

The record run ended with:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dewberry_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure (``report.json``)
     - Slow
     - Typical
     - Fast
   * - setup slack, ``func`` (ns)
     - 0.180
     - 1.927
     - 2.437
   * - hold slack, ``func`` (ns)
     - 0.140
     - 0.071
     - 0.033
   * - setup slack, ``shift`` (ns)
     - 17.895
     - 18.664
     - 19.092

The worst setup slack at the slow corner is the same as ECO 1's. The frozen
check passed all 7 items with no change to ports, clock tree, placement,
pins, pin order and outline beyond the frozen table, which allows 133
placement changes. Its figures are 468 cells added, 133 removed, 0 resized,
0 moved and 847 nets rerouted.

The own checks on the sign-off's parasitics passed
(``build/eco2/checks/``). The posterior add stage keeps 0.196 ns there,
0.17 ns less than on the stage's own extraction:

.. code-block:: text

   weight         PASS   1.330 ns, needed 0.0 ns, 240 endpoints, u_lane3.u_rotator.rotated_i[3]$_DFF_P_/Q -> u_lane3.u_weight.high_q[17]$_DFF_P_/D
   posterior_add  PASS   0.196 ns, needed 0.0 ns, 64 endpoints, u_combiner.noise_scale_q[0]$_DFFE_PP0P_/Q -> u_combiner.u_posterior1.u_macro/A_DIN[20]
   clk       pins   9444  insertion min 1.683 mean 1.954 max 2.317 ns  spread 0.634 ns
   axil_clk  pins    168  insertion min 1.708 mean 1.897 max 2.048 ns  spread 0.340 ns
   mean insertion gap 0.057 ns

The floorplan check, the reset X check and the hand-off views passed as
well (``build/signoff_eco2_make.log``).

Failures on the way
-------------------

- The first ECO 2 runs were held to the base's reserve of 1.5 ns on the
  posterior add stage. The repairs, which may touch new cells only, ended
  at -1.13 ns against it on the placement and -1.01 ns after the route,
  and the margin check failed at 0.490 ns. The margin check now takes the
  reserves that each level still keeps (base 0.8 and 1.5 ns, ECO 1 0 and
  1.5 ns, ECO 2 0 and 0 ns), because a change that has been made has spent
  its reserve.
- A first try with no bound at all on the posterior add stage ended at
  -0.037 ns of functional setup after the route, because the stage repairs
  on placement estimates. The stage now repairs that stage to the 0.5 ns
  guard band.
- The sign-off's frozen check could not read the start database, because
  the layout flow writes a newer schema than the sign-off's OpenROAD reads
  ("incompatible database schema revision 0.139 > 0.129"). The check now
  reads the start DEF. Its table (``signoff/dewberry_eco2.frozen.toml``)
  is generated by ``scripts/frozen_table.py`` from the stage's change list
  (``reports/eco_changes.txt``), with 133 swept cells.
- Runs on a test patch kept the hold delay cells in front of each SRAM pin.
  They had been sized for the old, shorter cone and cost 0.64 ns of setup on
  the new one. They are now swept with the old cone.
- ECO 2's sources did not build for a while, as its testbench patch
  applied only with an offset. The stage waited for the corrected patch.
- Two ``make`` runs side by side (an equivalence job and ``make eco2``)
  both rebuilt ECO 1's sources and one failed in the copy. Run one ECO
  target at a time.
