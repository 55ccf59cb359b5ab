slice-signoff-6: whole sign-off of the slice on slice-route-11
==============================================================

The whole sign-off ran on the layout of ``slice-route-11`` (commit ee55bb2,
the frozen outline) on eight cores, and wrote ``runs/signoff.csv``. It
took 18 minutes.

Verdict: ``SIGNOFF OPEN opc_slice (not signed off): 26 passed; open:
mutants``.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-5
     - slice-signoff-6
   * - Outline (um)
     - 150 x 115
     - 142.008 x 115
   * - setup slack, SS (ns)
     - 0.045
     - 0.067
   * - hold slack, FF (ns)
     - 0.010
     - 0.011
   * - port skew, SS (ps, limit 58.8)
     - 10.7
     - 18.8
   * - clock slew, TT (ps, limit 60)
     - 35.9
     - 32.7
   * - static drop, VDD / VSS (%, limit 1.25)
     - 0.76 / 0.59
     - 0.65 / 0.63
   * - power (mW, TT, workload)
     - 57.3
     - 57.3
   * - coverage, lines / branches (%)
     - 99.4 / 99.2
     - 99.4 / 99.2
   * - mutants, all / control
     - 25 of 30 / 18 of 20 (open)
     - 25 of 30 / 18 of 20 (open)
   * - cell area (um2)
     - 3,644
     - 3,620

The worst setup path is still a tag SRAM's read data into the pipeline
(``g_tag[2]`` to ``tw_data[8]``), and the worst hold path at FF runs from
the engine's output stage into the adapter output register in scan order.
The mutant draw is the same as in ``slice-signoff-5`` and stays one short
of 85%, with the five survivors that the pending row lists. The DRC deck
ran on 36 of the die's 180 windows, as the command draws them.
