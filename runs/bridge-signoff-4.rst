bridge-signoff-4: the top's whole sign-off on the frozen outline
================================================================

The whole sign-off ran on the layout of ``bridge-route-17`` (commit
ee55bb2, the frozen outline) with the slice of ``slice-route-11``, after
the slice's own whole run ``slice-signoff-6``, on eight cores, and took 97
minutes, most of them in DRC. It wrote
``runs/signoff.csv``.

Verdict: ``SIGNOFF OPEN opc_bridge (not signed off): 25 passed; open: size,
power, ir, levels``, the same items as ``bridge-signoff-3``.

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
     - open: the slice's own run, ``slice-signoff-6``, is OPEN on its mutant
       draw

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bridge-signoff-3``
     - ``bridge-signoff-4``
   * - Outline (um)
     - 460.002 x 238.14
     - 426.036 x 238.14
   * - Setup, ``func`` SS (ps)
     - +39.0
     - +41.1, from the mesh response FIFO's read pointer into an egress
       beat-queue macro's write data
   * - Hold, ``func`` FF (ps)
     - +3.2
     - +5.5, between two entries of a mesh snoop queue in scan order
   * - Port skew, ``core_clk``, SS (ps, limit 58.8)
     - 43.5
     - 24.9 over 1,467 port registers
   * - Clock slew, TT (ps, limit 60)
     - 43.0
     - 38.9
   * - Mutants, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - Coverage, lines / branches (%)
     - 99.5 / 98.8
     - 99.5 / 98.8
   * - DRC
     - no marker beyond a stock block's, 226 windows
     - no marker beyond a stock block's, 207 of 1,032 windows
   * - Cell area (um2)
     - 13,350
     - 13,495

The port skew fell from 43.5 to 24.9 ps with the tree stage's root buffer
at the slice's clock pin and the shorter spine. Hold at FF stays thin
(+5.5 ps). The power and IR drop of the top stay unmeasured for the reason
in the open items.
