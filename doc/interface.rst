Interface specification
=======================

The bridge ``opc_bridge`` joins this die's mesh to the die-to-die adapter.
Four slices (``opc_slice``, instances ``u_slice0`` to ``u_slice3``) keep the
lines that this die holds dirty in Owned state and answer peer dies' snoops
from their own data. The top carries all other traffic between the mesh and
the adapter. This document fixes what is seen at the top's ports and
registers, which is what the testbench checks. The microarchitecture is in
the plan (``doc/plan.rst``).

Every top port is registered directly behind its pin. All ``d2d_`` and
``mesh_`` ports are synchronous to ``core_clk``; the ``ring_`` ports are
synchronous to ``ring_clk``.

Terms
-----

* A *line* is 64 bytes. Its *line address* is PA[47:6] (42 bits). A line is
  sent as two 256-bit *beats*, beat 0 holding bytes 0 to 31.
* The *set* of a line is PA[11:6]. The *slice* of a line is the XOR fold of
  PA[47:6] into two bits (bit pairs PA[7:6] ^ PA[9:8] ^ ... ^ PA[47:46]).
* The *home die* of a line is PA[47:46].
* ``die_id`` is this die's identifier, held in the CTRL register.
* A *slice node* is a mesh node identifier from 7C to 7F (hex); 7C + s is
  slice s. Mesh agents use identifiers 00 to 7B.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - bridge clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asserted asynchronously
   * - ``d2d_tx_flitv``, ``d2d_tx_vc``, ``d2d_tx_flit``
     - out
     - 1, 2, 256
     - one flit to the adapter per cycle
   * - ``d2d_tx_crd``
     - in
     - 4
     - credit returns from the adapter: request, snoop, response, shared
   * - ``d2d_rx_flitv``, ``d2d_rx_vc``, ``d2d_rx_flit``
     - in
     - 1, 2, 256
     - one flit from the adapter per cycle
   * - ``d2d_rx_crd``
     - out
     - 4
     - credit grants to the adapter: request, snoop, response, shared
   * - ``d2d_link_active``
     - out
     - 1
     - the bridge is ready to exchange flits
   * - ``d2d_peer_active``
     - in
     - 1
     - the adapter is ready to exchange flits
   * - ``mesh_rx{req,snp,rsp,dat}_flitv``, ``_flit``
     - in
     - 1, 69/71/34/287
     - mesh flits into the bridge
   * - ``mesh_rx{req,snp,rsp,dat}_lcrdv``
     - out
     - 1
     - link credit grants to the mesh, one per cycle and channel
   * - ``mesh_rxla_req`` / ``mesh_rxla_ack``
     - in / out
     - 1
     - link activation of the inbound mesh channels
   * - ``mesh_tx{req,snp,rsp,dat}_flitv``, ``_flit``
     - out
     - 1, 69/71/34/287
     - mesh flits out of the bridge
   * - ``mesh_tx{req,snp,rsp,dat}_lcrdv``
     - in
     - 1
     - link credit grants from the mesh
   * - ``mesh_txla_req`` / ``mesh_txla_ack``
     - out / in
     - 1
     - link activation of the outbound mesh channels
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - register ring words from the west
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - register ring words to the east
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 20, 20
     - scan shift; ``scan_en`` is 0 in functional mode

Message formats
---------------

Adapter header flit
~~~~~~~~~~~~~~~~~~~

Bits 78 to 255 of a header flit are sent as 0 and ignored on receipt.
A field that a message does not use is sent as 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``op``
     - opcode
   * - 5:4
     - ``src_die``
     - sending die
   * - 7:6
     - ``tgt_die``
     - receiving die
   * - 14:8
     - ``node``
     - mesh node of the requester (requests, snoops) or of the target
       (responses)
   * - 26:15
     - ``txn_id``
     - transaction identifier, chosen by the node's side
   * - 68:27
     - ``addr``
     - line address PA[47:6]
   * - 71:69
     - ``state``
     - line state passed with a response
   * - 75:72
     - ``presence``
     - dies that may hold a shared copy, one bit per die
   * - 77:76
     - ``ret_die``
     - snoops: the die that asked the home for the line

A message with data is a header flit followed by beat 0 and beat 1 on the
same virtual channel. A sender sends the three flits in consecutive cycles.

Mesh flits
~~~~~~~~~~

Mesh flits hold the same fields, packed from bit 0 in this order:

.. list-table::
   :header-rows: 1

   * - Channel
     - Bits
     - Fields, from bit 0
   * - request
     - 69
     - ``op`` 4, ``src_die`` 2, ``tgt_die`` 2, ``node`` 7, ``txn_id`` 12,
       ``addr`` 42
   * - snoop
     - 71
     - ``op`` 4, ``src_die`` 2, ``tgt_die`` 2, ``node`` 7, ``txn_id`` 12,
       ``addr`` 42, ``ret_die`` 2
   * - response
     - 34
     - ``op`` 4, ``src_die`` 2, ``tgt_die`` 2, ``node`` 7, ``txn_id`` 12,
       ``state`` 3, ``presence`` 4
   * - data
     - 287
     - ``op`` 4, ``src_die`` 2, ``tgt_die`` 2, ``node`` 7, ``txn_id`` 12,
       ``state`` 3, ``beat`` 1, ``data`` 256

A line on the mesh data channel is two flits, beat 0 then beat 1, sent in
consecutive cycles by either side.

Opcodes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Channel
     - Data
     - Meaning
   * - 1
     - ``RD_SHARED``
     - request
     - no
     - read a shared copy from the home die
   * - 2
     - ``RD_UNIQUE``
     - request
     - no
     - read with ownership
   * - 3
     - ``WB_FULL``
     - request
     - yes
     - write a dirty line back to its home die
   * - 4
     - ``SNP_SHARED``
     - snoop
     - no
     - the home asks for a shared copy for ``ret_die``
   * - 5
     - ``SNP_UNIQUE``
     - snoop
     - no
     - the home asks for ownership for ``ret_die``
   * - 8
     - ``COMP_DATA``
     - response
     - yes
     - the home's data for a read
   * - 9
     - ``COMP_WB``
     - response
     - no
     - the home has taken a write-back
   * - A
     - ``SNP_RESP_DATA``
     - response
     - yes
     - snoop answered with the line
   * - B
     - ``SNP_RESP``
     - response
     - no
     - snoop answered without data
   * - C
     - ``SNP_RESP_ERR``
     - response
     - no
     - snoop met an uncorrectable tag error; the line may be lost
   * - D
     - ``RETRY``
     - response
     - no
     - the request or snoop was not taken and must be sent again
   * - E
     - ``WB_DATA``
     - mesh data
     - yes
     - the beats of a ``WB_FULL`` passed to the mesh

On the adapter link the request channel is virtual channel 0, snoop 1 and
response 2. Virtual channel 3 is not used.

States in the ``state`` field: 0 ``I`` (no copy kept), 1 ``SC`` (clean
shared), 2 ``SD`` (shared, the sending die keeps the line dirty), 3 ``UD``
(dirty ownership passed), 4 ``UC`` (clean unique).

Fields that a slice fills in its own messages:

* ``ret_die`` is 0 in every response. ``presence`` is 0 except in
  ``SNP_RESP_DATA`` after a hit or an allocating miss, and in ``WB_FULL``.
* ``RETRY`` to a snoop carries ``addr``, ``state`` and ``presence`` 0.
  ``SNP_RESP_ERR`` carries ``state`` and ``presence`` 0.
* ``RETRY`` and ``COMP_DATA`` sent to a mesh requester carry ``src_die`` =
  ``tgt_die`` = ``die_id``.
* A write-back's ``txn_id`` is the reset epoch (bits 11:7), kind 0 (bit 6)
  and the tracker entry (bits 4:0), with bit 5 at 0. A forwarded snoop's is
  the reset epoch (bits 11:7), kind 1 (bit 6) and the forward slot (bits
  2:0), with bits 5:3 at 0. A mesh answer whose epoch is not the current
  one, or for a slot that is not waiting, is dropped.

Link state and credits
----------------------

Adapter link
~~~~~~~~~~~~

The adapter link is up while ``d2d_link_active`` and ``d2d_peer_active``
are both high. ``d2d_link_active`` rises once the core is out of reset and
every slice has finished its tag initialization, and falls within three
``core_clk`` cycles of ``core_rst_n`` falling.

While the link is down the bridge sends no flit, grants no credit, ignores
arriving flits and credit returns, and counts zero credits of the adapter's.
The adapter does the same. Messages that the bridge has queued for the
adapter wait for the next link-up, unless a core reset empties them. A
message that a link drop cuts is lost whole, like the flits in flight. An
arriving data message that a link drop cuts is discarded whole: the bridge
passes on neither its header nor the beats that arrived.

Each direction has four credit pools: request, snoop and response, each for
one virtual channel, and a shared pool for any channel. A credit is room for
one flit. Bit *k* of ``d2d_tx_crd`` or ``d2d_rx_crd``, high for one cycle,
grants one credit of pool *k*.

* The sender takes, for each flit of virtual channel *v*, a credit of pool
  *v* when it holds one, else a shared credit. It starts a message only when
  it holds credits for all of the message's flits. The bridge takes each
  flit's credit in the cycle that the flit is on ``d2d_tx_flit``, its own
  pool while it holds one, and can use a grant from the third cycle after
  it is on ``d2d_tx_crd``.
* The receiver, which sees the same flits, knows which pool each flit used,
  and grants that credit again when the flit's buffer is freed. The beats
  of a data message use the pools that the sender took when it started the
  message.
* After link-up the bridge grants its ingress credits: 4 request, 8 snoop,
  8 response and 8 shared, at most one per pool per cycle. The adapter's
  grants to the bridge are the adapter's choice, within limits. Revision B
  needs at least 3 request credits or 6 request and shared credits
  together, and a snoop credit or 4 shared credits. In both revisions each
  channel needs its own and the shared pool to hold 3 credits together
  where it carries data.
* The bridge grants a credit back for a snoop flit only when the snoop goes
  on to its slice. A snoop waits while its slice has nine snoops whose
  answers have not left, or holds answers that the egress cannot start at
  the full rate, so the answer of every snoop that the bridge takes has room
  in the slice until the egress starts it. Snoop credits can therefore come
  back later than other credits.
* Revision A sends requests and snoops on any free shared credit.
  Revision B lets a request or snoop flit take a shared credit only while at
  least four shared credits are held before taking it.

Mesh links
~~~~~~~~~~

The outbound mesh channels are up while ``mesh_txla_req`` and
``mesh_txla_ack`` are both high; the bridge raises ``mesh_txla_req`` under
the same condition as ``d2d_link_active``. The inbound channels are up while
``mesh_rxla_req`` and ``mesh_rxla_ack`` are both high; the bridge raises
``mesh_rxla_ack`` while ``mesh_rxla_req`` is high and the same condition
holds. Both bridge outputs fall within three cycles of ``core_rst_n``
falling.

Each channel uses link credits, one flit each, granted by the receiver with
``_lcrdv`` pulses, at most one per cycle and channel, only while that
direction is up. Each side counts zero credits while its direction is down.
After inbound link-up the bridge grants 8 request, 4 snoop, 8 response and 8
data credits. A mesh data line needs two data credits before its first beat
is sent. The bridge passes an arriving line on only once both beats are in,
so a line that a drop of the inbound link cuts is discarded.

Routing by the top
------------------

.. list-table::
   :header-rows: 1

   * - Arrives on
     - Opcodes
     - Goes to
   * - adapter request
     - ``RD_SHARED``, ``RD_UNIQUE``
     - mesh request, fields unchanged
   * - adapter request
     - ``WB_FULL``
     - mesh request (fields that the mesh request has), and its beats on
       mesh data as ``WB_DATA`` with the header's ``src_die``, ``tgt_die``,
       ``node`` and ``txn_id``
   * - adapter snoop
     - ``SNP_SHARED``, ``SNP_UNIQUE``
     - the slice of its address
   * - adapter response, ``node`` a slice node
     - ``COMP_WB``
     - that slice
   * - adapter response, other nodes
     - ``COMP_DATA``, ``SNP_RESP_DATA``
     - mesh data, two flits with the header's fields and ``beat`` 0 and 1
   * - adapter response, other nodes
     - ``COMP_WB``, ``SNP_RESP``, ``SNP_RESP_ERR``, ``RETRY``
     - mesh response, fields unchanged
   * - mesh request
     - ``RD_SHARED``, ``RD_UNIQUE``
     - the slice of its address
   * - mesh snoop
     - ``SNP_SHARED``, ``SNP_UNIQUE``
     - adapter snoop channel
   * - mesh response, ``node`` a slice node and ``tgt_die`` = ``die_id``
     - ``SNP_RESP``
     - that slice
   * - mesh response, other nodes, or a slice node with another
       ``tgt_die``
     - ``COMP_WB``, ``SNP_RESP``, ``SNP_RESP_ERR``, ``RETRY``
     - adapter response channel
   * - mesh data, ``node`` a slice node and ``tgt_die`` = ``die_id``
     - ``SNP_RESP_DATA``
     - that slice
   * - mesh data, other nodes, or a slice node with another ``tgt_die``
     - ``COMP_DATA``, ``SNP_RESP_DATA``
     - adapter response channel, a header from beat 0's fields (``addr``
       0) and the two beats

Every header that the bridge sends to the adapter carries ``src_die`` equal
to ``die_id``; the other fields are as listed. Any other opcode is dropped
with its beats and counted in CNT_PROTO. A message on virtual channel 3 is
dropped whole, with its beats, and counted once. The credit of every
dropped flit is granted again.

Messages from one source to one output channel keep their order. Messages
from different sources (the four slices and the pass-through paths) meet in
round-robin arbitration, and their order is free. A slice's ``RETRY``
answers to snoops are a source of their own, apart from the slice's other
messages.

Slice transactions
------------------

A slice takes one snoop or request per cycle. Snoops have priority, and each
snoop is accepted or retried in the cycle that it reaches the slice, in
arrival order. Requests wait in the slice while it is busy and are never
retried for lack of room. A request waits while snoops arrive, and its
wait is not bounded.

Snoops
~~~~~~

A snoop is retried (``RETRY`` to the home, that is ``tgt_die`` = the
snoop's ``src_die``, with the snoop's ``node`` and ``txn_id``) when:

* its line address matches a write-back that waits for its ``COMP_WB``
  (revision A);
* its set matches an operation still in the slice's pipeline, a hit waiting
  for the data array, or a forwarded snoop waiting for the mesh;
* no forward slot, tracker entry or data-array slot is free;
* a replay after a corrected tag error takes the slice that cycle.

An accepted snoop gets exactly one response, sent to the home die with the
snoop's ``node``, ``txn_id`` and ``addr``:

.. list-table::
   :header-rows: 1

   * - Snoop
     - Case
     - Response and effect
   * - ``SNP_SHARED``
     - hit (line Owned)
     - ``SNP_RESP_DATA``, ``state`` SD, ``presence`` the line's new vector;
       the line stays Owned and the bit of ``ret_die`` is set
   * - ``SNP_UNIQUE``
     - hit, own die's presence bit clear
     - ``SNP_RESP_DATA``, ``state`` UD, ``presence`` the line's vector; the
       line is invalidated
   * - ``SNP_UNIQUE``
     - hit, own die's presence bit set
     - the slice first sends ``SNP_UNIQUE`` on the mesh (as for a miss) and
       waits for its response, then answers as above, with ``presence`` the
       line's vector, this die's bit included
   * - any
     - miss, no double-bit tag error in the set
     - the slice sends the snoop on the mesh snoop channel with ``src_die`` =
       ``tgt_die`` = ``die_id``, ``node`` its slice node and its own
       ``txn_id``, ``addr`` and ``ret_die`` unchanged, and answers when the
       mesh responds (next table)
   * - any
     - miss, with a double-bit tag error in the set
     - ``SNP_RESP_ERR``; the way with the error is rewritten invalid

.. list-table::
   :header-rows: 1

   * - Mesh response to a forwarded snoop
     - Answer to the home
   * - ``SNP_RESP``, any state
     - ``SNP_RESP`` with the mesh response's state
   * - data, state SC or UC
     - ``SNP_RESP_DATA`` with that state and the data; nothing is allocated
   * - data, state SD or UD, snoop ``SNP_UNIQUE``
     - ``SNP_RESP_DATA``, state UD, nothing allocated
   * - data, state SD or UD, snoop ``SNP_SHARED``
     - the line is allocated Owned, with presence = the bit of ``ret_die``,
       and the bit of ``die_id`` if the state was SD (the local cache kept a
       copy); ``SNP_RESP_DATA``, state SD, with that presence
   * - data after a hit-unique invalidation
     - as the hit-unique row of the table above

An allocation into a full set evicts a way, the lowest-numbered invalid
way first, else by
tree pseudo-LRU. The tree keeps, for each set, one bit that names the half
holding the next victim and one bit in each half that names its way. A hit
or an allocation points the bits on its way's path away from that way. The
evicted Owned line is written back: ``WB_FULL`` on the
adapter request channel to its home die, ``node`` the slice node,
``txn_id`` the slice's tracker identifier, ``presence`` the line's vector,
and the two beats.

Mesh requests
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Request
     - Case
     - Action
   * - any
     - line address matches a write-back waiting for ``COMP_WB``
     - ``RETRY`` on the mesh response channel to the requester
   * - ``RD_SHARED``
     - hit
     - ``COMP_DATA`` on mesh data (state SC, ``tgt_die`` = ``src_die`` =
       ``die_id``, the requester's ``node`` and ``txn_id``); own die's
       presence bit set
   * - ``RD_SHARED``, ``RD_UNIQUE``
     - miss
     - sent to the home die on the adapter request channel, ``node`` and
       ``txn_id`` unchanged
   * - ``RD_UNIQUE``
     - hit
     - the line is written back (``WB_FULL`` as for an eviction) and
       invalidated, and the requester gets ``RETRY``; its next try misses
       once ``COMP_WB`` has come back

Home completions
~~~~~~~~~~~~~~~~

A ``COMP_WB`` frees its tracker entry once no read of the entry's buffer rows
is queued. Its ``txn_id`` carries the reset epoch (bits 11:7), kind 0
(bit 6) and the entry (bits 4:0). A completion whose epoch is not the
current one, or whose entry is not waiting, is dropped and counted in
CNT_STALE.

The reset epoch is a five-bit count. It counts up by one, from 31 to 0, on
every core reset, with or without ``ring_rst_n``, and no reset clears it, so
its value after power-up is arbitrary. Because both kinds of slice transaction carry it, an
answer to a write-back or a forwarded snoop from before a core reset
matches nothing after it, unless a multiple of 32 core resets lie between
them.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - two snoops to one set in consecutive cycles
     - the second is retried while the first is in the pipeline
   * - a snoop and a request to one set in one cycle
     - the snoop goes first; the request waits
   * - a snoop and a pending write-back of its line
     - revision A: ``RETRY``. Revision B: ``SNP_RESP_DATA`` with state SC from
       the write-back's data once both beats are buffered (retried before),
       and the write-back stays in flight
   * - a ``COMP_WB`` and a snoop of that line in one cycle
     - the snoop sees the write-back still pending
   * - a request and a pending write-back of its line
     - ``RETRY`` to the requester
   * - a mesh answer from before a core reset and a snoop forwarded since
       on the same slot
     - the old answer is dropped, because its epoch is not the current one
   * - several sources wanting one credit pool
     - round robin; order free
   * - beat-queue write and read of one bank in one cycle
     - the write goes first; no beat is lost or reordered

Tag errors
~~~~~~~~~~

Tags carry SECDED check bits. A single-bit error is corrected, the entry is
written back and the operation replayed once; CNT_SBE counts it. A double-bit
error invalidates the way; CNT_DBE counts it and LOST_WAY records it. A
way with a double-bit error never hits: an operation whose line is in
another way of the set has the outcome of a hit, and the bad way is
invalidated in the same cycle. A snoop that misses is answered
``SNP_RESP_ERR``, and a mesh request that misses goes to the home die as
any miss. When a set holds both kinds of error, the single-bit error is
corrected and the operation replayed first.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Every core register, queue and slice is cleared; Owned lines are
       lost. ``d2d_link_active``, ``mesh_txla_req`` and ``mesh_rxla_ack``
       fall, messages in flight are discarded, and every credit count is
       zero. After release each slice writes its 64 sets invalid
       (64 cycles), then the links rise again. The ring node answers
       accesses to core registers with status 1 meanwhile.
   * - ``ring_rst_n`` alone
     - The ring side of the node is cleared. No frame comes out for an
       access that was crossing to the core; an access whose request had
       already reached the core is performed once, any other is dropped.
       Core registers keep their values and core traffic goes on.
   * - both
     - as both rows; the reset epoch counts up by one, as for
       ``core_rst_n`` alone

No port accepts a transfer while the logic behind it is in reset.

Register ring
-------------

The ring carries 16-bit words with a valid, from ``ring_in`` to
``ring_out``. A frame is two words in consecutive cycles: a command word,
then a data word. The ring controller sends one frame at a time and waits
for it to come back before the next.

.. list-table::
   :header-rows: 1

   * - Command bits
     - Field
   * - 15:12
     - hop count
   * - 11
     - write
   * - 10
     - done
   * - 9:8
     - status: 0 done, 1 core not ready, 2 no such register
   * - 7:0
     - register address

After its reset a node takes no word until it has sampled one cycle with
``ring_in_valid`` low; words before that are dropped and nothing comes out
for them. The ring controller therefore sends its first frame after a ring
reset at least three ``ring_clk`` cycles after ``ring_rst_n`` rises, or
sends it again when it does not come back.

A node passes a frame that is done unchanged, two cycles later, because
both its ring ports are registered. A frame not done with a hop count above
0 is passed two cycles later with the count less one. A frame not done with count 0 is for this node: the node performs the
access in the core domain and then sends the frame on with done set, the
status, and the read data (or the written data) as the data word. While it
holds a frame the node sends nothing else.

Registers (core domain, reset by ``core_rst_n``):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 00
     - ID
     - RO
     - 0C51
   * - 01
     - CTRL
     - RW
     - [1:0] ``die_id``, [15:2] read 0
   * - 02
     - STATUS
     - RO
     - [0] slices initialized, [1] adapter link up, [2] outbound mesh up,
       [3] inbound mesh up
   * - 03
     - ECC_INJECT
     - WO, reads 0
     - [1:0] slice, [2] single-bit, [3] double-bit: the slice's next tag
       write that allocates a line stores check bits with one or two bits
       inverted
   * - 04
     - CNT_SBE
     - RW
     - corrected tag errors
   * - 05
     - CNT_DBE
     - RW
     - uncorrectable tag errors
   * - 06
     - CNT_STALE
     - RW
     - ``COMP_WB`` dropped for their epoch or entry, not dropped mesh
       answers
   * - 07
     - CNT_RETRY
     - RW
     - snoops retried
   * - 08
     - CNT_PROTO
     - RW
     - dropped flits with a bad opcode or channel
   * - 09
     - LOST_WAY
     - RO
     - last double-bit error: [5:0] set, [7:6] way, [9:8] slice, [15] valid

Counters are 16 bits, count events of all four slices, stop at FFFF, and
any write clears them. A write in the cycle of an event clears the
counter without the event. A read or write of an address not listed
returns status 2, a read with data 0. A write to a read-only register is
ignored and answered with status 0. A write frame comes back with the
written data. When several
slices report a double-bit error in one cycle, LOST_WAY keeps the lowest
slice. An ECC_INJECT write inverts check bit 0 (single-bit) or check bits
0 and 1 (double-bit) of the slice's next allocating tag write, and with
both bits set the double-bit error is injected.

Slice adapter output
--------------------

Each slice sends its adapter messages to the top's egress on two sets of
pins, one for headers and one for data beats, and starts a message only when
the egress permits it. All pins are registered on both sides and
synchronous to ``core_clk``. ``RETRY`` answers to snoops leave the slice on
its ``snp_retry_`` pins instead, in the cycle after the snoop is retried.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Bits
     - Meaning
   * - ``d2d_out_header_valid``
     - out
     - 1
     - a header is on ``d2d_out_header``
   * - ``d2d_out_vc``
     - out
     - 2
     - virtual channel of that header (request or response)
   * - ``d2d_out_header``
     - out
     - 78
     - header flit bits 77 to 0, in the adapter header format
   * - ``d2d_out_valid``
     - out
     - 1
     - a data beat is on ``d2d_out_flit``
   * - ``d2d_out_flit``
     - out
     - 256
     - the data beat
   * - ``d2d_out_waiting``
     - out
     - 2
     - the slice holds a request (bit 0) or a response (bit 1) for the
       adapter that waits for a start, or (bit 1) has a snoop on its
       ``snp_in_`` pins behind a queued job or a request in its second stage
   * - ``d2d_out_start``
     - in
     - 2
     - the slice may start one request (bit 0 alone), one response (bit 1
       alone) or one request without data (both bits) in this cycle

The request channel carries ``RD_SHARED``, ``RD_UNIQUE`` and ``WB_FULL``,
and the response channel every snoop answer. The rules, with cycle *c* a
cycle in which a bit of ``d2d_out_start`` is high:

* A slice starts a message only in a cycle *c*, at most one, and only on the
  channel whose bit is high. With both bits high it may start only a
  request without data (``RD_SHARED`` or ``RD_UNIQUE``). A start that the
  slice does not use lapses.
* The header is on the header pins in cycle *c* + 1. A message with data
  (``WB_FULL``, ``SNP_RESP_DATA``) has beat 0 on the beat pins in cycle
  *c* + 2 and beat 1 in cycle *c* + 3. Every cycle with ``d2d_out_valid``
  high carries a beat, and the beats follow their header in that order.
* The beat pins carry one line in two cycles, so messages with data
  started in cycles *c* and *c* + 2 give four beats in consecutive cycles.
  A slice holds a message, with its data still in the data array or the
  buffer, until it has a start.
* ``d2d_out_waiting`` only asks for starts, and a start may come when the
  slice no longer needs it. The egress answers it with starts. It also gives
  a slice a response start on its own for every snoop on the slice's
  ``snp_in_`` pins, in the cycle after the snoop is there, or in one of the
  two cycles after that one if the egress gives that cycle's start
  elsewhere. An uncontended snoop hit therefore starts at once, and a hit
  whose first start went elsewhere waits in its hit queue for one or two
  cycles. One response start ends the early starts of every snoop that the
  slice holds at that time.
* A snoop that reaches the slice behind a queued job or a staged request
  cannot use the start of the next cycle. The slice then raises bit 1 of
  ``d2d_out_waiting`` in the next cycle, and the egress gives that snoop one
  more early start, two cycles after the first.
* The egress raises at most one bit of one slice in a cycle and none in the
  cycle after. In that cycle *c* it may instead raise both bits of one
  slice whose request bit of ``d2d_out_waiting`` was high in cycle *c* - 2,
  a slice that had no start in cycles *c* - 3 to *c* - 1 before one that
  had, and such a start does not keep the egress from a start in cycle
  *c* + 1. It gives a start only while the header queue of that channel
  (eight answers or four requests) has room for every header that the starts
  given earlier on that channel may still bring, so a full request queue
  never holds back an answer.

The egress chooses the start of cycle *c* among the slices and channels
that may have one, in this order:

.. list-table::
   :header-rows: 1

   * - Order
     - Start for
   * - 1
     - a ``d2d_out_waiting`` bit of group 5 that snoops have passed over at
       the last two starts
   * - 2
     - a snoop on the slice's ``snp_in_`` pins in cycle *c* - 2 or *c* - 3
       that has had no response start since, or a response bit of
       ``d2d_out_waiting`` high in cycle *c* - 2 whose slice had a start of
       group 2 or 4 in cycle *c* - 2
   * - 3
     - a ``d2d_out_waiting`` bit of group 5 that snoops have passed over at
       the last start
   * - 4
     - a snoop on the slice's ``snp_in_`` pins in cycle *c* - 1
   * - 5
     - a ``d2d_out_waiting`` bit high in cycle *c* - 2, other than those of
       group 6
   * - 6
     - a ``d2d_out_waiting`` bit high in cycle *c* - 2 whose slice had a
       start on that channel in cycle *c* - 2 or *c* - 3

A bit is passed over when a start goes to group 2 or 4 while group 5 has a
bit. Groups 1 and 3 keep snoops from shutting out the slices' own messages,
which get at least one start in three while snoops arrive in every cycle. A
snoop of group 2 has no later early start if it is passed over, so it comes
ahead of a bit passed over only once.

No start goes to group 6 in a cycle *c* if a snoop had its last early
chance in cycle *c* - 1 and no start then, because that snoop's own waiting
bit may ask for cycle *c* + 1. A bit of group 6 may still ask for the start that
the slice has just had, because the bit crosses a register on each side.

Within groups 2 and 4 the slices take turns round robin, and within groups
1, 3, 5 and 6 the eight bits take turns on a pointer of their own, which a
snoop's start does not move.

Slice mesh output
-----------------

Each slice sends forwarded snoops, ``RETRY`` answers to mesh requests and
``COMP_DATA`` lines on its ``mesh_out_`` pins (``mesh_out_chan`` 0, 1 and
2). It starts a line only in a cycle with bit 0 of ``mesh_out_start`` high
and a ``RETRY`` only with bit 1 high, and holds each in its queue until
then, raising the matching bit of ``mesh_out_waiting`` while one waits at
the head of its queue. A start that the slice does not use lapses. A line's
beat 0 is on the pins two cycles after its start and beat 1 in the next
cycle, and a ``RETRY`` one cycle after its start. The top gives a line
start only with an entry of its four-line queue held for it, at most one
every two cycles, and gives a slice one on its own two cycles after a mesh
request is on the slice's pins. It gives a ``RETRY`` start only with an
entry of its four-entry ``RETRY`` queue held for it. Forwarded snoops need
no start, because the top keeps room for all eight forward slots.

Performance
-----------

* Each direction of the adapter port carries one flit per cycle
  (27.2 GB/s at 850 MHz) while credits allow.
* Each slice sends one line every two cycles on its beat pins while the
  egress starts it in every other cycle, which it does while it has room.
* Each slice takes one mesh request per cycle while its request queue has
  room, and its read hits return one line every two cycles on
  ``mesh_txdat``, in turns with lines from the adapter. Reads that miss
  leave for the home die at one per cycle, from a single slice or spread
  over the slices. A
  slice's ``RETRY`` answers leave at up to one per cycle on ``mesh_txrsp``,
  in turns with responses from the adapter.
* At an idle bridge the credit of a single request flit on ``d2d_rx_flit``
  in cycle *t* is on ``d2d_rx_crd`` in cycle *t* + 4. The three credits of
  a ``WB_FULL``, or of a ``COMP_DATA`` or ``SNP_RESP_DATA`` for a mesh
  node, whose header is on ``d2d_rx_flit`` in cycle *t*, are there one a
  cycle and pool from cycle *t* + 2, all by cycle *t* + 4. The credit of a
  mesh request, snoop or response flit that goes on at once is on its
  ``_lcrdv`` in cycle *t* + 4.
* A ``SNP_SHARED`` that hits an Owned line, with no other traffic, returns
  its first data beat on ``d2d_tx_flit`` at most 9 cycles after its header
  is on ``d2d_rx_flit``.
* The same limit holds when one message without data of another slice takes
  the start that the hit would have had, for example a snoop miss one cycle
  earlier or a read that is forwarded to the home die. The hit then waits
  one cycle in its hit queue, and beat 0 leaves 8 cycles after the header.
  With both a forwarded read and a snoop miss ahead of it in other slices,
  beat 0 leaves at most 9 cycles after the header. A message with data of
  another slice ahead of the hit holds the port for its three flits, and
  beat 0 then leaves at most 10 cycles after the header.
* Two snoop hits to one slice in consecutive cycles share the adapter port,
  so the second leaves its beat 0 at least three cycles after the first.
  Behind a snoop miss in another slice the first takes 8 cycles and the
  second 10.
* A snoop hit that finds a mesh read hit of its own slice ahead of it takes
  at most 9 cycles.

Obligations of the peers
------------------------

The protocol models (see the protocol models notes) show that the bridge is
correct only if its peers keep these rules:

* The adapter takes every credit of a message when it starts it, first from
  the message's own pool and then from the shared pool, and counts a grant
  in its pools from the cycle after it appears, whatever its own delay in
  sending.
* The home die takes a ``WB_FULL`` while it is snooping that line, answers
  ``RETRY`` to a request for a line that it is busy with rather than queue
  it, reads its directory again after a retried snoop, and never answers a
  ``WB_FULL`` with ``RETRY``.
* A home that takes a ``WB_FULL`` over the mesh counts the writing die as a
  possible sharer of the line.
* The system flushes every Owned line before it asserts ``core_rst_n``
  alone, and waits until the home die has answered every ``WB_FULL``.
* A mesh agent answers a forwarded snoop, or drops it, before 31 more core
  resets have passed.

Open points
-----------

* No completion acknowledgement. The message model shows a snoop that
  overtakes a ``COMP_DATA`` on its way to the requester, after which the line
  has two copies beside a writable one. A ``COMP_ACK`` response (opcode 6),
  passed through both ways, and an acknowledgement of the slices' own read
  hits are needed. Neither is in revision A.
* No flush command. A core reset loses the Owned lines, and only traffic
  from outside the bridge can write them back first.
* Revision B change (a) needs at least 59 spare cells against the 30
  allowed (run ``slice-eco-a-1``), because revision A has no function that
  uses the match of a write-back with complete rows, carries no index of
  the matched entry, and sets an entry's reading bit only together with
  its sent bit. It is not built.
* It is not specified whether an answer from write-back rows or
  ``SNP_RESP_ERR`` wins when a snoop of revision B meets a double-bit tag
  error in its set.
