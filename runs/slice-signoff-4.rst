slice-signoff-4: whole sign-off of the slice on the current RTL
===============================================================

The whole sign-off ran on the layout of ``slice-route-8`` (five-bit reset
epoch, port buffers restored after each repair) and wrote
``runs/signoff.csv``. It took 33 minutes on four cores, beside other runs.
The run before it on this RTL (on the layout of ``slice-route-7``) failed
electrical, because ``csr_die_id[0]`` and ``csr_die_id[1]`` met logic with
no buffer after repair, and its coverage and mutant benches did not build,
because the extra bench did not list the rest of the bridge. Both are
mended in commit 5389741.

Verdict: ``SIGNOFF OPEN opc_slice (not signed off): 26 passed; open:
mutants``.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-3
     - slice-signoff-4
   * - setup slack, SS (ns)
     - 0.061
     - 0.078
   * - hold slack, FF (ns)
     - 0.010
     - 0.010
   * - clock skew / port skew (ps)
     - 28.6 / 16.7
     - 23.8 / 13.1
   * - static drop (%)
     - 0.70
     - 0.70
   * - power (mW)
     - 57.1
     - 57.0
   * - coverage, lines / branches (%)
     - 99.4 / 99.2
     - 99.4 / 99.2
   * - mutants, all / control
     - 18 of 30 / 17 of 20
     - 21 of 30 / 17 of 20 (open)
   * - synthesized cells
     - 19,937
     - 19,718

The mutant draw follows the RTL, so it changed with the epoch. Its
survivors (3, 5, 9, 12, 15, 23, 26, 27 and one more, in the run's
``mutants.csv``) are listed in ``signoff/pending`` and not yet answered with
tests. The DRC deck ran on 36 of the die's 180 windows, as the command
draws them.
