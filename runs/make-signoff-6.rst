make-signoff-6: every level and revision after the rate mends
=============================================================

Sign-off command 1.6d on the layouts of the RTL of commit c0f1981 and the
flow of commit c877a19: ``slice-route-15``, ``bridge-route-22`` and
revision B built on it (``bridge-eco-b-4``, 20 spare gates). The command
ran with ``--record`` on each configuration, as ``make signoff`` does, but
started by hand so that the runs could overlap, on commit c877a19 (the
bench of commit 738ec3d, and the pending rows as they stood before this
run's results were listed):

* ``opc_slice`` first (the top's levels check reads its run);
* ``opc_bridge`` after it, with 8 cores;
* ``opc_bridge_b`` beside the top's last hour, with 6 cores.

A first slice run, on the slice's first layout of this RTL (before the
clock tree change of commit c877a19), also gave SIGNOFF PASS (setup
+32.2 ps, hold +10.8 ps); that layout missed the specification's
utilization and is not kept (``slice-route-15``).

::

    SIGNOFF PASS opc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN opc_bridge (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL opc_bridge_b (not signed off): 25 passed; failed: equiv, rtl; open: mutants, frozen, ir; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``opc_slice``
     - ``opc_bridge``
     - ``opc_bridge_b``
   * - Setup / hold slack (ns)
     - 0.0547 / 0.0098
     - 0.0373 / 0.0082
     - 0.0233 / 0.0082
   * - Shift mode, setup / hold (ns)
     - 4.678 / 0.0098
     - 0.432 / 0.0082
     - 0.432 / 0.0082
   * - Synthesized cells
     - 20,512
     - 36,763 (118,781 at all levels)
     - 36,802 (synthesis of its RTL)
   * - Power, workload at TT (mW)
     - 57.23
     - 268.6, each slice at its own run's 57.23
     - 268.6
   * - Static drop, VDD / VSS
     - 0.72% / 0.59%
     - 2.83% / 2.84% (fails, 1.25%)
     - 2.83% / 2.84% (fails)
   * - Mutants, all / control
     - 26 of 30 / 18 of 20
     - 24 of 30 (fails) / 19 of 20
     - 24 of 30 (fails) / 19 of 20
   * - Coverage, lines / branches
     - 99.7% / 99.6%
     - 99.6% / 99.1%
     - 99.6% / 99.1%
   * - Equivalence (the command's own)
     - passed
     - passed
     - fails: next states of ``u_egress.u_credits.held[3][2:0]`` differ, against its synthesis and against its RTL
   * - Frozen M1
     - not applicable
     - not applicable
     - 40 V1 via pads counted (listed as a fault of the command)

Revision B's slack check passes on the command's extraction (+23.3 ps at
SS on the change's path), where the flow's own report gives -2.5 ps
(``bridge-eco-b-4``). The slice's mutant survivors are 9, 12, 13 and 16, as in
``slice-signoff-10``. The top's survivors are 6, 7, 9, 22, 25 and 31, and
12 and 20 are proved equivalent; the directed run ``two_slice_miss_share``,
added afterwards, catches 9 (``bridge-mutants-1``). The top's survivors and
drop stand in ``signoff/pending``.
