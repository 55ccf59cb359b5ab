slice-eco-a-1
=============

Change a of revision B counted on the routed revision A slice. The layout
is ``slice-route-13``, rebuilt by ``make route-slice`` from commit 7cf9311.
Its final report gives the same figures as that run (setup +41.2 ps at SS,
hold +10.7 ps at FF, no router violation), and its spare map the same 91
free groups. The change needs at least 59 spare cells against the 30
allowed, so no metal change was built.

Three parts of the change have no function in revision A to borrow from,
and they take 37 cells before S2 is touched. The retry on unwritten rows
must pair each entry's match with its rows-written bit. The index of the
matched entry must be encoded from the match vector and carried into S2.
The mark that keeps the entry while its answer is queued cannot use the
write-back's grant decode, because that decode also sets the entry's
``sent`` bit::

    _34477_ OR5x2   tracker_match _18539_  -> _34478_ INVx2 -> _34607_/A  (accept)
                                           -> _35533_/B1                  (s2_match input)
    _35644_ AND4x1  grant decode _19708_   -> _36516_ OA331x1 A1, B1      (reading[0] D)
                                           -> _35645_ OA21x2 A1           (sent[0] D)

The first version of the patch, written before RTL freeze, had two faults.
An answered snoop that met a single-bit tag error wrote the entry back
uncorrected, because the syndrome came only with a replay. An answer
waiting at the hit queue's head never asked the egress for a response
start, so a late one would have stopped the hit queue. The patch now takes
the syndrome on every single-bit error and asks for a start for
``KIND_BUF_D2D``. It also sets the mark in S1, holds the lower jobs for
that one cycle and drops the retry and the send check on ``reading``,
which brings the count from about 85 to at least 59.

.. list-table::
   :header-rows: 1

   * - Version
     - Retry, index and mark
     - S2 cones
     - Spare cells
   * - First version
     - completion lookup with ``reading``, five-bit index, mark through the
       read-queue index, send check
     - answer, job fields, read-queue multiplexer
     - about 85 (first synthesis)
   * - ``eco/slice_b.patch``
     - 37
     - at least 22
     - at least 59
   * - Mark in S2 from a registered match vector
     - 44
     - at least 22
     - at least 66
   * - No retry on unwritten rows, no mark (not the specification)
     - 12
     - at least 22
     - about 34

The gates of the first four cones were simulated in the routed netlist
against a gate-level elaboration of the patched RTL, 1,024 vectors for each
of six seeds. The retry, the accept, the index and ``a_maybe`` were equal on
every vector, and the ``reading`` flops' inputs on all 1,692 vectors in
which the mark acts. One or two vectors a seed differ elsewhere, in the
write-back's grant decode. The same kind of difference appears between
revision A's RTL and its own netlist under this stimulus, so we take it
for a limit of the simulation model and not a fault of the change.

The bench of revision A, run on the RTL with both patches of ``eco/``
applied, passes 20 of its 27 runs. Six (``transactions``, ``core_reset``,
``resources``, ``writeback_race``, ``registers``, ``random``) fail only on
the changed behaviour, which the bench's model takes for a fault::

    BENCH ERROR cycle 956: snoop answered without the mesh for a line that is not Owned: op a src 3 tgt 0 node 0f txn 014 addr 0d5b12df44d state 1 pres 0000 ret 0 vc 2
    BENCH ERROR cycle 957: snoop of a pending write-back not retried

The seventh, ``two_hits_one_slice``, is revision A's listed miss (10
cycles against 9).

Not run: no layout, equivalence proof, sign-off, flat timing or scan shift,
since no metal change was built. The S2 cones are lower bounds, not gate
lists. Revision B has no bench runs of its own, so no run checks the answer
itself.
