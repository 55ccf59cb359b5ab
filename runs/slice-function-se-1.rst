slice-function-se-1: the slice's functional checks with the run tag_soft_error
=============================================================================

The slice's mutant draw was open at 25 of 30, one short of the bar
(``slice-signoff-9``, ``function-fold-1``). Survivor 5 takes away the
correction of tag bit 17 (data bit 17 of the SECDED word) before the
scrubbing rewrite. No run could reach it, because ECC_INJECT inverts only
check bits, so a tag entry never held a wrong data bit.

The tag register file's model now takes a bit flip from the testbench, and
the directed run ``tag_soft_error``, which the sign-off run ``tag_ecc``
plays after ``replay_odd_slot``, plants a single-bit error in each of the
50 bits of an Owned line's tag entry. We applied the mutation by hand to a
copy of the RTL outside the repository and built the bench on it. Both
``tag_soft_error`` and ``tag_ecc`` fail there, at the error in tag bit 17:

::

    BENCH ERROR cycle 1705: snoop of an Owned line forwarded to the mesh: op 4 src 0 tgt 1 node 36 txn 033 addr 01f09e28211 state 0 pres 0000 ret 2 vc 1

The rewritten entry keeps the wrong tag bit with fresh check bits, so the
line misses and the next snoop goes to the mesh.

The functional checks then ran with
``--only lock,design,bench,coverage,mutants`` on four cores and took 23
minutes. The bench passed its twelve runs, and mutant 5 is caught by
``test=tag_ecc``. The rest of the draw, the control draw and the coverage
are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - function-fold-1
     - slice-function-se-1
   * - Mutants, all
     - 25 of 30 (open)
     - 26 of 30 (86.7%, bar 85%)
   * - Mutants, control
     - 18 of 20
     - 18 of 20
   * - Coverage, lines / branches (%)
     - 99.7 / 99.6
     - 99.7 / 99.6

The run ended ``SIGNOFF FAIL`` for one item, which the command gives when
a pending row no longer covers a failure:

::

    FAIL  mutants      2 of 3 items passed, 592 s
            fail pending/all: nothing fails under the pending row opc_slice:mutants:all: remove the row

We removed the row from ``signoff/pending``. Survivors 3, 9, 12 and 15 of
the main draw and 94 and 105 of the control draw remain. Gate-level
simulation and the layout checks were not part of this run, and the
slice's whole sign-off has not been run again.
