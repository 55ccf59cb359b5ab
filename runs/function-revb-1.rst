function-revb-1: functional checks with the bench's revision B mode
====================================================================

The testbench gained a revision B mode, selected by the define
``OPC_REVISION_B``, and two directed runs that reach both changes of
revision B: ``snoop_complete_writeback``, which the sign-off run
``writeback_race`` plays, and ``shared_credit_floor``, which
``back_to_back`` plays. In the default mode the bench checks revision A's
behaviour, and the scenarios that required a RETRY for a snoop of a
waiting write-back still do. The run ``tag_soft_error`` of
``slice-function-se-1`` is in both levels' runs.

Both levels' functional checks ran on the RTL of revision A with
``--only lock,design,bench,coverage,mutants``, three cores each, one after
the other beside other work. The slice took 28 minutes and the top 22.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, slice-function-se-1
     - Slice, function-revb-1
     - Top, function-fold-1
     - Top, function-revb-1
   * - Mutants, all
     - 26 of 30
     - 26 of 30
     - 27 of 30
     - 27 of 30
   * - Mutants, control
     - 18 of 20
     - 18 of 20
     - 20 of 20
     - 20 of 20
   * - Coverage, lines / branches (%)
     - 99.7 / 99.6
     - 99.7 / 99.6
     - 99.6 / 99.0
     - 99.6 / 99.0

The verdicts are ``SIGNOFF PARTIAL`` at both levels, with every group that
ran passing. The top's draw keeps its survivors 6, 22 and 25, and every
mutant has the verdict of ``bridge-signoff-6``. The slice's survivors are
those of ``slice-function-se-1``. The slice's gate-level runs passed too
(``--only gatesim``, 24 of 24 items, 9 minutes), on the synthesized and
routed netlists of a fresh ``make route-slice`` of the same RTL, so the
tag register file's flip request also works in the netlists.

``make bench`` passes 29 of its 30 runs. ``two_hits_one_slice`` fails as
listed (10 cycles against the run's 9, design review W3).

``make bench-b`` builds the bench in revision B mode on a copy of the RTL
with both patches of ``eco/`` applied, and passes 29 of its 30 runs, the
same listed miss failing. The snoops 0 to 11 cycles after an RD_UNIQUE
hit give:

::

    revision A: snoops 0 to 11 cycles after an RD_UNIQUE hit: hit hit retry retry retry retry retry retry retry retry retry retry
    revision B: snoops 0 to 11 cycles after an RD_UNIQUE hit: hit hit retry retry retry retry rows rows rows rows retry rows

and the shared credits:

::

    revision A: shared credits held after the requests and snoops: 0, 3 taken below four
    revision B: shared credits held after the requests and snoops: 3, 0 taken below four

Built the other way round, outside the make targets, each mode
fails on the other revision's RTL wherever its runs meet a difference. In
revision A mode on the patched RTL, 7 of the 12 sign-off runs and both new
directed runs fail, for example:

::

    BENCH ERROR cycle 652: snoop hit answer: fields state presence differ
      seen op a src 2 tgt 3 node 70 txn 008 addr 370546f234c state 1 pres 0000 ret 0 vc 2
    BENCH ERROR cycle 805: no request or snoop took one of the last three shared credits, revision A takes any free one

In revision B mode on ``rtl/``, 6 of the 12 and both new runs fail, for
example:

::

    BENCH ERROR cycle 651: write-back held at the egress: snoop of 370546f234c not answered from the write-back's rows
    BENCH ERROR cycle 618: adapter: flit on vc 0 took a shared credit with 3 shared credits held

Revision B has no sign-off configuration yet, so the command has not run
the bench in revision B mode. Such a configuration must give its bench the
define ``OPC_REVISION_B``.
