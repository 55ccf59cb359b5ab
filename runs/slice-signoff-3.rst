slice-signoff-3: whole sign-off of the routed slice
===================================================

The whole sign-off ran on the slice layout of run slice-signoff-2 (tag
macro grid, router clean), with the bench that tests the slice where it
stands in the top, and wrote ``runs/signoff.csv``. It took 35 minutes on
four cores.

Verdict: ``SIGNOFF OPEN opc_slice (not signed off): 26 passed; open:
mutants``. Every check but the mutant draw passed, among them slack at SS
and FF in both modes, clocks, electrical, ir, routing, drc, lvs, equiv,
rtl, crossings, gatesim, coverage and structure.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-1
     - slice-signoff-3
   * - setup slack (ns)
     - 0.070
     - 0.061
   * - hold slack (ns)
     - 0.011
     - 0.010
   * - static drop (%)
     - 1.58 (fail)
     - 0.70
   * - power (mW)
     - 57.2
     - 57.1
   * - unread inputs
     - 13 (fail)
     - listed, with a reason
   * - gatesim
     - 0 of 24 (fail)
     - 24 of 24
   * - mutants, all
     - 18 of 30
     - 18 of 30 (open)

The mutant draw over the slice's own modules stays open: of the twelve
survivors, three cannot be seen at the ports (a data-bit correction that
ECC_INJECT never causes, and two resets of replacement bits that four fills
always overwrite), and the others still need tests. The record check was
not applicable in this run because it wrote the record.
