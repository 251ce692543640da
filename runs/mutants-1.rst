Mutants 1: three draws on the base
==================================

The sign-off's mutant check was run at its default draw and at seeds 2 and
3, before and after the bench gained checks for the survivors, and once
more on the RTL of route-6 (commit ``beb001d``, with the write-back start
fix):

.. code-block:: text

   signoff run signoff/dewberry.toml --only lock,design,bench,coverage,mutants --out build/fix_mut
   signoff run signoff/dewberry.toml --only lock,design,bench,mutants --seed 2 --out build/mut_seed2
   signoff run signoff/dewberry.toml --only lock,design,bench,mutants --seed 3 --out build/mut_seed3

The bars are 26 of 30 over all modules and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before, all
     - Before, control
     - Route-6, all
     - Route-6, control
   * - default
     - 27 of 30
     - 16 of 20
     - 28 of 30
     - 17 of 20
   * - seed 2
     - 25 of 30 (below the bar)
     - 15 of 20
     - 26 of 30
     - 17 of 20
   * - seed 3
     - 27 of 30
     - 15 of 20
     - 27 of 30
     - 16 of 20

The survivors that the new checks catch are the register file's reset
synchronizer released early or never in ``func`` (a reset pulse between two
clock edges now ends ``reset_min``), AXI4-Lite accepting a second write or
read before the first has answered (a check in every run, and a phase of
``registers`` that offers the second request at once), and an address
register that loads on every cycle (the bench drives the complement of a
channel's fields after its handshake). While one survivor was followed,
the bench found the write-back start fault that route-6 fixes. The
survivors left are argued in the testbench page, section Mutants that the
ports cannot show. Coverage passes with 99.3% of lines and 99.2% of
branches.
