slice-signoff-7: whole sign-off of the slice after the start permission
=======================================================================

The whole sign-off ran on the layout of ``slice-route-12`` (the start
permission for the adapter output, cases S6 and V1 of the design review)
on six cores beside the CI run, in a separate checkout, and took 25
minutes. There the lock check had nothing to compare with and reported
itself not applicable, so the verdict counts 25 checks where the main
checkout counts 26. It wrote ``runs/signoff.csv``.

Verdict: ``SIGNOFF OPEN opc_slice (not signed off): 25 passed; open:
mutants``.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-6
     - slice-signoff-7
   * - setup slack, SS (ns)
     - 0.067
     - 0.058
   * - hold slack, FF (ns)
     - 0.011
     - 0.010
   * - port skew, SS (ps, limit 58.8)
     - 18.8
     - 15.2
   * - clock slew, TT (ps, limit 60)
     - 32.7
     - 37.0
   * - static drop, VDD / VSS (%, limit 1.25)
     - 0.65 / 0.63
     - 0.71 / 0.60
   * - power (mW, TT, workload)
     - 57.3
     - 57.2
   * - coverage, lines / branches (%)
     - 99.4 / 99.2
     - 99.7 / 99.6
   * - mutants, all / control
     - 25 of 30 / 18 of 20 (open)
     - 25 of 30 / 18 of 20 (open)
   * - synthesized cells, buffers and ties aside
     - 19,718
     - 19,797

The mutant draw keeps the five survivors that the pending row lists. The
DRC deck ran on 36 of the die's 180 windows.
