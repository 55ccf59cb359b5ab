make-signoff-3: both revisions on a new machine with command 1.6d
=================================================================

The build folder was empty on a new machine. ``make route views`` and
``make eco-b`` (``THREADS=8``) built both levels and revision B's top from
commit 8378b06, and ``make signoff THREADS=8`` then ran on that build
with the frozen item listed as a fault of the command (commit cb15b6e).
The sign-off command was version 1.6d. The flow took 153 s for the slice
and 233 s for the top, streaming included. The slice's whole sign-off took
14 minutes, the top's 44 and revision B's 50, and ``make signoff`` ended
with exit 0 after 2 hours.

Every figure that the command records equals that of ``make-signoff-2``
to the last digit, so ``runs/signoff.csv`` did not change. The flow is
deterministic at a fixed thread count, and the new command judges the
same layouts as the old one did.

::

    SIGNOFF PASS opc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN opc_bridge (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN opc_bridge_b (not signed off): 27 passed; open: frozen, power, ir; not applicable: antenna, rebuilt, faults, record

The record check is not applicable in a run that writes the record, so
the slice and the top count 27 passed checks where ``make-signoff-2``
counted 28.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``opc_slice``
     - ``opc_bridge``
     - ``opc_bridge_b``
   * - Verdict
     - PASS
     - OPEN: power, IR drop
     - OPEN: frozen (M1), power, IR drop
   * - Setup slack, SS (ps)
     - +53.8
     - +66.8
     - +40.0
   * - Hold slack, FF (ps)
     - +9.1
     - +9.5
     - +9.5
   * - Mutants, all / control
     - 26 of 30 / 18 of 20
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - Synthesized cells
     - 20,226
     - 35,071 (115,945 at all levels)
     - 34,556
   * - DRC
     - 36 of 180 windows
     - 207 of 1,032 windows
     - 207 of 1,032 windows

No DRC run found a marker beyond a stock block's. The command checks a
fifth of a large die's windows, drawn at random. Two more draws for the
top (``--only drc --seed 2`` and ``--seed 3``, 45 and 37 minutes) each ran
the deck on another 207 windows and found nothing beyond a stock block's
either (96,147 and 97,830 markers in the rules that stock blocks break).
How far the three draws overlap is not known. The top's power and IR drop stop on the
locked limits as before (``signoff/pending``).

The own checks and their bad cases passed on revision A and, with
``CHECK_REVISION=B``, on revision B: flat timing (setup +52.1 ps at SS in
revision A and +25.7 ps through the change in revision B, hold +9.7 ps at
FF, partition-pin skew from -7.4 to +16.5 ps at SS), scan shift through 3
and 20 chains, the four-state reset (590 cycles), the measured targets,
revision B's proof against its RTL, its final report, cell comparison
(688,756 instances, none changed) and layer comparison (0 of 22 base
layers differ). Each bad case was rejected.
