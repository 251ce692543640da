DRC extra-1: the kit's extra rules on the base GDS
=================================================

The base sign-off configuration leaves the kit's extra DRC rules out,
because they run for over an hour on a die of this size. They were run once
on the base's final GDS (route-5, commit ``8232966``, the GDS that
signoff-2 signed off) from the extra-rules configuration, which differs
from the base configuration only in ``[decks] extra_rules``:

.. code-block:: text

   signoff run signoff/dewberry_extra_drc.toml --only drc --out build/signoff_extra_drc_base

Result
------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1887 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked

The deck ran 862 rules and found no marker. The run took 31 minutes of
wall time (1,890 s). Its longest part, the maximum rule set's first tile
group, took 1,692 s on one core; the other five groups took 346 to 949 s
each in parallel.

.. list-table::
   :header-rows: 1

   * - Part of the deck
     - Markers
     - Seconds
   * - Maximum rule set, groups 0 to 5
     - 0
     - 1,692, 346, 585, 584, 949, 374
   * - Front end (active, poly, contacts, latch-up)
     - 0
     - about 280
   * - Back end (metals, vias)
     - 0
     - 285
   * - Wells
     - 0
     - 161

Route-6
-------

The base was rebuilt as route-6 (commit ``beb001d``) after the write-back
start fix, and the same run was repeated on its final GDS:

.. code-block:: text

   signoff run signoff/dewberry_extra_drc.toml --only drc --out build/signoff_extra_drc_route6
   PASS  drc          3 of 3 items passed, 2781 s

The deck ran the same 862 rules and found no marker. The run took 46
minutes of wall time on a machine loaded with other runs (load about 25).

Not checked
-----------

The SRAM macros are the kit's and are read as black boxes. Density was not
checked by this run, as in the base configuration. The same run is needed
on the cumulative ECO revision's GDS at release.
