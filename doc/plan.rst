Design plan
===========

The bridge ``opc_bridge`` sits between this die's on-die mesh and the
die-to-die adapter. It contains four slices of an owned-line proxy cache
(``opc_slice``, instances ``u_slice0`` to ``u_slice3``). A slice keeps the
lines that this die holds dirty in Owned state and answers peer dies' snoops
from its own data, so dirty sharing never forces a write-back to home memory.
The top carries all other traffic between the mesh and the adapter, steers
address-carrying messages to the slices and buffers data beats in four SRAM
beat queues.

We build two levels. The slice is a hardened partition placed four times,
and the top contains the slices, the spine logic and the beat-queue macros.
The kit is ASAP7. Figures are at the slow corner (SS, 0.63 V, 100 C) unless
they say otherwise.

What is seen at the ports and registers is fixed by the interface
specification, and this plan does not repeat it. The RTL is frozen, and the
outline with it (see Outline below). A later RTL change names the report,
review finding or failing test that calls for it. Cell counts, areas and
timing below are planned figures from hand estimates where no run is named.
The design review keeps the faults found in this plan. Its findings of our
own are not yet folded in, and the last section lists what they touch.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Enters on
     - Clocks
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - south edge
     - every slice and all top logic except the ring side of the ring node
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - west edge
     - ring side of the register ring node

* The two clocks are asynchronous. The only crossings are inside the ring
  node.
* In ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz.
* The functional constraints give ``ring_clk`` a period of 9.408 ns, eight
  core periods, a little tighter than its 10 ns. With 10 ns the timer finds
  no common period for the two clocks and warns on every path between them,
  which the crossing constraints bound in any case.
* The RTL has no clock gates. Synthesis gates the top's registers where 16
  bits or more load on one enable (ICG cells, about 1,050 of them), and the
  scan swap joins each gate's test enable to ``scan_en``, so the registers
  behind it shift. The slice keeps its hold multiplexers.
* Uncertainty is 35 ps for setup and 8 ps for hold on both clocks, with 5%
  OCV. Setup is checked at SS, hold at SS and FF.

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` are active low and asserted
asynchronously. Each is released through ``opc_reset_sync`` in its own
domain, and every other register has a synchronous reset, because no ASAP7
scan flop has an asynchronous reset. The flops of the synchronizers
(``opc_reset_sync`` and ``opc_sync``) are the only flops left out of the
scan chains.

The top synchronizes ``core_rst_n`` once and sends each slice a registered
copy, so the slice's ``core_rst_n`` pin is an ordinary synchronous input
timed like any other partition pin.

A core reset alone clears every core register, queue and slice, and the
Owned lines are lost. The synchronized reset drops ``d2d_link_active``,
``mesh_txla_req`` and ``mesh_rxla_ack`` at the next ``core_clk`` edge, which
meets the three-cycle limit of the interface specification (section Link
state and credits). After release each slice writes all 64 sets of its four
tag ways invalid, one set per cycle, and raises ``csr_ready``. The top
raises the link outputs only when all four ``csr_ready`` are high. Credit
counters restart from zero, the egress counts up on the peer's new grants
and the ingress grants its full credits after link-up.

A ring reset alone clears the ring side of the node. The core registers
keep their values and core traffic goes on. An access that was crossing is
dropped and the handshake returns to idle on both sides before the next
access.

The reset epoch (five bits) must survive every reset, so it sits in
``core_clk`` flops without a reset. It counts up by one when the
synchronized core reset falls, seen through an ``opc_sync``, whatever
``ring_rst_n`` does. Power-up asserts both resets as a die reset does, so
the two cannot be told apart, and clearing the epoch on both resets would
bring back the epoch of answers still in flight after a die reset. The
epoch therefore starts from an arbitrary value, which is harmless because
no answer predates power-up. In the four-state reset simulation it stays
unknown, and no control output depends on it while no answer arrives.

Slice
-----

The slice holds 64 sets of 4 ways of 64-byte lines (16 KB). Physical
addresses are 48 bits, the set is PA[11:6] and the tag is PA[47:12]. The
slice of a line is the XOR fold of PA[47:6] into two bits, computed by the
top with ``slice_hash`` from the shared package.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Wrapper (macro)
     - Count
     - Organization
   * - Data
     - ``opc_sram_256x128`` (``fakeram_256x128``)
     - 4
     - row = {set, way}; macro *q* holds bits 128 *q* + 127 to 128 *q* of
       the line, so one read gives the whole 512-bit line
   * - Tags
     - ``opc_rf_64x64`` (``fakeregfile_64x64``, two ports)
     - 4
     - one way each, row = set; {ECC[6:0], presence[3:0], state[2:0],
       tag[35:0]}, 50 of 64 bits used
   * - Write-back and forward buffer
     - ``opc_sram_64x256`` (``fakeram7_64x256``)
     - 1
     - rows 2 *e* and 2 *e* + 1 hold the line of tracker entry *e* (rows 0
       to 47 at most); rows 48 to 63 are the eight forward slots

* No macro has a write mask. A fill writes beat 0 into data macros 0 and 1
  and beat 1 into macros 2 and 3, one beat per cycle, so fills need no
  read-modify-write.
* Read data of every macro is valid only in the cycle after a read with
  chip enable high. The design never relies on read data being held.
* Replacement state is tree pseudo-LRU, 3 bits per set in flops (192 flops),
  and invalid ways are taken first.

Pipeline
~~~~~~~~

One snoop or request enters per cycle. Peer snoops have priority and are
never stalled. Each snoop is accepted or retried in the cycle it reaches S1,
in arrival order. Requests that cannot enter wait in the slice's request
queue, which the top fills against ``SLICE_REQ_CRD`` credits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S1
     - Tracker match (full line address against every valid entry) and
       same-set hazard (the set against every operation in S2 and S3, the
       hit queue and every forward slot waiting for the mesh). Reservation
       of forward slot, tracker entry and data credit. Accept or retry. The
       tag read of all four ways is started for every valid input, so the
       decision never drives the tag macros' enables
   * - S2
     - Tag compare on the raw tag and state bits, hit way, victim choice,
       release of the reservations that the outcome does not need. With the
       hit queue empty, the array free and a start from the egress the data
       read {set, way} is started here, and the response header is loaded
       into the slice's header register. SECDED check in parallel. A
       detected error squashes the header load in the same cycle
   * - S3
     - Beat 0 goes from the first macro channel's mux straight into the
       slice's beat register. Beat 1 is registered in the second channel
   * - S4
     - Beat 1 goes into the beat register

The S1 address register is duplicated for each group of eight tracker
entries, to keep the fanout of the snoop address to the comparators low.

Reservations and data credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S1 cannot know hit or miss, so it reserves what the worst outcome needs and
S2 gives back the rest.

* Every accepted snoop reserves one forward slot and one tracker entry. A
  mesh request for ownership reserves one tracker entry.
* Every operation that may read or write the data array holds a data
  credit. The array does at most one line read every two cycles, which is
  the slice's one line per two cycles, and S2 hits wait in a four-entry hit
  queue while the array is busy.
* S1 retries a snoop, and holds a request, when no forward slot, tracker
  entry or data credit is free, or when a replay takes the slot.

Tracker and forward slots
~~~~~~~~~~~~~~~~~~~~~~~~~

The write-back conflict tracker has ``TRACKER_ENTRIES`` entries. Each holds
a full line address (42 bits), a valid bit and a rows-written bit, which
the second buffer-row write sets. An entry stands for one write-back that
waits for its ``COMP_WB``, so the outstanding write-backs per slice equal
``TRACKER_ENTRIES``. The entry number and the kind bit make up the low seven
bits of the write-back's ``txn_id`` and the top's reset epoch its upper five,
as the interface specification fixes (section Home completions). Five entry
bits cover the 24 entries of the upper limit. An entry needs no epoch of its
own, because every core reset clears the slice and the epoch changes only
then.

An entry is freed by its ``COMP_WB`` only once no read of its buffer rows is
queued. Revision A already keeps the rows-written bit and this rule, so that
revision B can answer a matching snoop from complete rows without new
flops.

The eight forward slots (buffer rows 48 to 63, two rows each) hold a
forwarded snoop's state and, once the mesh answers with data, its line. The
number of slots does not change with ``TRACKER_ENTRIES``.

Tag ECC
~~~~~~~

Each tag entry carries SECDED check bits (7 bits over 43 bits of tag, state
and presence).

* A single-bit error squashes the operation, the corrected entry is written
  back, and the operation is replayed once in S1 ahead of any arrival. The
  arrival of that cycle is retried. A double-bit error in another way of
  the set waits for the replay, because the outcome needs every other tag
  corrected.
* A way with a double-bit error is left out of the hit, counted, and
  rewritten invalid with good check bits, and its set, way and slice go to
  LOST_WAY. A hit on another way keeps its own outcome, and the tag write
  register writes both ways in the same cycle (the hit way as for any hit,
  the bad way invalid). An operation that misses finishes as a miss, and a
  snoop that misses gets ``SNP_RESP_ERR``.

Tag initialization
~~~~~~~~~~~~~~~~~~

After reset a counter writes the 64 rows of all four tag macros invalid
with good check bits, one row per cycle (64 cycles). The slice raises
``csr_ready`` when the counter ends and the top keeps both links down until
then, so the first access after link-up always finds initialized tags.

Sizing parameter
~~~~~~~~~~~~~~~~

``TRACKER_ENTRIES`` (range 8 to 24) is the one parameter left free. The
delivered design uses 8. With 8 entries the placed slice came nearest
24,000 cells after the first synthesis (23,800 cells without taps, against
26,741 with 16 entries and 29,011 with 24), and the frozen outline is sized
for it.

Top
---

Ingress
~~~~~~~

The adapter sends one 256-bit flit per cycle with a 2-bit virtual channel.
Header flits go to flop FIFOs, one per channel. A data message's header
waits in a register until its last beat is in, so a ``WB_FULL`` enters the
request FIFO only then, and the pools of both beats are fixed at the
header. A message that a link drop cuts after beat 0 leaves only a marked
entry, which discards that beat. Data beats go to the two
ingress beat-queue banks, alternating beats (even beats to bank 0). The
FIFOs write through when empty, which the snoop-hit latency needs. Credits
go back to the adapter per pool, as the interface specification fixes
(section Link state and credits). A data message that the bridge passes on
frees the credits of its header and both beats as its header arrives, while
fewer than four headers and no more than six beats are held that way, so
its credits are back no later than a single flit's; the others free theirs
as they leave. The request FIFO (16 entries) and the line queue (16 lines)
have room for the flits held on those credits besides the flits that the
pools can send. A snoop credit is granted again only when
the crossbar passes the snoop to its slice, which it does while the slice
has fewer than nine snoops whose answers have not left the egress, and while
the slice is not holding answers that the egress does not start at the full
rate. A slice keeps an answer's line in its data array or buffer until the
egress starts it, so the snoop's whole data response has room from the
moment its credit goes back, and the slice does not retry snoops for want of
a data credit.

Egress
~~~~~~

The egress arbitrates round robin among the three channels and, within a
channel, among its sources: the slices' requests, the slices' answers, each
slice's retries, and the mesh snoops, responses and data lines. A message is
sent only when credits for all its flits are held, and its flits leave in
consecutive cycles. Revision A lets requests and snoops take any shared
credit.

A slice starts an adapter message only in a cycle that the egress permits
(interface specification, section Slice adapter output), so the egress
admits no more than it can take and keeps no staging per slice. Requests and
responses have a permit each, so that a full request queue never holds back
the answers that must drain. The egress permits one slice and channel a
cycle, and none in the cycle after a permit except a start that only a
request without data can take. A snoop that has just reached
its slice's pins wants a permit for three cycles, so that a hit whose first
permit went to another slice still starts within two cycles, and a snoop one
or two cycles old comes before a new one. A slice that finds a snoop behind
other work asks at once, and the egress gives that snoop a second permit
two cycles after the first. Next come the slices that ask, and last a slice
that asks again two or three cycles after its own permit, whose bit may be
the old one still on its way through the registers. A slice that asks and is
passed over for a snoop comes before new snoops at the next permit, and
before every snoop after a second such permit. The exact order is in the
interface specification. The header of a permitted
message reaches the top's partition register three cycles after the permit,
and a line's beats follow in the next two cycles. Because
of the gap between permits, at most one slice header and one slice beat
arrive in a cycle, and the four 256-bit slice buses merge into one by OR
north of the keep-out.

An arriving header goes straight to the port when its queue is empty and
the arbiter picks it, and its beats follow on the merged bus. Otherwise it
waits in one of two shared header queues (eight answers, four requests), and
a line's beats are written to the row of both banks that its queue entry
names, beat 0 to bank 0 in the next cycle and beat 1 to bank 1 in the cycle
after. A line is read the same way, bank 0 and then bank 1, so a read and a
write only meet when they start in the same cycle. A pair of bank cycles is claimed first by a line that was held back a cycle,
then by a read for the port, then by a new slice line and last by a new mesh
line. A line that loses goes one cycle late through a delay register of its
source (one for the slices, one for the mesh), and a read waits when a slice
line and a mesh line arrive together. Because permits are never in
consecutive cycles and a mesh line takes two, at most one line is late in a
cycle and the next pair is free for it, so the port never waits for a bank
that a new line takes. A permit holds a place in its channel's header queue
until its header is counted there.

The slices' answers share one queue but take four turns of the response
channel's round robin, the share that four slices of their own would have.

Retries of snoops come from each slice's ``snp_retry_`` pins unpaced, and
wait in a queue of nine per slice, which is as many snoops as the crossbar
lets a slice hold open.

.. list-table::
   :header-rows: 1

   * - Holder
     - Bank rows
     - Flops
   * - Slice answers
     - 8
     - 8 x 76 header bits
   * - Slice requests
     - 4
     - 4 x 74 header bits
   * - Mesh data for the adapter
     - 4
     - 4 x 28 header bits, for the 8 mesh data credits that the bridge grants
   * - Slice retries
     -
     - 4 slices x 9 x 21 bits
   * - Late lines
     -
     - 2 x 263 bits, one register for the slices and one for the mesh

Beat queues
~~~~~~~~~~~

Four ``opc_sram_64x256`` (``fakeram7_64x256``), two banks per direction. A
single-port macro cannot read and write in one cycle. At the ingress, writes
and reads go to opposite banks. When both would use one bank, the write goes
first and the read waits a cycle, and a two-entry flop skid per bank (2 x 256
flops) keeps the output at one beat per cycle. The egress banks are used in
pairs of cycles, as described above, and need no skid.

Crossbar
~~~~~~~~

The crossbar steers peer snoops and mesh requests to a slice by
``slice_hash``, home completions by the ``node`` field (7C + slice), and
local snoop responses and data by the ``node`` field too. It collects the
slices' outputs for the egress and the mesh. Every partition pin has a top
register behind it.

Messages inside the bridge are the shared package's flit structures, and
adapter header bits 78 to 255 are 0. Each slice builds complete adapter
headers itself (``src_die`` = ``csr_die_id``, ``node`` = 7C +
``csr_slice_id``), and the top ties ``csr_slice_id`` of each instance to its
index.

.. list-table::
   :header-rows: 1

   * - Slice port group
     - Direction
     - Bits
     - Carries
   * - ``snp_in_``
     - in
     - 67
     - peer snoops, accepted or retried at S1
   * - ``snp_retry_``
     - out
     - 22
     - retried snoops, the top builds the ``RETRY``
   * - ``req_in_``
     - in, ``req_in_crd`` out
     - 63 + 1
     - mesh requests against ``SLICE_REQ_CRD`` = 6 request credits, which
       the top holds for each slice from reset and ``req_in_crd`` returns
       one a pulse
   * - ``rsp_in_``
     - in
     - 20
     - home completions and local snoop responses
   * - ``dat_in_``
     - in
     - 277
     - local snoop response beats
   * - ``d2d_out_``
     - out, ``d2d_out_start`` in
     - 340 + 2
     - headers and data beats for the adapter, each message at a start
   * - ``mesh_out_``
     - out, ``mesh_out_start`` in
     - 292 + 2
     - snoops, responses and data for the mesh, by ``mesh_out_chan``
       (0 snoop, 1 response, 2 data), each line and ``RETRY`` at a start
   * - ``csr_``
     - in and out
     - 24
     - die and slice identifiers, ECC injection, reset epoch (5 bits), ready,
       events, last double-bit error
   * - clock, reset, scan
     - in and out
     - 9
     - ``core_clk``, ``core_rst_n``, ``scan_en``, 3 chains

The slice has 1,119 pins in all, every one on its spine-facing edge.

Mesh interface
~~~~~~~~~~~~~~

The mesh side has CHI-style link-credit channels for requests, snoops,
responses and 256-bit data in each direction, with link activation in each
direction. Flit formats, credit counts and the link activation rules are the
interface specification's (sections Mesh flits and Mesh links). Arriving
mesh lines pass through a one-line stage, and beat 0 goes on only in the
cycle that beat 1 arrives, so a line that a link drop cuts reaches neither a
slice nor the egress. A response or line for a slice node goes to that
slice only when its ``tgt_die`` is ``die_id``.

Register ring node and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node passes 16-bit words with a valid from ``ring_in`` to
``ring_out`` on ``ring_clk``. A frame for this node is held while its access
crosses to ``core_clk``, where the registers live. The node sends nothing
else while it holds a frame.

Each access crosses with a four-phase level handshake. The ring side raises
a request level and holds the address and data words stable. The core side
sees the level through ``opc_sync``, performs the access, and raises an
acknowledge level with the read data held stable. The ring side sees the
acknowledge through its own ``opc_sync``, takes the data and drops the
request, and the core side drops the acknowledge when it sees the request
low.

* After its own reset each side ignores the other side's level until it has
  seen it low.
* The ring side starts an access only while a core-ready level, synchronized
  into ``ring_clk``, is high. The core side drives it high once the core is
  out of reset and every slice has finished its tag initialization. An
  access found with the level low is answered with status 1 at once.
* We do not use a toggle handshake, because a reset of one side alone would
  make a phantom access.

The words are held stable for the whole handshake, so only the two levels
need synchronizers, and the word buses are constrained with a maximum delay
of one ``core_clk`` period.

Registers
~~~~~~~~~

The register map is the interface specification's (section Register ring).
Event counters take the ``csr_ev_`` pulses of all four slices and add the
number of pulses seen in a cycle, stopping at FFFF. ECC_INJECT writes send a
one-cycle pulse to the chosen slice.

Latency and throughput
----------------------

Snoop-hit latency
~~~~~~~~~~~~~~~~~

A ``SNP_SHARED`` that hits an Owned line, with no other traffic, is counted
from cycle 0, in which its header is on ``d2d_rx_flit``. Each row names the
register that holds the header or the beat during that cycle. Top ports are
registered directly behind their pins, so the egress port register drives
``d2d_tx_flit``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Header
     - Beat 0
   * - 0
     - on ``d2d_rx_flit``
     -
   * - 1
     - ingress port register
     -
   * - 2
     - crossbar register at the slice pin (FIFO written through), S1,
       tag read started
     -
   * - 3
     - S2, tag compare, data read started
     -
   * - 4
     - slice header register
     - data macro output, S3
   * - 5
     - top register behind the partition pin
     - slice beat register
   * - 6
     - egress port register, on ``d2d_tx_flit``
     - top register behind the partition pin
   * - 7
     -
     - egress port register, on ``d2d_tx_flit``

Beat 0 leaves in cycle 7 and beat 1 in cycle 8, back to back with the
header. The limit is 9, so two cycles are kept for spine pipeline registers
if placement needs them. S3 carries the data macro's clock-to-output (218 ps in
the typical-only model, 240 ps with its 10% derate) and about 120 um of
wire to the slice's beat register, so its timing is checked at the first
placement. The egress gives the snoop's slice a start on its own in the
cycle after the snoop is on the slice's pins, which is the cycle in which S2
can start the read, so an uncontended hit does not wait for it. If that
start goes to another slice, the egress gives the snoop's slice a start in
one of the next two cycles, and the hit waits for it in the hit queue. One
other message in the way, such as a snoop miss in another slice one cycle
earlier or a read that another slice forwards to the home die, delays beat
0 by one cycle and uses one of the cycles kept for the spine. A second
message without data in the way can delay the hit by one more cycle, and a
message with data holds the port for its three flits, so beat 0 then leaves
at most 10 cycles after the header.

Throughput
~~~~~~~~~~

Each direction of the adapter port carries one 256-bit flit per cycle, 32
bytes x 850 MHz = 27.2 GB/s. A snoop-hit response is three flits, so the
port saturates at one response every three cycles. Each slice's data array
reads one line every two cycles, so the four arrays together can supply two
lines per cycle, six times what the port takes.

A slice sends a line in two cycles on its beat pins, with the header on pins
of its own, so one slice alone reaches one line every two cycles while the
egress permits it in every other cycle. The egress admits at most one slice
line every two cycles in all, 1.5 flits a cycle, so the slices can still
fill the port and the banks while the port is busy.

On the mesh side a slice takes one request per cycle against its
``SLICE_REQ_CRD`` credits. A read hit's line waits in the hit queue for a
start from the mesh sender, which holds an entry of its four-line queue for
each start and gives one every two cycles, the data channel's rate for
lines, so one slice returns one line every two cycles; the queue's head
takes turns with lines from the adapter. A ``RETRY`` waits in the slice for
a start, which holds an entry of the sender's four-entry ``RETRY`` queue
until the ``RETRY`` arrives, so a slice's ``RETRY`` answers leave at up to
one per cycle. A read that misses needs a request start from the egress.
Between two permits the egress gives a start that only a request without
data can take, to a slice whose request bit is fresh first and otherwise
to one whose bit may be stale for three cycles after its own start; a
start that finds nothing lapses in the slice. The slice's request queue
holds ``SLICE_REQ_CRD`` = 6 requests, one more than the five cycles that a
request credit takes to come back, so one slice's misses, like misses
spread over the four slices, leave at one per cycle.

The ingress holds this rate while the credit loop is shorter than the
credits of the pool in use. We count the loop from a flit on
``d2d_rx_flit`` to the adapter holding the returned credit:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - ingress port register
     - 1
   * - header leaves its FIFO (a header that writes through leaves at once)
     - 0 to 1
   * - freed credit counted in a register (not for a data message's header)
     - 0 to 1
   * - grant in the ``d2d_rx_crd`` port register
     - 1
   * - adapter takes the credit and sends again
     - *a*, the adapter's own
   * - Loop
     - 2 to 4 + *a*

A single channel can use its own pool and the 8 shared credits, 12 for
requests and 16 for snoops and responses. One flit per cycle therefore
holds for any *a* up to 8. The adapter takes all three credits of a data
message at its header, so a beat's credit is away one or two cycles longer
than its flit; the header frees all three as it arrives, and they are
granted one a cycle and pool from its loop of 2 + *a*, so the last is back
4 + *a* cycles after the header, as a single flit's is, and a stream of
write-backs also runs at one flit per cycle. Snoop credits return later when the egress is
full, which is the purpose of the reservation and limits snoops, not the
port.

Floorplan and clocking
----------------------

The partitions stand in two columns of two, with the top's spine between
them. ``u_slice0`` (south) and ``u_slice1`` (north) form the left column in
R0, ``u_slice2`` and ``u_slice3`` the right column in MY, so every
partition's pins face the spine. The adapter is on the south edge and the
mesh on the north. The ring enters on the west edge through the channel
between the two left partitions and leaves on the east edge through the
right channel. The detailed derivation, pin placement and grid pitches are
in the floorplan notes.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - First cut
     - Frozen
     - Basis
   * - Slice standard cells
     - 3,800 um2
     - 3,746 um2
     - measured after routing (``slice-route-9``)
   * - Slice macros
     - 8,110 um2
     - 8,110 um2
     - 4 x 1,404 + 4 x 234 + 1,556
   * - Slice outline
     - 150 x 115 um
     - 142.008 x 115 um
     - 53% utilization of the area left by macros
   * - Top standard cells
     - 3,150 um2
     - 13,452 um2
     - measured after routing (``bridge-route-14``)
   * - Top macros and keep-out
     - 6,224 + 225 um2
     - 6,224 + 225 um2
     - 4 x 1,556 and 15 x 15
   * - Spine
     - 62 x 238 um
     - 142.02 x 238.14 um
     - 52% utilization of the area left by macros and keep-out
   * - Channel between partitions
     - 8 um
     - 8.07 um
     - at most 10 um
   * - Die
     - 362 x 238 um
     - 426.036 x 238.14 um
     - two slices and the spine by two slices and the channel

The outline was frozen at RTL freeze from the areas measured on the last
layouts before it. At 53% the slice's 3,746 um2 of cells need 7,068 um2 of
rows, which a slice 141.4 um wide gives. We take 142.008 um, a core of
2,602 whole sites. At 52% the top's 13,452 um2 need 25,869 um2 of rows,
which a spine of 140.2 um gives, and we take 142.02 um (2,630 sites). The
small margins leave room for the cells that the tree and repair add on the
new outline. The floorplan notes give the derivation in full and the
measured utilization of the frozen outline.

The plan's first cut counted about 6,600 flops at the top. The first
synthesis gave 60,148 cells with 20,432 registers, most of them in the
egress and mesh staging of the slice outputs, which could not be held.
That set the spine's width at freeze. After freeze, the start permission
on the slice's adapter output (case S6 of the design review) removed most
of the egress staging. The top then synthesized to 34,374 cells and fills
39.6% of the frozen spine (``bridge-route-18``), and the outline stays as
frozen.

Main sizes
~~~~~~~~~~

These are the first cut's sizes, from before synthesis. The frozen outline
above replaces the slice's width and the spine's.

* **Partition height.** The data macros are 84 um tall and rows beside a
  macro need at least 14 um to get taps, so a partition is at least 98 um
  tall. We plan 115 um, which leaves 31 um of full rows.
* **Slice area.** 150 x 115 = 17,250 um2, less 8,110 um2 of macros, leaves
  9,140 um2. At 53% that holds 4,840 um2 of cells, 1.27 times the 3,800 um2
  of synthesis area, for the clock tree, repair, taps and spares.
* **Top area.** The top's flops set its area: about 1,500 port registers,
  about 3,000 registers behind the partition pins and 2,048 skid bits, near
  6,600 flops. As scan flops (``SDFHx1``, 1.35 x 0.27 = 0.3645 um2) they take
  2,400 um2, and with the other logic the top needs about 3,150 um2.
* **Spine width.** The beat-queue macros are 33.25 um wide. Two side by side
  would need about 80 um and leave the top far below 52%, so they stand in
  one column. A 62 x 238 um spine less 6,449 um2 of macros and keep-out
  leaves 8,307 um2, and 52% of that is 4,320 um2, 1.37 times 3,150 um2.
* **Beside the column.** The column is 4 x 46.8 = 187.2 um tall. The strips
  beside it are (62 - 33.25) / 2 = 14.4 um wide, just above the 14 um that
  rows need for taps. The slice buses run down these strips and over the
  macros on M5 to M7.
* **North pins.** The mesh has 942 pins, from the flit widths of the
  interface specification. In the spine's 62 um at two tracks per pin there
  are 645 slots on M5 (0.048 um pitch) and 484 on M7 (0.064 um), 1,129 in
  all, which is too tight. M3 (0.036 um) adds 861, for 1,990 slots, so the
  mesh pins use M3, M5 and M7 (47% of the slots).
* **Partition pins.** A slice has 1,119 pins on its 115 um spine edge. M4
  and M6 at two tracks give 1,198 + 898 = 2,096 slots (53% used).

Inside a slice (R0 view, spine to the east) the four data macros stand at
the west in two facing pairs: ``D0`` in MY, a channel, ``D1`` in R0, then
``D2`` in MY, a channel, ``D3`` in R0. Each channel holds the read path and
write drivers of its two macros, so beat 0 comes from the first channel and
beat 1 from the second. The tracker, the pipeline control, the tag macros and
the buffer macro sit east of them near the pin edge, with every macro's pins
facing the logic.

In the spine the beat-queue column stands north of centre. A band of about
12 um above it holds the mesh port registers and a band of about 29 um below
it holds the adapter logic. The remaining 9.8 um of the 238 um height goes to
macro halos.

Pins and keep-out
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - South (spine)
     - adapter ports, ``core_clk``, ``core_rst_n``, scan
     - 528 + 2 + 41
   * - North (spine)
     - mesh ports
     - 942
   * - West (left channel)
     - ``ring_in_``, ``ring_clk``, ``ring_rst_n``
     - 19
   * - East (right channel)
     - ``ring_out_``
     - 17
   * - Partition, spine-facing edge
     - every slice port
     - 1,119 a slice

The 15 x 15 um keep-out for the package power manager's monitor lies off
centre in the south band, in the spine's lower third (below 79 um), beside
the adapter. It takes no cells and no routing on M1 to M4. The egress merges
the slice buses north of it. Past it the spine has 62 - 15 = 47 um of M5 and
M7, about 1,710 tracks before power straps.

The two channels between partitions (8 um x 142 um each) take no cells but
the ring's port registers and repeaters.

Utilization
~~~~~~~~~~~

Utilization, at both levels, is the standard-cell area (taps, clock tree,
buffers and spares included, fill and decap left out) over the core area
less the macros, their halos, the keep-out and, at the top, the two channels
between partitions. The targets are 53% for a partition and 52% for the top
logic. The project's floorplan check measures it on the placed and the
final layout.

Clock structure
~~~~~~~~~~~~~~~

``core_clk`` enters at the south edge of the spine and is distributed in the
top to the beat-queue macros, the top's flops and the four partitions' clock
pins. Each partition builds its own tree from its pin. The SRAMs are taken
off the macro tree and hung on the register tree to keep their arrival near
the flops'. The top's gated registers hang below their gates, which the
tree builder balances against the free branches only coarsely. The tree's
skew across the top's registers is about 300 ps, and what binds is the skew
at the partition pins, which the flat timing check measures. ``ring_clk``
enters on the west edge and clocks only the ring side of the node, about
100 flops.

Scan uses 20 chains: 3 in each slice (12), 7 for the top's ``core_clk``
flops and 1 for ``ring_clk``, near 700 flops each in the first cut (7 us a
load at 100 MHz).

Power
-----

* Partitions route and strap on M1 to M6. M1 and M2 carry the rails, M5 and
  M6 the straps, and M5 straps cross every macro to reach its M4 supply pins.
  The partition's supply pins are its M6 straps.
* The top uses M1 to M7. M7 straps run over the whole die and join the
  partitions' M6 straps and the spine's grid. The top's supply pins are the
  M7 straps.
* Static IR drop is at most 2.5% per rail in total, since the drops of the
  two levels add. We give 1.25% to a partition and 1.25% to the top.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power for IR
     - Per slice
     - Top
   * - ``fakeram_256x128``
     - 3 mW
     - 4 (12 mW)
     -
   * - ``fakeram7_64x256``
     - 3 mW
     - 1 (3 mW)
     - 4 (12 mW)
   * - ``fakeregfile_64x64``
     - 1 mW
     - 4 (4 mW)
     -
   * - Total
     -
     - 19 mW
     - 12 mW

Spare cells and revision B
--------------------------

Spares take 2% of the standard-cell area in each partition and in the top
(about 76 um2 a slice and 63 um2 at the top in the first cut), scan flops
included, inputs tied. They are spread evenly, with denser groups beside the
tracker and snoop control in the slice and beside the egress credit logic
in the top. Spare flops are clocked from existing leaf nets and stitched into
the chains in revision A. Tie connections are made on M2 and above, so that
revision B can rewire them without touching V0 or M1.

Revision B is metal-only. The front-end layers, V0 and M1 stay identical to
revision A, no cell is added, moved or resized, and each change uses at most
30 gates.

* **Change a (slice).** A snoop that matches a tracker entry whose rows are
  written is answered at once with ``SNP_RESP_DATA`` from that entry's
  buffer rows, and the write-back stays in flight. A match on an entry whose
  rows are not yet written is still retried. Revision A already has the path
  from the buffer rows to the slice output, the rows-written bit and the
  rule that keeps an entry while a read of its rows is queued. The change
  waits for the home agent team's protocol approval, due with the next
  stepping.
* **Change b (top).** A request or snoop flit may take a shared egress
  credit only while at least four are held before taking it, so responses
  always drain. This is a compare on the shared credit counter and a gate on
  two grants.

Both changes are written as RTL patches at the first synthesis and their
gates counted then.

Open items
----------

The findings of our own in the design review are not yet folded into this
plan. They touch the slice's output scheduling, flow control from the
slices to the egress and the mesh, a flush before a core reset, the top's
flop count and spine width, the slice's macro channels and the buffer
macro's write port. The integration of each will update the sections above.
