bridge-signoff-2: the top's whole sign-off on bridge-route-13
=============================================================

The whole sign-off ran on the layout of ``bridge-route-13`` (commit
e1be08d) with the slice of ``slice-route-9``, on ten cores, and took 90
minutes, DRC 80 of them. It ended SIGNOFF FAIL: 22 checks passed, and the
three failures were two stale rows of the pending list and the order of
the runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - lock, design, bench, structure, coverage, placement, crossings,
       equiv, gatesim, grid, macros, electrical, parasitics, slack,
       corners, lvs, rtl, routing, exceptions, constrained, sdc, goals
     - pass
   * - drc
     - the deck ran 258 rules on 226 of the die's 1,128 windows and found
       nothing beyond the 15 rules that stock blocks break; the check
       failed only on the pending row of ``bridge-signoff-1``, which had
       said that the DRC was not known. The row is removed
   * - clocks
     - the timing audit finished (it had timed out in ``bridge-signoff-1``)
       and every clock item passed; the check failed only on that run's
       pending row, which is removed
   * - levels
     - fail: no whole run of the slice had judged the slice's new GDS
       (``slice-route-9``). The slice's run ``slice-signoff-5`` follows,
       and the top is run again after it
   * - size
     - open: 47,582 cells, buffers and ties aside, against 45,000
   * - mutants
     - open: 25 of 30 with the bench as it was at the start of the run
       (18 of 20 control). The three directed runs for the survivors were
       added while it ran; CI's draw with them catches 27 of 30
   * - power, ir
     - open: the command stops on the limits' ``macro_mw`` of
       ``fakeram_256x128``, which is not a macro of the top's layout

Figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bridge-signoff-1``
     - ``bridge-signoff-2``
   * - Synthesized cells
     - 68,962
     - 47,592 (47,582 buffers and ties aside)
   * - Setup, ``func`` SS (ps)
     - +37.3
     - +37.0, into the egress beat-queue macro's write data
   * - Hold, ``func`` FF (ps)
     - +9.5
     - +2.2, a scan input in the egress (``part_flit[2][35]`` to
       ``hold_beat1[220]``)
   * - Port skew, ``core_clk``, SS (ps, limit 58.8)
     - not judged
     - 43.0 over 1,467 port registers
   * - Clock slew, TT (ps, limit 60)
     - not judged
     - 40.0
   * - Cell area (um2)
     - 14,588
     - 13,295
   * - Wire length (m)
     - not recorded
     - 1.23

The hold slack at FF is 4.8 ps below the flow's own figure for the same
path (+7.0 ps with SS and FF loaded together), and it is the thinnest
margin of the run. The run's figures are in ``runs/signoff.csv``.
