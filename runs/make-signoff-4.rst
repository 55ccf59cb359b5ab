make-signoff-4: sign-off again on GDS written without time stamps
=================================================================

The GDS stream now writes no time stamps (commit 539a873), so two builds of
the same layout give the same files, and the hand-off checksums of both
revisions matched between two builds from empty folders. Only the GDS
headers changed, but the top's levels check takes the slice's run on the
same GDS, so every level was signed off again on the re-streamed files.
``make signoff-a THREADS=8`` ran the slice, the top and the own checks with
``--record``. Revision B's whole sign-off ran beside the top's, without
``--record``, and then its own checks (``make equiv-b equiv-b-bad
check-eco-b check-eco-b-bad``, and ``make flat-timing scan-shift xprop
CHECK_REVISION=B``).

::

    SIGNOFF PASS opc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN opc_bridge (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN opc_bridge_b (not signed off): 28 passed; open: frozen, power, ir; not applicable: antenna, rebuilt, faults

Every figure equals that of ``make-signoff-3``, and ``runs/signoff.csv``
did not change. Revision B's run, which writes no record, passes the
record check (17 of 17 figures within their bounds of the table), so it
counts 28 passed checks. The own checks of both revisions passed and each
rejected its bad case. With two runs side by side the top's run took 52
minutes and revision B's 57, against 44 and 50 alone.
