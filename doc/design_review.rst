Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case,
and the plan was fixed. The last column names the testbench run or layout
run that covers the case. It names the run and states no result.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Snoops to sets 3 and 9 of one slice hit Owned lines one cycle apart.
       The second line is loaded into the read registers while the first
       one's beat 1 is still to leave, and both want the beat mux. A mesh
       read hit after a snoop hit, or a fill beside a line read, fails alike
     - serious
     - The data array reads at most one line every two cycles. S1 takes a
       data credit for every operation that may use the array and retries a
       snoop, or holds a request, when none is free. S2 hits wait in a
       four-entry hit queue
     - r1_back_to_back
   * - R2
     - The peer streams shared snoops that hit, one per cycle across the
       four slices. Each returns three flits for one taken, and the egress
       banks fill in under 100 cycles
     - serious
     - A snoop credit goes back to the adapter only when the egress has
       reserved room for the snoop's whole data response
     - r2_snoop_burst
   * - R3
     - With 16 forward slots, 17 shared snoops to 17 sets of one slice all
       miss. The seventeenth is accepted in S1, finds no slot in S2 and can
       no longer be retried. Two accepted misses can also need the last
       tracker entry for their victims
     - serious
     - Every accepted snoop reserves a forward slot and a tracker entry in
       S1, and a mesh ownership request reserves an entry. S2 releases what
       the outcome does not need. The forward slots are fixed at eight
       (buffer rows 48 to 63)
     - r3_resources
   * - R4
     - A core reset in mid-traffic empties the ingress FIFOs, whose credits
       are never returned, while the adapter keeps its own count. After the
       release the counts disagree, and a completion for a write-back from
       before the reset frees a tracker entry that a new write-back now
       holds
     - serious
     - Link activation on the adapter and both mesh directions, credits
       recounted from zero after link-up, and a reset epoch bit in the
       write-back ``txn_id`` with stale completions dropped and counted
     - core_reset
   * - R5
     - With a toggle handshake in the ring node, a ring reset after an odd
       number of accesses clears the request toggle, and the core side
       repeats the last access with stale words. A core reset alone replays
       an access the other way
     - serious
     - Four-phase level handshake. Each side ignores the other's level
       after its own reset until it has seen it low, and the ring side
       starts an access only while a synchronized core-ready level is high
     - ring_reset, core_reset, registers
   * - R6
     - Two flipped bits in way 2 of set 9 are detected but cannot be
       corrected. The operation is replayed forever and every later access
       to set 9 meets the same-set hazard. A single-bit replay also has no
       S1 slot while snoops arrive every cycle
     - serious
     - A double-bit error is counted, the way is rewritten invalid with good
       check bits, and the operation ends as a miss with ``SNP_RESP_ERR`` for
       a snoop and the loss in LOST_WAY. A corrected operation is replayed
       once, ahead of the arrival, which is retried
     - r6_tag_ecc
   * - R7
     - A local ownership request evicts line L into tracker entry 5 (rows 10
       and 11). A peer snoop for L matches entry 5 before row 11 is written,
       and revision B would send stale data. A completion can also free the
       rows while a matched read is queued
     - serious
     - Each entry has a rows-written bit, revision B answers only complete
       entries and retries the rest, and no entry is freed while a read of
       its rows is queued. All of it is in revision A, since revision B is
       metal-only
     - r7_writeback_phases
   * - R8
     - Beat 0 was registered beside the macros and again in the slice, so
       it reached ``d2d_tx_flit`` in cycle 9, and the spare register kept
       for the spine would have made it 10
     - serious
     - Beat 0 goes from the first macro channel straight into the slice
       output register, and empty ingress FIFOs write through, so beat 0
       leaves in cycle 8
     - snoop_hit; first placement of the slice (data macro to slice output
       register)
   * - R9
     - In a 56 um spine the strip beside a centred 33.25 um beat-queue
       column is 11.4 um, narrower than the 15 um keep-out, and the ends of
       the spine had under 17 um
     - serious
     - The column stands north of centre, and the keep-out sits off centre
       in a 29 um band south of it, beside the adapter
     - first floorplan of the top, checked by the floorplan script
   * - R10
     - The top's own rules call for about 6,600 flops, 2,400 um2 alone as
       scan flops, so 2,400 um2 for the whole top was a third low. The two
       channels between partitions were in the top's core but not in its
       sizing
     - serious
     - The top is sized from its flop count (3,150 um2), the spine widens to
       about 62 um, the channels are left out of the top's utilization and
       take only the ring's registers and repeaters, and the scan chains are
       rebalanced (3 a slice, 7 top, 1 ring)
     - first synthesis and floorplan of the top, utilization
   * - R11
     - Past the keep-out only M5 and M7 run north to south, about 1,390
       usable tracks against 1,536 data bits if the four slice buses and both
       beat streams pass it
     - minor
     - The egress merges the four slice buses north of the keep-out
     - global route of the top, congestion map around the keep-out

Findings of our own
-------------------

We worked concrete cases through the plan and the interface specification,
recounting the area and pin budgets against the floorplan, the snoop-hit
latency, the credit loops and the reservations against the egress storage.
The cases below fail. The fixes are proposals and are not yet in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - Finding
     - Failing case
     - Severity
     - Proposed fix
     - Covered by
   * - O1
     - Snoops to sets 3 and 9 of one slice hit, one cycle apart. The data
       credit lets the second line be read two cycles after the first (read
       in cycles *t* and *t* + 2). The first response holds the slice output
       register in *t* + 1 (header), *t* + 2 (beat 0) and *t* + 3 (beat 1),
       and the second header is loaded at the end of *t* + 2, so it meets the
       first one's beat 1 in *t* + 3. A snoop response is three flits, and
       one line every two cycles needs 1.5 flits per cycle on one port
     - serious
     - A snoop hit takes the adapter output for three cycles, and S2 starts
       its read only when the output is free for all three. Snoop hits then
       go one per three cycles per slice, four times what the adapter port
       takes with four slices. Mesh read hits (two flits on the mesh output)
       keep one line every two cycles
     - r1_back_to_back
   * - O2
     - Snoops to slices 0, 1 and 2 arrive in three consecutive cycles and all
       hit. One cycle later the three slices present beat 1, beat 0 and a
       header at once. The egress merges the slice buses into one 256-bit
       path north of the keep-out and each egress bank takes one write per
       cycle. The top register behind each partition pin holds one flit, and
       ``d2d_out_crd`` covers only slice-initiated messages, so nothing holds
       a snoop response back and two of the three flits are overwritten
     - serious
     - Every flit on a slice's adapter output takes a ``d2d_out_crd``
       credit, snoop responses included, and the top keeps a queue of
       ``SLICE_D2D_CRD`` flits behind each slice's output pins (about 780
       more flops a slice). An idle slice holds all its credits, so the
       snoop-hit latency does not change. The R2 reservation stays as the
       ingress rule
     - r2_snoop_burst
   * - O3
     - After inbound mesh link-up the mesh has granted no outbound data
       credits yet (its grants are its own choice), and slices 0 and 1 hit
       a mesh ``RD_SHARED`` each in the same cycle. Each drives two
       ``COMP_DATA`` flits on its mesh output in consecutive cycles. The top
       can forward none of them and its register behind each pin holds one,
       so beat 1 overwrites beat 0. The slice's mesh output has no credit or
       hold input at all, and two slices meeting on one mesh channel fail
       alike
     - serious
     - Add a credit input to the slice's mesh output, with a queue in the top
       as deep as the credits, as for the adapter output. This changes the
       slice's port list
     - random, workload
   * - O4
     - A peer's ``SNP_SHARED`` misses in slice 2, the local cache answers
       with data in state UD, and the slice allocates the line Owned. It now
       holds the only dirty copy. The system must reset the core domain
       alone and, as the plan requires, flush the Owned lines first. No
       register or message makes a slice write its Owned lines back, and
       the system cannot learn which lines a slice holds, so the dirty data
       is lost at the reset
     - serious
     - A flush command bit in CTRL makes each slice walk its 64 sets and
       write back every Owned line through the eviction path, and a STATUS
       bit rises when no write-back is outstanding. This changes the
       interface specification (section Register ring)
     - core_reset
   * - O5
     - The top's flops, recounted from the fixed port lists and the credits
       that the interface grants: 1,504 port registers, 4 x 1,019 registers
       behind the partition pins (the slice has 1,033 pins, not the planned
       770), 2,048 skid bits, ingress header FIFOs for 12 request, 16 snoop
       and 16 response headers (2,428 bits), and mesh ingress buffers for
       the 28 mesh credits (1,356 bits). That is 11,412 flops, 4,160 um2
       alone as scan flops, and with the plan's other logic about 4,900 um2
       against 3,150 um2. In a 62 um spine the top would be at 81% against
       52%
     - serious
     - Resize before the outline freezes. With the plan's 1.37 allowance
       for tree, repair and spares, 52% needs a spine of about 82 um (die
       382 x 238 um). Driving the inbound slice buses (427 bits) from one
       register set per partition row, instead of one per slice, saves about
       850 flops. The top's seven core chains grow to about 1,600 flops each
     - first synthesis and floorplan of the top, utilization
   * - O6
     - Inside the slice the two data-macro channels are 12 um wide. By the
       plan's own rule rows beside a macro need 14 um to get taps, and with
       a 2 um row halo on each side a channel keeps 8 um of row. The read
       path and write drivers placed there have no tap within 30 um along
       their row and fail the tap rule
     - minor
     - Make each channel 14 um between macro edges, which grows the macro
       row from 90.9 to 94.9 um of the 150 um width, or have the floorplan
       script place taps in the channel rows
     - first floorplan of the slice, checked by the floorplan script
   * - O7
     - Slice 0 allocates a forwarded snoop's line Owned into a full set. The
       victim is read from the data array in cycle *t*, its 512 bits are
       valid only in *t* + 1 and must go to two rows of the single-port
       buffer. In *t* + 1 and *t* + 2 mesh data for another forward slot
       arrives on ``dat_in``, which has no hold and must be written at once.
       The buffer gets two writes in one cycle and one line is lost
     - serious
     - ``dat_in`` writes always take the buffer port. The victim's beats are
       captured in registers (beat 1 already has one in the second channel,
       beat 0 needs 256 flops) and written when the port is free, and no
       further victim read is started while one is held
     - r7_writeback_phases, random

Status of our own findings after the first implementation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 60 32

   * - Finding
     - What the RTL does now
     - Covered by
   * - O1
     - The slice books its output registers, the data array and the buffer
       in a calendar, so a hit starts its read only when all three flits of
       its response have a free cycle on the output
     - back_to_back
   * - O2
     - A slice holds each adapter message until the egress starts it, and
       the egress starts at most one slice a cycle and, in the cycle after a
       start, only a request without data, so at most one header and one
       beat reach the merge in a cycle (case
       S6). Before that change the top held every slice's answers in queues
       and one-beat stages of its own, at the cost of size (O5)
     - snoop_burst, random, slice_rate
   * - O3
     - A slice starts a mesh line or ``RETRY`` only at a start from the
       top, as for its adapter output (case S6). The top gives a line start
       only with an entry of its four-line queue held for it, and a
       ``RETRY`` start only with an entry of its ``RETRY`` queue held, so no
       flit is overwritten. Mesh reads enter a slice against its request
       credits alone. The slice has the pins ``mesh_out_waiting`` and
       ``mesh_out_start`` for this
     - transactions, random, mesh_request_rate
   * - O4
     - Not fixed. The interface specification lists it as an open point
     - none
   * - O5
     - Confirmed and worse. The first synthesis of the top gave 60,148 cells
       and 20,432 registers, four times the plan, mostly in the egress
       answer queues and beat stages, the mesh-side queues and the ingress
       header FIFOs. The spine grew from 62 to 160 um (die 460 x 238 um).
       A credit or start permission on the slice's two outputs would remove
       most of the staging. With clock gates the top synthesized to 47,582
       cells, and the outline was frozen from that layout with a spine of
       142.02 um. After freeze the start permission (case S6) took the top
       to 34,374 cells, buffers and ties aside, within the 45,000 that
       sign-off allows
     - runs bridge-spine62, bridge-spine160-d, bridge-route-9 and
       bridge-route-17
   * - O6
     - The channels stay 12 um. The placement check of the slice's whole
       sign-off passed with the kit's 30 um tap rule
     - run slice-signoff-1
   * - O7
     - The slice stages mesh data beats in a three-beat queue in front of
       the buffer, and the buffer's calendar keeps victim reads off cycles
       when that queue cannot drain
     - random, resources

Findings of the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - The home sends ``COMP_DATA`` for a line to a requester on this die and
       then a ``SNP_UNIQUE`` for the same line. The snoop reaches the mesh
       first, finds no copy, and the data arrives after it, so the line has
       two copies beside a writable one. A read hit that a slice serves can
       be overtaken the same way
     - serious
     - A completion acknowledgement passed through the bridge both ways, and
       the slices' read hits held in the same-set hazard until acknowledged.
       Not in revision A; listed as an open point of the interface
     - the message model
   * - M2
     - Revision B change (a) needs the match of a write-back with complete
       rows and the matched entry's index, which revision A does not use
     - serious
     - Measured at about 85 gates at the first synthesis, and at least 59
       spare cells in the smallest version, against the 30 allowed, so the
       change is not built. Building the logic into revision A would leave
       cells without a function there
     - the revision B patch's synthesis, run ``slice-eco-a-1``

Second review of the plan
~~~~~~~~~~~~~~~~~~~~~~~~~

Six more cases were raised against the plan. Each got a directed run of the
bench, which was run on the RTL before any change; the run names the case.

.. list-table::
   :header-rows: 1
   :widths: 5 45 30 20

   * - Case
     - Failing case in the plan
     - Outcome in the RTL
     - Covered by
   * - S1
     - An evicted Owned line waits in a tracker entry for egress credits,
       and a mesh read of it misses, is forwarded to the home and overtakes
       the write-back, so the home returns stale data
     - Already handled. Every mesh request is matched against the
       tracker's line addresses, from the eviction until ``COMP_WB``, and
       gets ``RETRY`` (interface specification, Mesh requests)
     - wb_overtake
   * - S2
     - Snoops sent on shared credits have no reserved egress room, so a
       stalled adapter lets snoop hits overrun the egress banks
     - Already handled. A snoop leaves the ingress queue, and its credit of
       either pool is freed, only while its slice has fewer than nine
       answers open, and the egress keeps room for nine answers a slice
     - snoop_shared_credits
   * - S3
     - Data beats of all channels share one queue, so a blocked write-back
       ahead of a response deadlocks both dies
     - Already handled. Egress beats wait in rows of their own message's
       slot and a message leaves as soon as its own credits allow; at the
       ingress the write-back's header and its beats are queued apart
     - response_drain
   * - S4
     - A core reset during a register access leaves the ring handshake
       stuck
     - Fixed. The ring side already gave up with status 1 when core-ready
       fell, but a core reset just after the acknowledge rose cleared the
       answer registers before the ring side took them, and the frame came
       back with status 0 and data 0. The answer registers now keep their
       value through a core reset
     - ring_core_reset
   * - S5
     - After a core reset, a local cache's old answer to a forwarded snoop
       is taken as the answer for a new snoop on the same forward slot
     - Fixed. The reset epoch is now five bits and stands in bits 11:7 of
       both kinds of slice transaction identifier, and an answer with
       another epoch is dropped. An answer held over exactly 32 core resets
       would still match, and the interface specification lists the mesh's
       obligation
     - stale_snoop_answer
   * - S6
     - Header, beat 0 and beat 1 share the slice's one output register, so a
       slice returns one line every three cycles, not two
     - Fixed. The slice has header pins beside its beat pins and starts an
       adapter message only in a cycle that the egress permits, with a
       start bit for each channel (interface specification, section Slice
       adapter output). The egress permits one slice a cycle and never two
       cycles in a row, so the four slice buses merge into one and the
       per-slice answer queues, request queues and beat stages are gone.
       The top synthesizes to 34,993 cells, buffers and ties aside, against
       47,582 before, and the slice to 19,797 against 19,718. A slice sends
       the first eight lines of a snoop-hit burst in 16 cycles on its beat
       pins, counted on ``d2d_out_valid``
     - slice_rate, snoop_burst, workload
   * - V1
     - A snoop hit takes 11 cycles from its header to beat 0 when its early
       start goes elsewhere. A ``SNP_SHARED`` that misses in one slice gets
       the early start of its cycle, which masks the start of the next
       cycle, so a ``SNP_SHARED`` that hits in another slice one cycle later
       has none. A ``RD_SHARED`` that misses in one slice and goes to the
       home die takes the start in the same way, or a second start that
       only the slice's stale waiting bit asked for. The hit then waits in
       its hit queue until its own waiting bit has crossed both registers
     - Serious, fixed. The egress keeps a snoop without a response start
       as a want for two more cycles and ranks these snoops first. A
       waiting bit two or three cycles after a start for its own slice and
       channel comes last, and a waiting bit passed over for a snoop comes
       first at the next start. Both cases take 8 cycles and an uncontended
       hit still takes 7. The top synthesizes to 34,374 cells, buffers and
       ties aside
     - miss_then_hit, request_then_hit
   * - W1
     - A forwarded ``RD_SHARED`` waits for a start, then a ``SNP_SHARED``
       misses in a second slice and one cycle later a ``SNP_SHARED`` hits in
       a third. The miss takes the early start, the passed-over request
       takes the next one in the hit's last early cycle, and a start that
       only the request's stale waiting bit asked for masks the cycle in
       which the hit's own waiting bit arrives. The hit's beat 0 comes 12
       cycles after its header, where the egress before the change gave 10
     - Fixed. A snoop one or two cycles old now ranks above a waiting bit
       that snoops passed over once, and below one passed over twice, so
       the slices' own messages still get one start in three under a
       stream of snoops. No start goes to a stale waiting bit in the cycle
       after a snoop's early want ended without a start. The case takes 9
       cycles. With the fixes of W2 and W4 the top synthesizes to 35,071
       cells against 34,384 before, counted alike
     - read_miss_snoop_miss_hit (9 cycles)
   * - W2
     - A mesh ``RD_SHARED`` hit in a slice takes the data array in the
       cycle in which a ``SNP_SHARED`` hit of the same slice uses its early
       start, so the start lapses and clears the snoop's early want. The
       snoop hit waits for its own waiting bit and takes 11 cycles, where
       the array was free for it two cycles sooner (9 before the change)
     - Fixed. A slice raises its response waiting bit in the cycle after a
       snoop reaches its pins behind a job in its hit queue or a request in
       its second stage. The egress takes that bit, two cycles after it gave
       the slice a snoop's start, as a snoop's want of the first rank, so the
       snoop starts two cycles after its lapsed start. The case takes 9
       cycles. The slice synthesizes to 20,226 cells against 19,802 before,
       counted alike
     - hit_behind_read_hit (9 cycles)
   * - W3
     - A snoop miss in one slice, then two snoop hits to another slice in
       the next two cycles. The first hit's start clears the second hit's
       early want, so the second takes 10 cycles (9 before the change)
     - Open, 10 cycles, which the adapter port sets. The first hit takes 8
       cycles behind the miss, and its three flits hold the port, so the
       second hit's beat 0 leaves at least three cycles later. A start for
       each snoop was tried and gave 11 cycles, because the second header
       then arrives while the port is busy and its line must pass through
       the line store. For the same reason a snoop behind a snoop in the
       slice's second stage does not ask for the later start of W2
     - two_hits_one_slice (fails, 10 cycles)
   * - W4
     - The permit arbiter has one round-robin pointer over the three ranks,
       so after a snoop's permit among slices 4 to 7 the pointer wraps, and
       among request waiting bits the lowest slice always wins. With a
       snoop every four cycles slice 0 takes every request start and slice
       3 none, until slice 0's requests run out
     - Fixed. Snoops and waiting bits have an arbiter each, and a snoop's
       permit no longer moves the waiting bits' pointer
     - none in the bench

With the permits, R2 holds in another way. The slice keeps an answer's line
in its data array or buffer until the egress starts it, and the crossbar
passes a snoop to its slice, which returns the snoop's credit, only while the
slice has fewer than nine snoops open and is not holding answers that the
egress fails to start at the full rate. In the snoop burst run the port
carries 1.000 flits a cycle after the release, 190 snoops are answered and
6 are retried, against 0.991, 190 and 3 on the old egress. After the fixes
of W1, W2 and W4 the figures are 1.000, 184 and 1. The egress keeps no
stage that a backlog could overrun. Every slice beat arrives in a cycle
that a permit fixed, and a line that cannot have its pair of bank cycles is
written one cycle late. Assertions report two slice headers or beats in one
cycle, two late lines, and a read and a write of one bank in one cycle.

The permits have two costs that no run fails on. A start that the slice
cannot use lapses (a third of them in the snoop burst run, a tenth in the
workload, counted before the fix of V1 and not since). The later starts that
V1 adds for snoops lapse too when the snoop misses. A mesh read hit in a
slice's hit queue waits behind a snoop hit that waits for its start, so the
workload run completes 191 mesh read hits where the old egress completed
349, at the same 27.21 GB/s on the port.

The runs of W1 to W3 hold a hit to 9 cycles with other traffic, which the
specification does not ask. The run of W3 stays in the bench as a listed
miss at 10 cycles.

Checked and found sound
~~~~~~~~~~~~~~~~~~~~~~~

* **Snoop-hit latency.** Counted with one rule (each cycle names the
  register holding the flit, and the egress port register drives
  ``d2d_tx_flit``), the header leaves in cycle 7, beat 0 in cycle 8 and beat
  1 in cycle 9, with one cycle spare against the limit of 9. The count needs
  the ingress FIFO write-through and the slice's own S1 register, and the
  plan has both.
* **Ingress credit loops.** From a flit on ``d2d_rx_flit`` to the adapter
  holding its credit again takes 3 to 4 cycles in the bridge plus the
  adapter's own delay *a*. A channel can use its pool and the 8 shared
  credits (12 request, 16 snoop, 16 response), so one flit per cycle holds
  for *a* up to 8.
* **Mesh data credits.** A data response is two mesh flits and three adapter
  flits, so the adapter port saturates at 2/3 of a mesh data flit per cycle.
  Eight credits carry that rate for a mesh loop of up to 12 cycles. With 4
  mesh snoop credits a stream of mesh snoops alone cannot fill the adapter
  port, which no requirement asks for.
* **Egress storage.** The plan's split keeps 32 beats for slice-initiated
  messages (4 slices x 4 messages x 2 beats) and 8 for mesh data, and
  leaves 88 beats, 44 responses, for snoop reservations. Forwarded snoops
  can hold at most 32 of them (8 forward slots a slice) while they wait for
  the mesh. Sustained snoop hits need about 4 (one response every three
  cycles over a loop of about 12 cycles), so the reservation does not limit
  the adapter port.
* **Slice tables.** At 24 tracker entries the write-back rows end at row 47
  and the forward slots use rows 48 to 63. Five entry bits in ``txn_id``
  cover 24 entries.
* **Slice area and pins.** The macros are 8,110 um2 (16.72 x 84, 8.36 x 28
  and 33.25 x 46.8 um). 53% of the 9,140 um2 left gives 1.27 times the
  planned cell area. The 1,033 slice pins use 49% of the 2,096 slots on M4
  and M6.
* **North edge.** The 942 mesh pins use 47% of the 1,990 slots on M3, M5
  and M7 in 62 um. M5 and M7 alone (1,129) would leave too little, so M3 is
  needed, as planned.
* **Spine height.** The beat-queue column (187.2 um) and the two bands (12
  and 29 um) leave 9.8 um of the 238 um for halos. The keep-out fits the
  south band with 14 um to spare and lies below 79 um.
* **Strips beside the column.** At 62 um the strips are 14.4 um, 0.4 um over
  the tap rule, so the column must stay centred across the spine. O5 widens
  the spine and the margin with it.
* **Epoch.** A ring reset alone must not clear the write-back epoch, or a
  later core reset could bring back the epoch of a write-back still in
  flight. The plan keeps the epoch in the core domain, in flops without a
  reset that count at every core reset, so a reset of both domains moves
  it too.
* **Power.** The 1.25% and 1.25% IR split adds to the 2.5% limit. Macro power
  is 19 mW a slice and 12 mW at the top.
* **Throughput.** 32 bytes x 850 MHz = 27.2 GB/s each way, and the four data
  arrays can supply six times the lines the adapter port takes.
