slice-signoff-5: whole sign-off of the slice on slice-route-9
=============================================================

The whole sign-off ran on the layout of ``slice-route-9`` (commit bfd8bf2)
with the three new directed runs in the bench, on ten cores beside the CI
run and a top timing run, and wrote ``runs/signoff.csv``. It took 20
minutes. A first start of it was cut off with the layout run that it was
started beside, and is not counted.

Verdict: ``SIGNOFF OPEN opc_slice (not signed off): 26 passed; open:
mutants``.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-4
     - slice-signoff-5
   * - setup slack, SS (ns)
     - 0.078
     - 0.045
   * - hold slack, FF (ns)
     - 0.010
     - 0.010
   * - port skew, SS (ps, limit 58.8)
     - 13.1
     - 10.7
   * - clock slew, TT (ps, limit 60)
     - not recorded
     - 35.9
   * - static drop, VDD / VSS (%, limit 1.25)
     - 0.70
     - 0.76 / 0.59
   * - power (mW, TT, workload)
     - 57.0
     - 57.3
   * - coverage, lines / branches (%)
     - 99.4 / 99.2
     - 99.4 / 99.2
   * - mutants, all / control
     - 21 of 30 / 17 of 20 (open)
     - 25 of 30 / 18 of 20 (open)
   * - cell area (um2)
     - 3,580
     - 3,644

The setup path is the tag SRAM's read data into the engine's adapter
output register, as before; the 33 ps lost come with the new placement of
``slice-route-9``. The five mutants that survive (3, 5, 9, 12 and 15) change
nothing at the slice's ports, as the pending row gives for each, so no test
can catch them; the draw stays one short of 85%. The DRC deck ran on 36 of
the die's 180 windows, as the command draws them.
