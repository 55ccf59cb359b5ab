make-signoff-5: every level and revision after the port defects
===============================================================

Sign-off command 1.6d on the layouts of the RTL of commit d1b21aa:
``slice-route-14``, ``bridge-route-21`` and revision B built on it (14
spare gates). The command ran with ``--record`` on each configuration, as
``make signoff`` does, but started by hand so that the runs could overlap:

* ``opc_slice`` at commit 3de080f (the bench before ``allocation_tag_wait``
  and ``read_miss_turns``; an earlier run at commit c2954d1 gave the same
  verdict);
* ``opc_bridge_b`` after the slice's run, with the bench of commit 3de080f;
  the pending rows for the top's mutant draw and drop were added while it
  ran, so it judged them as failures;
* ``opc_bridge`` after both, with the bench and pending rows of commit
  6515590.

A first top run beside the slice's found no slice run for its levels check,
counted the slices at their Liberty power (drop 1.0%), and was repeated.
Revision B's first run was stopped by the machine running out of memory
with four sign-off and CI runs side by side, and was repeated alone.

::

    SIGNOFF PASS opc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL opc_bridge_b (not signed off): 27 passed; failed: mutants, ir; open: frozen; not applicable: antenna, rebuilt, faults, record
    SIGNOFF OPEN opc_bridge (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's run gives the same slack, power, drop, mutant and coverage
figures as revision B's (setup +48.3 ps SS, hold +8.6 ps FF, 268.14 mW,
2.84%, 25 of 30 and 19 of 20, 99.6% and 99.0%), passes its levels check
on the slice's run, and counts 116,714 synthesized cells at all levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``opc_slice``
     - ``opc_bridge_b``
   * - Setup / hold slack (ns)
     - 0.035 / 0.0075
     - 0.048 / 0.0086
   * - Shift mode, setup / hold (ns)
     - 4.626 / 0.0147
     - passed
   * - Synthesized cells
     - 20,335
     - 35,368
   * - Power, workload at TT (mW)
     - 57.26
     - 268.14, each slice at its own run's 57.26
   * - Static drop, VDD / VSS
     - 0.98% / 0.63%
     - 2.84% / 2.84% (fails, 1.25%)
   * - Mutants, all / control
     - 26 of 30 / 18 of 20
     - 25 of 30 (fails) / 19 of 20
   * - Coverage, lines / branches
     - 99.7% / 99.6%
     - 99.6% / 99.0%
   * - Frozen M1
     - not applicable
     - 35 V1 via pads counted (listed as a fault of the command)

The slice's mutant survivors are 9, 12, 13 and 16 (``slice-signoff-10``
explains each). The top's survivors and its drop stand in
``signoff/pending``.
