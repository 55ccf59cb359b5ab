slice-signoff-9: whole sign-off of the slice with the run replay_odd_slot
=========================================================================

The whole sign-off ran on the layout of ``slice-route-13`` again, after the
run ``replay_odd_slot`` joined the extra bench, on eight cores, and took 21
minutes. It wrote ``runs/signoff.csv``. The twelve runs did not yet play
the directed runs then.

Verdict: ``SIGNOFF OPEN opc_slice (not signed off): 26 passed; open:
mutants``.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-8
     - slice-signoff-9
   * - mutants, all / control
     - 24 of 30 / 18 of 20 (open)
     - 25 of 30 / 18 of 20 (open)
   * - mutants by the twelve runs alone, all / control
     - 20 of 30 / 17 of 20
     - 20 of 30 / 17 of 20
   * - coverage, lines / branches (%)
     - 99.7 / 99.6
     - 99.7 / 99.6

Every other figure equals that of ``slice-signoff-8`` (setup +53.8 ps at SS,
hold +9.1 ps at FF, port skew 25.6 ps, static drop 0.73% and 0.66%), since
the layout is the same. Survivor 20 is caught by ``replay_odd_slot``. The
five survivors that the pending row lists remain, and no run can reach
them at the ports.
