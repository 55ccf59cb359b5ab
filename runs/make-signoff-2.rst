make-signoff-2: both levels from a clean checkout, then revision B
==================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a clean clone of commit
57de5db with an empty build folder. Synthesis took 20 s for the top and
10 s for the slice, and the flow to GDS, views included, 299 s for the
slice and 382 s for the top. The slice's whole sign-off then took 20
minutes and the top's 75, the top's DRC being the longest check (4,478 s,
on 207 of the die's 1,032 windows). The own checks and their bad cases
followed. The make was then stopped at revision B's stage and
``make signoff-b`` was run on commit 4b97db4 in the same folder, which
records its figures and gives revision B's bench the define of change b.

A first clean run, of commit 7cf9311 before the directed run
``tag_soft_error``, gave the slice the same figures to the last digit
(setup 53.815 ps, hold 9.133 ps) and SIGNOFF OPEN on its mutant draw (25 of
30). It was stopped during the top's sign-off to start again on the new
bench.

Revision A
----------

::

    SIGNOFF PASS opc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    OPEN  power        0 of 1 items passed, 1162 s
            error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN opc_bridge (not signed off): 28 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``opc_slice``
     - ``opc_bridge``
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF OPEN, 28 passed, power and IR drop open
   * - Setup slack, SS (ps)
     - +53.8
     - +66.8
   * - Hold slack, FF (ps)
     - +9.1
     - +9.5
   * - Port skew (ps)
     - 25.6
     - 22.0
   * - Mutants, all / control
     - 26 of 30 / 18 of 20
     - 27 of 30 / 20 of 20
   * - Coverage, lines / branches (%)
     - 99.7 / 99.6
     - 99.6 / 99.0
   * - Static IR drop (%)
     - 0.73
     - not measured
   * - Power, workload (mW)
     - 56.9
     - not measured
   * - Cells, logic
     - 20,221
     - 35,061 (115,945 with the four slices)

The slice's verdict lets the top's levels check pass, so the top is open
only on power and IR drop, which the command stops because the top's
locked limits give power to two macros that stand only inside the slice
(``signoff/pending``).

The own checks passed on the same build: flat timing in both modes at SS
and FF (setup +52.1 ps, hold +9.7 ps, port skew from -7.4 to +16.5 ps),
scan shift through 3 and 20 chains, the four-state reset (590 cycles, no
unknown control output) and every measured target. Each bad case was
rejected.

The bench of commit 57de5db had 28 runs. The two directed runs added after
it (``snoop_complete_writeback`` and ``shared_credit_floor``) were judged
by the command's functional groups on commit 4b97db4
(``--only lock,design,bench,coverage,mutants``, with ``gatesim`` for the
slice): every group passed with the same draws, 26 of 30 and 18 of 20 for
the slice and 27 of 30 and 20 of 20 for the top, the same coverage, and 24
of 24 gate-level runs for the slice.

Revision B
----------

``make signoff-b`` streamed revision B's GDS, synthesized the patched RTL
for the proof, and ran the command on revision B's top with ``--record``
(71 minutes), then the proof against the patched RTL and the checks
against revision A, each with its bad case. It took 85 minutes in all.

::

    OPEN  frozen       8 of 9 items passed, 504 s
            fail layer/M1: 36 changes: _04995_ (VIA12 new at 156.357 122.355), _04996_ (VIA12 new at 156.465 122.391), ...
    PASS  slack        42 of 42 items passed, 1015 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN opc_bridge_b (not signed off): 27 passed; open: frozen, power, ir; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Verdict
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF OPEN, 27 passed, frozen (M1), power and IR drop open
   * - Setup slack, SS (ps)
     - +66.8
     - +40.0
   * - Hold slack, FF (ps)
     - +9.5
     - +9.5
   * - Port skew (ps)
     - 22.0
     - 22.0
   * - Mutants, all / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - Coverage, lines / branches (%)
     - 99.6 / 99.0
     - 99.6 / 99.0
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0 (40 nets rerouted)
   * - DRC, 207 of 1,032 windows
     - no marker beyond a stock block's
     - no marker beyond a stock block's

The bench ran with ``OPC_CHANGE_B``, so every run checked the shared
credit floor. The own checks of revision B passed: the proof against the
patched RTL (equivalent, registers free), the final report (setup +25.72
ps at SS and hold +9.69 ps at FF by the flow's own timing, no router
violation), the cell comparison (688,756 instances, none added, removed,
resized or moved) and the layer comparison (0 of 22 base layers differ).
Each rejected its bad case. The frozen item on M1 is listed in
``signoff/pending`` (``bridge-b-frozen-1`` gives the cause).

Flat timing, scan shift and the four-state reset were not part of this
run. They ran on the same build afterwards, as ``make signoff-b`` now
runs them (``make flat-timing scan-shift xprop CHECK_REVISION=B``), and
passed: worst setup +25.7 ps at SS, through the change from the snoop
queue's read pointer to the response credit count, worst hold +9.7 ps at
FF, the partition pins as in revision A; the 3 and 20 chains shift 128
bits each without error; no control output of the patched RTL is unknown
after reset (590 cycles). Revision B's measured targets were not run,
since no cell differs from revision A's.
