bridge-b-frozen-1: revision B's top against its frozen table
============================================================

The first run of revision B's sign-off configuration took the groups that
hold a metal change to its start and its RTL: ``--only frozen,equiv,rtl``
on the layout of ``bridge-eco-b-1``, with the slice's revision A views
(``[frozen]`` start is revision A's routed DEF, keeping ports, clock tree,
placement, base layers, pins, pin order and outline, and the layers V0 and
M1). It took 8 minutes on three jobs.

::

    PASS  equiv        6 of 6 items passed, 210 s
    FAIL  frozen       8 of 9 items passed, 353 s
            fail layer/M1: 36 changes: _04995_ (VIA12 new at 156.357 122.355), _04996_ (VIA12 new at 156.465 122.391), _05026_ (VIA12 new at 163.485 123.039), _05028_ (VIA12 new at 159.381 117.639), _05029_ (VIA12 new at 159.381 114.633) and 31 more
    PASS  rtl          6 of 6 items passed, 457 s

No cell is added, removed, resized or moved, 40 nets are rerouted, and
the clock tree, base layers, pins and V0 are unchanged. The M1 item counts
the V1 vias (VIA12) whose lower pad lies on M1. The stage destroys the
wires of every net that it touches and routes them again, so the router
drops new vias onto the M1 pins of the spare gates and onto the pins of
the other cells on those nets, and takes away some of revision A's. Their
pads lie inside the cells' M1 pins, so the M1 mask does not change: the
layer comparison of ``bridge-eco-b-1`` XORs M1 to nothing. The command
judges the database, which changes on M1.

Holding the vias too needs two things that revision A does not have: a
via and an M2 stub on every spare pin, laid in revision A, and a change
that is routed on M2 and above only, leaving the vias of the other cells
on the touched nets where they are. Both change revision A's layout, so
they wait for a later revision A or a new metal change. The item stands in
``signoff/pending`` as ``opc_bridge_b:frozen:layer/M1``.
