function-fold-1: functional checks with the directed runs inside the twelve
===========================================================================

Each of the bench's twelve runs now plays its own scenario and then the
directed runs that belong with it, and neither sign-off configuration lists
an extra bench. A release counts the twelve runs alone, and before the
change they caught 20 of the slice's 30 drawn mutants and 25 of the top's
(``slice-signoff-9``, ``bridge-signoff-6``), against the bar of 26.

The functional checks ran with ``--only lock,design,bench,coverage,mutants,gatesim``
at both levels, on the layouts of ``slice-route-13`` and ``bridge-route-19``,
six cores each, side by side. The slice took 12 minutes and the top 16.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, before
     - Slice, after
     - Top, before
     - Top, after
   * - Mutants, all, by the twelve runs
     - 20 of 30
     - 25 of 30 (open)
     - 25 of 30
     - 27 of 30
   * - Mutants, control, by the twelve runs
     - 17 of 20
     - 18 of 20
     - 20 of 20
     - 20 of 20
   * - Coverage, lines / branches (%)
     - 99.7 / 99.6
     - 99.7 / 99.6
     - 99.6 / 99.0
     - 99.6 / 99.0
   * - Gate-level runs
     - 24 of 24
     - 24 of 24
     - 24 of 24
     - 24 of 24

The "before" columns count only the twelve runs of the whole sign-offs, in
which the directed runs were an extra bench. The slice's draw keeps the five
survivors of its pending row. The bench, design and lock checks pass at both
levels, and the bench figures are unchanged (27.21 GB/s each way, snoop hit
7 cycles).
