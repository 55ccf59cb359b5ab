slice-signoff-8: whole sign-off of the slice after the W2 change
================================================================

The whole sign-off ran on the layout of ``slice-route-13`` (a snoop behind
a queued job or a staged request raises its waiting bit at once, case W2
of the design review) on eight cores, and took 20 minutes. It wrote
``runs/signoff.csv``.

Verdict: ``SIGNOFF OPEN opc_slice (not signed off): 26 passed; open:
mutants``.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-7
     - slice-signoff-8
   * - setup slack, SS (ns)
     - 0.058
     - 0.054
   * - hold slack, FF (ns)
     - 0.010
     - 0.009
   * - port skew, SS (ps, limit 58.8)
     - 15.2
     - 25.6
   * - clock slew, TT (ps, limit 60)
     - 37.0
     - 41.1
   * - static drop, VDD / VSS (%, limit 1.25)
     - 0.71 / 0.60
     - 0.73 / 0.66
   * - power (mW, TT, workload)
     - 57.2
     - 56.9
   * - coverage, lines / branches (%)
     - 99.7 / 99.6
     - 99.7 / 99.6
   * - mutants, all / control
     - 25 of 30 / 18 of 20 (open)
     - 24 of 30 / 18 of 20 (open)
   * - synthesized cells, buffers and ties aside
     - 19,797
     - 20,221

The change moved the draw: survivor 20 (bit 0 of the forward slot kept for
a replay, stuck at 0) is new, and the five survivors that the pending row
lists stay. The DRC deck ran on 36 of the die's 180 windows.
