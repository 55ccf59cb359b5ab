Protocol models
===============

The bridge's coherence protocol, the slice pipeline that reads and writes
its state, and the register ring's clock crossing are checked with three
Murphi models before the RTL relies on them. Each model is written at the
smallest size at which requests collide. A message or event that a state
does not expect stops the checker with an error, so the models also check
that every case of the interface specification has been decided.

``make model`` installs the checker (Debian package ``rumur``) if it is
missing, generates C for each model into ``build/model``, compiles it with
``cc -O2 -mcx16`` and runs it on 4 threads with a limit of 300 s. A model
passes only when its checker exits 0 and prints ``No error found``. A
time-out, a crash or a missing report is a failure. ``make model-mutants``
builds every deliberately broken variant listed below and passes only when
each of them stops on a model error. ``make model MODEL_MUTANT=n`` runs the
three models with variant *n* and fails.

Results
-------

The figures come from one run of ``make model`` with rumur v2025.02.02 on
4 threads.

.. list-table::
   :header-rows: 1

   * - Model
     - Size checked
     - States
     - Time
     - Result
   * - ``opc_messages.m``
     - 3 dies (this die, one peer, the home), 1 line, 1 slice way,
       1 tracker entry, 1 forward slot, data values 0 and 1, one core reset
     - 32,460
     - 4 s
     - pass
   * - ``opc_slice_pipe.m``
     - 2 sets, 2 ways, 4 lines (3 in set 0), 2 tracker entries, 2 forward
       slots, hit queue of 2 (2 data credits), 3 queued row reads
     - 5,156,176
     - 173 s
     - pass
   * - ``opc_ring_handshake.m``
     - one ring node, 3 access tags, either reset at any time
     - 3,924
     - under 1 s
     - pass

The message model was first run with 2 lines, so that an allocation evicts
the other line's Owned copy. None of these runs finished within 300 s: 6.9
million states with one core reset, 5.3 million without, and 6.5 million
without a reset and with a peer that only reads (``PEER_OWNS`` false). The
model is therefore cut to 1 line.
Eviction to make room is checked for its resources in the pipeline model,
and the write-back that it sends is the same message as the write-back of
an ownership hit, which the 1-line model covers.

Message model
-------------

The model holds this die's slice and mesh, one peer die and the home die of
the line. Every message travels through one unordered network, so any two
messages may overtake each other. The interface specification keeps order
only per source and channel, so this is more general than the real link.

* The slice holds the line Owned with its presence bits, answers snoops from
  the home as the slice transaction tables say, forwards misses to the mesh,
  allocates on dirty answers, writes back on an ownership hit or an eviction,
  and frees its tracker entry on ``COMP_WB`` when the epoch matches.
* The mesh of this die is one caching agent (I, SC, UC, UD). It reads,
  asks for ownership, writes when it holds UC or UD, drops clean copies
  silently, and answers forwarded snoops at once with every answer that its
  state allows (dirty SD or UD, clean SC or UC, or none).
* The peer die is one caching agent as well, also able to keep a dirty
  shared copy (SD) as its own slice would.
* The home die keeps a directory (owner, sharers, memory), takes one
  transaction per line, answers ``RETRY`` to a request for a busy line,
  snoops the owner and then invalidates the remaining sharers, takes
  write-backs at any time, and waits for the requester's acknowledgement
  before the line is free again. It adds the sharers in a ``WB_FULL``'s
  presence vector, which a home reached over the mesh does not get, because
  the mesh request has no presence field.
* A core reset of this die may happen once, after the system has flushed
  it: no Owned line, no copy on the mesh, and nothing in flight to or from
  the die but write-back completions.

Checks:

* At most one dirty holder of the line (slice Owned, UD, or the peer's SD).
* Single writer: a UC or UD copy exists only with no other copy.
* Every copy, and every read's data, equals the last written value.
* Presence bits cover every die that holds a shared copy of an Owned line.
* Every message meets a state that expects it.
* From every state a quiet state is reachable, with no request, transaction,
  forwarded snoop or write-back outstanding. This is a reachability check
  and assumes no fairness, so it finds deadlock but not starvation.

Left out: tag errors and ``SNP_RESP_ERR`` (in the pipeline model),
revision B, more than one line, credits and link activation, and the
mesh's own coherence among several local caches.

Slice pipeline model
--------------------

One rule is one ``core_clk`` cycle. The inputs of a cycle are chosen freely:
a peer snoop of any line or none, a tag error in S2 (none, single-bit,
double-bit), one answer from the mesh to a waiting forward slot (clean or
dirty) or one ``COMP_WB``, and whether the adapter takes a queued row read.
A mesh request waits in an input register until S1 takes it.

* S1 gives the replay of a corrected operation priority, then a snoop, then
  the waiting request. It checks the tracker match, the same-set hazard (S2,
  S3, the replay, the hit queue and every forward slot that waits for the
  mesh or for its fill), a free forward slot, tracker entry and data credit
  for a snoop, and a data credit (and an entry for ``RD_UNIQUE``) for a
  request. A snoop that fails any check is retried. A request waits.
* S2 compares tags, releases what the outcome does not need, and issues the
  read at once when the hit queue is empty and the array is free, else puts
  it in the hit queue. A single-bit error sends the operation round again
  with its reservations. A double-bit error invalidates the way and ends the
  operation.
* The array takes one line read every two cycles. Beat 0 leaves from S3 and
  beat 1 from S4. A read for a write-back fills the entry's two rows and
  sets its rows-written bit.
* A dirty answer to a forwarded snoop is filled when the hit queue is empty
  and the array is free. If the set is full the victim is read into the
  reserved tracker entry first.
* Each tracker entry counts queued reads of its rows (the ``WB_FULL`` beats,
  and in revision B the answer to a snoop that matches a complete entry).
  ``COMP_WB`` frees the entry only when none is queued.

Checks:

* No two line reads meet on the beat path (R1).
* The hit queue never overflows, and every data credit is held by exactly
  one operation.
* A snoop miss finds its forward slot, an ownership hit and a victim find
  their tracker entry (R3).
* A queued row read finds its entry still holding the line with both rows
  written (R7).
* Once arrivals stop, with the mesh and the home answering at once, the
  slice is idle within 24 cycles. This is a bounded check in place of a
  liveness property, whose separate pass did not finish in 300 s.

Left out: ``SNP_UNIQUE`` and the hit-unique invalidation (covered in the
message model), message contents, tag initialization, a second error on a
replayed operation, and egress credits other than the row-read drain.

Register ring model
-------------------

The model steps ``ring_clk`` and ``core_clk`` edges in any order, so the
clocks may have any ratio. Each level crosses through two flops. Either
reset may be asserted at any time. The ring side holds a frame, raises the
request with the frame's words, waits for the acknowledge, lowers the
request and waits for the acknowledge to fall. The core side performs the
access when it sees the request, raises the acknowledge with its status,
and lowers it when the request falls.

Checks: no access with reset words (phantom), no access performed twice,
no access other than the one the ring side started, no frame that returns
status 0 without its access, and from every state the ring side can return
to idle.

Mutants
-------

Each variant below is selected by the model's ``MUTANT`` constant and was
seen to fail in ``make model-mutants``.

.. list-table::
   :header-rows: 1

   * - Model
     - Mutant
     - Change
     - Checker stops on
   * - messages
     - 1
     - ``COMP_WB`` frees the entry whatever its epoch
     - write-back from a die that does not own the line
   * - messages
     - 2
     - the home does not wait for ``COMP_ACK``
     - single writer
   * - messages
     - 3
     - the slice does not wait for ``COMP_ACK`` after a read hit
     - single writer
   * - messages
     - 4
     - core reset while a write-back is still on its way to the home
     - write-back from a die that does not own the line
   * - pipeline
     - 1
     - a line read every cycle
     - line reads collide on the beat path
   * - pipeline
     - 2
     - snoops reserve no tracker entry
     - no tracker entry for the victim
   * - pipeline
     - 3
     - ``COMP_WB`` frees an entry while its rows are read
     - rows read after their entry was freed or reused
   * - ring
     - 1
     - toggle handshake
     - access repeated
   * - ring
     - 2
     - ring reset clears the frame's words
     - phantom access with reset words
   * - ring
     - 3
     - the ring side gives up a frame when core ready falls
     - frame returned without its access
   * - ring
     - 4
     - a synchronizer's reset value counts as the level seen low
     - access repeated
   * - ring
     - 5
     - the ring side leaves reset before the core side has answered
     - frame returned without its access

Findings for the interface specification
----------------------------------------

The interface specification is silent or wrong on the points below. The
models pass with the decision given for each, and the trace behind it is
summarized.

1. **No completion acknowledgement.** Nothing tells the home that a
   ``COMP_DATA`` has arrived, and a later snoop travels on another virtual
   channel and another mesh channel. Trace (mutant 2): the mesh reads the
   line, the home sends ``COMP_DATA`` SC and takes the peer's
   ``RD_UNIQUE``, its ``SNP_UNIQUE`` reaches the mesh before the data, the
   mesh answers I, the peer gets UC, and then the mesh installs an SC copy
   beside the peer's writable one. We recommend a ``COMP_ACK`` opcode (6,
   response channel, no data), sent by the requester after each
   ``COMP_DATA``, and a
   rule that the home sends no snoop of the line for another request until
   it has the acknowledgement. The routing table needs mesh response
   ``COMP_ACK`` to the adapter response channel and back.
2. **A slice read hit can be overtaken the same way.** Trace (mutant 3): the
   slice answers a mesh ``RD_SHARED`` hit with ``COMP_DATA`` SC and sets its
   own die's presence bit, a peer ``SNP_UNIQUE`` arrives, the slice forwards
   it to the mesh, the mesh answers I before the data has arrived, the slice
   sends UD to the home, and the mesh then installs a stale SC copy next to
   the peer's writable one. We recommend that the mesh requester acknowledge
   the slice's ``COMP_DATA`` with ``COMP_ACK`` to the slice node, and that an
   unacknowledged hit counts in the same-set hazard (snoops retried,
   requests wait) until it arrives.
3. **Reset with a write-back not yet at the home.** Trace (mutant 4): the
   slice sends ``WB_FULL`` of a line whose latest data it held, and the core
   reset clears the tracker. A mesh ``RD_SHARED`` of the line then finds no
   tracker match, misses and goes to the home, which still names this die
   as owner, takes the request as coming from an owner that dropped a clean
   copy, and serves its old memory. The write-back arrives afterwards.
   Without the reset the tracker match retries that request. Mutant 1
   (epoch ignored) ends the same way, because the stale ``COMP_WB`` frees
   the entry of the new write-back. The specification should say that the
   flush before ``core_rst_n`` waits until the home has
   taken every ``WB_FULL`` (a ``COMP_WB`` may still be in flight, which the
   epoch covers). The design's epoch has five bits and counts on every core
   reset, with or without the ring reset, so it assumes that no completion
   is held across 32 core resets. The model keeps a one-bit epoch and
   allows one reset.
4. **Requirements on the home die.** The bridge relies on the home to take
   a ``WB_FULL`` while it has a snoop of that line outstanding (the slice
   retries that snoop until ``COMP_WB``, so a home that retried or queued
   the write-back would deadlock), to answer ``RETRY`` rather than queue a
   request for a busy line, and to look at its directory again after a
   retried snoop. The specification does not say what the slice does with
   a ``RETRY`` to its ``WB_FULL``. We decided that it never gets one.
5. **Meaning of the state in snoop answers.** The state list mixes what the
   responder keeps (I, SC, SD) with what it passes (UD). We took SC and SD
   as a shared copy kept (clean or dirty), UD as dirty ownership passed with
   no copy kept, and UC as clean data passed with no copy kept. The
   specification should say this for every snoop answer.
6. **Presence after a hit-unique invalidation.** ``SNP_RESP_DATA`` UD carries
   "the line's vector". The model sends it with this die's bit cleared once
   the mesh has answered, and the home invalidates every other die in the
   vector but ``ret_die``. The design's answer keeps this die's bit, which
   is harmless because a home that takes UD clears the answering die as a
   sharer, as the model's home does.
7. **No write-back from the mesh.** The routing table takes only
   ``RD_SHARED`` and ``RD_UNIQUE`` from the mesh request channel, so a mesh
   cache cannot evict a dirty line of another die's home. The model's mesh
   never drops a dirty line. The specification should route it (to the slice
   as an allocation, or to the home) or forbid it.
8. **Ring handshake after a reset of one side.** Four rules are needed
   beyond "ignore the other's level until it has been seen low":

   * The ring side never gives up a frame while its request is high. The
     core side answers a request that it sees while in reset, initializing,
     or not yet armed, with status 1 and without the access. Trace
     (mutant 3): the ring side drops the request on core ready falling and
     takes a late acknowledge for the old frame as the answer to the next.
   * Seen low means a real sample. After its own reset a side waits two of
     its own clock cycles, so that its synchronizer holds a sample, before
     it counts the other side's level. Trace (mutant 4): after a core reset
     the reset synchronizer reads low, the core side arms, then sees the
     old request and performs the last access again.
   * The frame's address and data words on the ring side, and the status
     and read data on the core side, are not cleared by their side's reset.
     Trace (mutant 2): a ring reset clears the words while the core side
     still sees the old request and performs an access with them. A core
     reset that clears the status while the ring side samples it returns a
     frame with status 0 and no access.
   * The ring side stays in reset until the core side has seen its request
     low and dropped the acknowledge (about 4 ``core_clk`` cycles). The
     reset synchronizer holds the ring side for two ``ring_clk`` cycles
     (about 17 ``core_clk`` cycles), which is enough while ``core_clk``
     runs. Trace (mutant 5): the ring side arms on an acknowledge that has
     not yet risen and takes it for the next frame.

   The reset table says that an access crossing during a ring reset "is
   dropped". It can still be performed once, and no frame comes out for it.
9. **Fills and the data array.** The plan does not say when a dirty answer
   is written into the array. We decided that the fill waits in its forward
   slot until the hit queue is empty and the array is free, reads the victim
   into the reserved tracker entry in one cycle, writes the two beats in the
   next two, and keeps the slot in the same-set hazard until then. Hits to
   other sets go first, so a fill can wait for as long as hits keep coming.

Decisions
---------

* The models use the slice transaction tables of the interface
  specification for revision A. The pipeline model includes revision B's
  answer from a complete tracker entry, because its rows-written bit and
  read count are in revision A.
* The pipeline model accepts a revision B answer from the rows only while
  no other row read is queued, to bound the read queue at three.
* A replayed operation keeps its forward slot, tracker entry and data credit,
  takes S1 in the next cycle and meets no second error.
* A double-bit error in S2 invalidates the hit way (way 0 on a miss) and
  releases everything the operation held.
* An owner that asks the home again has dropped its clean copy silently,
  and the home clears it as owner.

Bench scenarios
---------------

Each trace above is a testbench case, written as steps at the bridge's
ports. Line A is a line of the peer's home die whose slice is *s*.

1. Acknowledge before the next snoop (findings 1 and 2): a mesh agent sends
   ``RD_UNIQUE`` A on ``mesh_rxreq``, and the bridge forwards it on
   ``d2d_tx_flit`` (request channel). The adapter returns ``COMP_DATA`` UD,
   which leaves on ``mesh_txdat``. The mesh agent sends ``COMP_ACK`` on
   ``mesh_rxrsp``, and the bench expects it on the adapter response channel
   before the adapter model sends ``SNP_SHARED`` A.
2. Read hit then ``SNP_UNIQUE`` (finding 2): make A Owned in slice *s* by a
   ``SNP_SHARED`` A miss whose mesh answer is ``SNP_RESP_DATA`` SD. Send
   ``RD_SHARED`` A on ``mesh_rxreq`` and expect ``COMP_DATA`` SC on
   ``mesh_txdat``. Before the mesh agent acknowledges, send ``SNP_UNIQUE``
   A on ``d2d_rx_flit`` and expect ``RETRY``. After the acknowledgement,
   resend it and expect ``SNP_UNIQUE`` on ``mesh_txsnp``, then after the
   mesh answers I, ``SNP_RESP_DATA`` UD with the line's data; the bench
   takes the presence with this die's bit set or clear (finding 6).
3. Stale completion (finding 3, R4): write back A by a mesh ``RD_UNIQUE`` hit
   and hold the adapter's ``COMP_WB``. Pulse ``core_rst_n``, wait for
   ``d2d_link_active``, write back A again into the same entry, then
   deliver the held ``COMP_WB``. Expect CNT_STALE to count 1 and a
   ``SNP_SHARED`` A to be retried until the second ``COMP_WB``.
4. Back-to-back hits to two sets (R1): with A (set 3) and B (set 9) Owned
   in slice *s*, send ``SNP_SHARED`` A and B in consecutive cycles, then a
   mesh ``RD_SHARED`` of a third Owned line. Compare every beat on
   ``d2d_tx_flit`` and ``mesh_txdat`` with its line.
5. Victim with the last tracker entry (R3): fill every tracker entry but
   one with write-backs whose ``COMP_WB`` is held. Send ``SNP_SHARED`` to a
   full set, answer with dirty data, and expect ``WB_FULL`` of the victim
   and ``SNP_RESP_DATA`` SD. A second snoop in the meantime is retried.
6. Completion while rows are read (R7, revision B): hold ``d2d_tx_crd`` so
   that a revision B answer from the rows of entry *e* stays queued, deliver
   ``COMP_WB`` for *e*, then start a new write-back. Release the credits and
   expect the answer's beats to be the old line's data.
7. Ring reset during an access (finding 8): start a write frame on
   ``ring_in_valid`` and assert ``ring_rst_n`` low for two ``ring_clk``
   cycles while it crosses. Send a read frame in the first cycle after
   release. Expect the written register to have changed at most once, no
   frame out for the first access, and the read frame answered with status
   0.
8. Core reset during an access (finding 8): start a write frame, pulse
   ``core_rst_n`` before its frame returns, then pulse it again 3 cycles
   later. Expect the frame to return with status 1, and the next frame,
   sent in the first ring cycle after STATUS bit 0 is set, to be performed
   exactly once.
