slice-signoff-10: the slice of slice-route-14 before its last bench run
=======================================================================

The sign-off command 1.6d on ``slice-route-14`` (RTL of commit d1b21aa),
with the bench of commit f8f636f, whose twelve runs play the seven directed
runs of the port defects after their own scenarios. Run from a copy of the
checkout and build folder without the locked limits beside it, so the lock
check was not applicable; not recorded::

    FAIL  mutants      1 of 2 items passed, 1184 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    FAIL  record       13 of 17 items passed, 0 s
    SIGNOFF FAIL opc_slice (not signed off): 25 passed; failed: mutants, record

Every other check passed: setup +35.2 ps (SS), hold +7.5 ps (FF), gate-level
runs 24 of 24, coverage and the bench. The record check failed on the new
figures, which only a recorded run writes.

The five survivors of the draw of 30:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Seen at the bridge's ports
   * - 2
     - ``any_sbe`` taken as 0 where the way to correct is chosen, in the
       loop's last step (way 0)
     - only with a single-bit error in a higher way and a double-bit error
       in way 0 of one set; no run had that, so the run
       ``single_bit_beside_double`` was added, and a copy of the RTL with
       this change fails it (CNT_SBE 2)
   * - 9, 12
     - the PLRU tree's reset lost, or a bit of its reset value inverted
     - no: a set's victim is taken from the tree only when all four ways are
       valid, and the four allocations that fill a set after a reset have
       set every bit of its path by then
   * - 13
     - ``s2_unique`` taken as 0 in the hit-queue entry of a mesh read hit
     - no: it changes only the header field of an entry that copies a line
       into the write-back buffer, which loads the slice's header register
       while its valid is low
   * - 16
     - bit 3 of a forward slot's state taken as 0 where READY is compared
     - no: only the state TAG has bit 3 set, and with it cleared it does not
       equal READY either

The last three kinds change no value that the top takes, so no run at the
bridge's ports can catch them. The command replaces a mutant only when its
proof, within about a minute, shows that no output changes; these were not
so proved and stay survivors.
