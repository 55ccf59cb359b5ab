bridge-signoff-5: the top's whole sign-off after the start permission
=====================================================================

The whole sign-off ran on the layout of ``bridge-route-18`` (commit
e12741f, the start permission after freeze, on the frozen outline) with the
slice of ``slice-route-12``, after the slice's own run ``slice-signoff-7``,
on eight cores beside a CI run, and took 80 minutes, most of them in DRC.
It wrote ``runs/signoff.csv``.

Verdict: ``SIGNOFF OPEN opc_bridge (not signed off): 26 passed; open: power,
ir, levels``.

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - lock, design, size, bench, structure, coverage, placement,
       crossings, equiv, gatesim, grid, mutants, macros, electrical,
       parasitics, slack, corners, lvs, routing, rtl, drc, exceptions,
       clocks, constrained, sdc, goals
     - pass
   * - power, ir
     - open: the command stops on the limits' ``macro_mw`` of
       ``fakeram_256x128``, which is not a macro of the top's layout
   * - levels
     - open: the slice's own run, ``slice-signoff-7``, is OPEN on its mutant
       draw

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bridge-signoff-4``
     - ``bridge-signoff-5``
   * - Synthesized cells, buffers and ties aside (limit 45,000)
     - 47,582 (open)
     - 34,374
   * - Setup, ``func`` SS (ps)
     - +41.1
     - +33.3, from a crossbar register to slice 3's ``snp_in_addr[22]``
   * - Hold, ``func`` FF (ps)
     - +5.5
     - +10.3, between two entries of the egress's mesh data queue in scan
       order
   * - Port skew, ``core_clk``, SS (ps, limit 58.8)
     - 24.9
     - 12.0 over 1,470 port registers
   * - Clock slew, TT (ps, limit 60)
     - 38.9
     - 39.1
   * - Mutants, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 20 of 20
   * - Coverage, lines / branches (%)
     - 99.5 / 98.8
     - 99.6 / 99.0
   * - DRC
     - no marker beyond a stock block's, 207 of 1,032 windows
     - no marker beyond a stock block's, 207 of 1,032 windows
   * - Cell area (um2)
     - 13,495
     - 10,275

The three mutants that survive (6, 22 and 25) lie inside the slice or its
register file wrapper. The top's power and IR drop stay unmeasured for the
reason in the open items.
