bridge-signoff-6: the top's whole sign-off after the W fixes
============================================================

The whole sign-off ran on the layout of ``bridge-route-19`` (the egress
order of design review cases W1, W2 and W4) with the slice of
``slice-route-13``, after the slice's own whole run ``slice-signoff-8``, on
eight cores, and took 90 minutes, most of them in DRC. Its extra bench held
the run ``replay_odd_slot``. It wrote ``runs/signoff.csv``.

Verdict: ``SIGNOFF OPEN opc_bridge (not signed off): 26 passed; open:
power, ir, levels``, the same items as ``bridge-signoff-5``.

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - lock, design, bench, size, structure, coverage, placement,
       crossings, equiv, gatesim, grid, mutants, macros, electrical,
       parasitics, slack, corners, lvs, routing, rtl, drc, exceptions,
       clocks, constrained, sdc, goals
     - pass
   * - power, ir
     - open: the command stops on the limits' ``macro_mw`` of
       ``fakeram_256x128``, which is not a macro of the top's layout
   * - levels
     - open: the slice's own run is OPEN on its mutant draw

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bridge-signoff-5``
     - ``bridge-signoff-6``
   * - Setup, ``func`` SS (ps)
     - +33.3, from a crossbar register into slice 3
     - +66.8, from the egress answer queue's read pointer into a bank
       macro's write data
   * - Hold, ``func`` FF (ps)
     - +10.3
     - +9.5, from the ingress request FIFO into a mesh output register in
       scan order
   * - Port skew, ``core_clk``, SS (ps, limit 58.8)
     - 12.0
     - 22.0 over 1,466 port registers
   * - Clock slew, TT (ps, limit 60)
     - 39.1
     - 40.8
   * - Mutants, all / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20, 25 of 30 by the twelve runs alone
   * - Coverage, lines / branches (%)
     - 99.6 / 99.0
     - 99.6 / 99.0
   * - DRC
     - no marker beyond a stock block's, 207 of 1,032 windows
     - no marker beyond a stock block's, 207 of 1,032 windows
   * - Cells, buffers and ties aside
     - 34,374
     - 35,061

At a release only the twelve runs of the design's own bench count, and
their 25 of 30 would miss the bar of 26. The mutants that only the extra
bench catches come from ``response_drain`` and ``ring_reset_pass``. The
power and IR drop of the top stay unmeasured for the reason in the open
items.
