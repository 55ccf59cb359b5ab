bridge-signoff-3: the top's whole sign-off on bridge-route-14
=============================================================

The whole sign-off ran on the layout of ``bridge-route-14`` (commit
bfd8bf2) with the slice of ``slice-route-9``, after the slice's own whole
run ``slice-signoff-5``, on ten cores beside a CI run, and took 97 minutes,
DRC 85 of them. It wrote ``runs/signoff.csv``.

Verdict: ``SIGNOFF OPEN opc_bridge (not signed off): 25 passed; open: size,
power, ir, levels``.

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - lock, design, bench, structure, coverage, placement, crossings,
       equiv, gatesim, grid, mutants, macros, electrical, parasitics,
       slack, corners, lvs, routing, rtl, drc, exceptions, clocks,
       constrained, sdc, goals
     - pass
   * - size
     - open: 47,582 cells, buffers and ties aside, against 45,000
   * - power, ir
     - open: the command stops on the limits' ``macro_mw`` of
       ``fakeram_256x128``, which is not a macro of the top's layout
   * - levels
     - open: the slice's own run, ``slice-signoff-5``, is OPEN on its mutant
       draw

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bridge-signoff-2``
     - ``bridge-signoff-3``
   * - Setup, ``func`` SS (ps)
     - +37.0
     - +39.0, from the top's ``epoch[0]`` to slice 3's ``csr_epoch[0]``
   * - Hold, ``func`` FF (ps)
     - +2.2
     - +3.2, into the egress beat-queue macro's write data
   * - Port skew, ``core_clk``, SS (ps, limit 58.8)
     - 43.0
     - 43.5 over 1,467 port registers
   * - Clock slew, TT (ps, limit 60)
     - 40.0
     - 43.0
   * - Mutants, all / control
     - 25 of 30 / 18 of 20 (the bench before the directed runs)
     - 27 of 30 / 18 of 20
   * - Coverage, lines (%)
     - 99.5
     - 99.5
   * - DRC
     - no marker beyond a stock block's, 226 windows
     - no marker beyond a stock block's, 226 windows
   * - Cell area (um2)
     - 13,295
     - 13,350

Everything that the command judges on this layout passes but the top's
size and the two checks that stop on the limits; levels follows the
slice's open mutant draw. The hold margin at FF, +3.2 ps, is the thinnest
figure of the run. The project checks pass on the same layout (see the
record of ``bridge-route-14``).
