bridge-mutants-1
================

The top's mutant check alone (``signoff run signoff/opc_bridge.toml --only
mutants``, sign-off command 1.6d, its own output folder; the run is no
sign-off) on the RTL of ``bridge-route-22`` with the bench of commit
cdb67e3, which adds the directed run ``two_slice_miss_share`` after
make-signoff-6 left survivor 9 of the same draw.

::

    OPEN  mutants      1 of 2 items passed, 723 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

Mutant 9 (``rtl/top/opc_rr_arb.sv:17``: ``masked != '0`` stuck at 0 in
``u_egress.u_read_arb``) is now caught, by the sign-off run
``transactions``. The survivors are 6, 7, 22, 25 and 31, as listed in
``signoff/pending``; 12 and 20 are proved equivalent.
