bench-b-split-1: the bench's revision B mode split by change
============================================================

Revision B is built with change b alone, since change a of the slice does
not fit in its spare cells (``slice-eco-a-1``). The bench's revision B mode
checked both changes under one define, so it failed on revision B as built,
where a snoop of a waiting write-back is still retried. The mode is now one
define a change: ``OPC_CHANGE_A`` takes the answer from the write-back's
rows, ``OPC_CHANGE_B`` checks the shared credit floor. ``make bench-b``
builds change b alone on the RTL with the top's patch, and revision B's
sign-off configuration gives its bench ``OPC_CHANGE_B``.

Runs, on four threads with the bench built at ``-O0``:

.. list-table::
   :header-rows: 1

   * - Build
     - RTL
     - Result
   * - ``make bench-b-shared_credit_floor bench-b-snoop_complete_writeback``
     - ``eco/top_b.patch`` applied
     - both pass
   * - ``OPC_CHANGE_B`` on ``rtl/``, run ``shared_credit_floor``
     - revision A
     - fails, as it must
   * - sign-off ``--only lock,design,bench`` of revision B's configuration
     - ``eco/top_b.patch`` applied, bench with ``OPC_CHANGE_B``
     - 16 of 16 items passed, figures as revision A

The run on revision A's RTL stops at the first flits that take a shared
credit below the floor:

::

    BENCH ERROR cycle 618: adapter: flit on vc 0 took a shared credit with 3 shared credits held
    BENCH ERROR cycle 620: adapter: flit on vc 0 took a shared credit with 2 shared credits held
    BENCH ERROR cycle 628: adapter: flit on vc 0 took a shared credit with 1 shared credits held
    BENCH FAIL

After the split, ``make bench-b`` (change b) and ``make bench-b
TB_CHANGES="a b"`` each pass 29 of their 30 runs, at ``-O0`` on four
threads. Both fail only ``two_hits_one_slice``, the listed miss of
revision A (10 cycles against 9).
