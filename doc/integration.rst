Integration notes
=================

The bridge is delivered as one hardened block, ``opc_bridge``, with its four
slice partitions inside. It is placed between the die-to-die adapter, which
abuts its south edge, and a mesh stop to the north. These notes list what
the chip needs to place it, clock it and connect it. The behaviour at the
ports, the credit counts and the register map are fixed by the interface
specification and are not repeated here.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 426.036 x 238.14 um, frozen at RTL freeze
   * - Orientation
     - R0, adapter pins on the south edge
   * - Routing layers used
     - M1 to M7. Chip wiring over the block stays on M8 and above
   * - Supply pins
     - the block's M7 straps (``VDD``, ``VSS``), running north to south over
       the whole block
   * - Keep-out
     - 15 x 15 um, from (264.028, 10.125) to (279.028, 25.125) um, off
       centre in the lower third of the spine, beside the adapter. No cells
       and no routing on M1 to M4 inside it

The keep-out is kept for the package power manager's thermal and process
monitor, which must sit beside the PHY. The chip places the monitor there and
routes it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - External delay
     - Driver and load
   * - South
     - ``d2d_tx_*``, ``d2d_rx_*``, ``d2d_link_active``,
       ``d2d_peer_active``
     - 470 ps, abutted
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - South
     - ``core_clk``, ``core_rst_n``
     -
     -
   * - South
     - ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - 4 ns in ``shift``
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - North
     - ``mesh_rx*``, ``mesh_tx*``
     - 590 ps
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - West
     - ``ring_in_valid``, ``ring_in_data``, ``ring_clk``, ``ring_rst_n``
     - 4.5 ns
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - East
     - ``ring_out_valid``, ``ring_out_data``
     - 4.5 ns
     - ``BUFx2_ASAP7_75t_R``, 10 fF

External delays count from the mean clock arrival at the block's registers.
Every ``d2d_``, ``mesh_`` and ``ring_`` port is registered directly behind
its pin, so the chip sees no combinational path through the block.

Power
-----

The static IR drop limit of 2.5% per rail is used inside the block, measured
from its M7 straps. The drops of the two levels add, so each partition is
held to 1.25% from its M6 straps and the top to 1.25% from the M7 straps.
The chip's own grid down to the M7 straps is outside this budget and must be
budgeted by the chip. Macro power for this analysis is 3 mW per
``fakeram_256x128`` or ``fakeram7_64x256`` and 1 mW per
``fakeregfile_64x64``, 88 mW for the block's 40 macros.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Provide
   * - ``core_clk``
     - 850 MHz in functional mode, 100 MHz in scan shift
   * - ``ring_clk``
     - 100 MHz in both modes, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - active low, may be asserted at any time without regard to
       ``core_clk``
   * - ``ring_rst_n``
     - active low, may be asserted at any time without regard to
       ``ring_clk``
   * - ``scan_en``
     - 0 in functional mode, 1 in scan shift

* Each reset is released inside the block by a synchronizer in its own
  domain, so its release needs no timing at the chip level. The clock must
  run after the release, because the release takes two edges in the
  synchronizer and, for the slices, one more in the registered copy.
* The two resets may be asserted alone or together. What each does is fixed
  by the interface specification (section Resets).
* A core reset released for fewer than two ``core_clk`` cycles before it is
  asserted again is taken with the next as one reset, and the reset epoch
  counts one.
* Scan shift runs both clocks at 100 MHz with ``scan_en`` high. Each of the
  20 chains is about 700 flops long in the first cut.

Adapter
-------

The adapter must keep the rules of the interface specification (section
Link state and credits). The points that the chip's adapter configuration
must check are:

* Flits are sent and accepted only while ``d2d_link_active`` and
  ``d2d_peer_active`` are both high. When either falls, both sides count zero
  credits and discard what is in flight, every flit of a data message that
  the drop cuts included.
* The adapter starts a message only when it holds credits for all its flits,
  and sends the header and the two beats of a data message in consecutive
  cycles.
* The adapter grants the bridge at least 3 credits for requests and 3 for
  responses, each counting the channel's pool and the shared pool
  together. Revision B needs at least 3 request credits or 6 request and
  shared credits together, and a snoop credit or 4 shared credits.
* Virtual channel 3 is not used, and header bits 78 to 255 are sent as 0.
* The bridge returns snoop credits later than others, because a snoop
  credit comes back only with room for its response. The adapter must not
  wait for snoop credits before sending responses.
* The adapter returns response credits without waiting for any request of
  the bridge.
* The adapter's next revision expects responses always to drain, which
  revision B of the bridge provides.

Mesh
----

* Each direction of the mesh link is up only while its activation request
  and acknowledge are both high. The bridge raises its side only when it is
  out of reset and every slice has initialized its tags, and drops it within
  three cycles of ``core_rst_n`` falling.
* Link credits are granted one per cycle and channel, only while the
  direction is up. A mesh data line needs two data credits before its first
  beat, and the two beats go in consecutive cycles. A line that a drop of
  the inbound link cuts is discarded.
* Mesh agents use node identifiers 00 to 7B. Identifiers 7C to 7F belong to
  the four slices, and the mesh must route responses and data for them to
  the bridge, also when ``tgt_die`` is another die: the home's ``COMP_WB``
  for a peer die's write-back carries the peer slice's node, and the bridge
  passes it to the adapter.
* The bridge takes one mesh request per cycle while the target slice's
  request queue has room. A slice returns a read hit's line every two
  cycles, reads that miss reach the home die at up to one per cycle, also
  from a single slice, and ``RETRY`` answers to mesh
  requesters leave at up to one per cycle, in turns with the responses
  that pass through from the adapter.

Register ring
-------------

The bridge is one node of the ring, entered from the west and left to the
east. The ring controller must send one frame at a time and wait for it to
come back before sending the next, because a node holds a frame while its
access crosses into ``core_clk``. An access sent while the core is in reset
or initializing comes back with status 1 and must be repeated later.

Core reset
----------

A core reset alone clears the slices, and the Owned lines in them are lost.
The system must therefore flush the Owned lines before asserting
``core_rst_n`` alone. Note that the bridge offers no flush command at this
point of the design. A line can only be moved out of a slice by a peer's
snoop or by a local ownership request for that line, and the registers do
not list which lines a slice holds. The design review records this as an
open fault. Until a flush is added, a core reset alone loses the dirty data
of every Owned line.

After the release the bridge keeps both links down for the 64 cycles of tag
initialization and then raises them. Messages that were queued across the
reset are discarded. Home completions for write-backs sent before it are
dropped and counted in CNT_STALE, and mesh answers to snoops forwarded
before it are dropped. This holds whether ``ring_rst_n`` is asserted with
``core_rst_n`` or not, as in a die reset, unless a multiple of 32 core
resets lies between a message and its answer.

Hand-off views
--------------

Every view is rebuilt by make from a clean checkout into the build folder,
for each level and each revision. ``make handoff`` gathers revision A's in
``build/handoff/A``, one folder a level, with a list of their checksums,
and ``make handoff HANDOFF_REVISION=B`` gathers revision B's in
``build/handoff/B``. Revision B's slice files are revision A's, and of the
top's, the LEF abstract and the SDC are the same in both revisions.
The flow runs at a fixed thread count and the GDS carries no time stamps,
so two builds from empty folders give the same checksums for every file
of both revisions (``make-signoff-4``). Nothing listed here is committed.

.. list-table::
   :header-rows: 1

   * - View
     - ``opc_slice``
     - ``opc_bridge``
     - Corners or modes
   * - GDS
     - yes
     - yes, merged with the slices and macros
     -
   * - LEF abstract
     - yes
     - yes
     -
   * - Liberty timing model
     - yes
     - yes
     - SS, TT and FF, one file each
   * - Gate-level netlist
     - yes
     - yes, slices as instances
     -
   * - SPEF
     - yes
     - yes, the slices' nets left out
     - one extraction, with one set of RC rules for every corner
   * - SDC
     - yes
     - yes
     - ``func`` and ``shift``

Timing models are written one corner per session from an SDC without a
driving cell on the clock port, so that the clock port's driver is not
counted into every arc. With the hand-off comes a spare-cell map of each
level and revision, showing where the spares are and which ones each change
of revision B uses. A spare counts as used when its output reaches logic
through any buffers and inverters, and not when it drives only the next
scan input or a scan output.

Revision B
----------

Revision B is a metal-only change of revision A. The front-end layers, V0
and M1 are identical, no cell is added, moved or resized, and the outline,
pins, supply pins and LEF abstract are the same. The chip can therefore swap
the revision B views in without a change to its floorplan. The Liberty
models and SPEF of revision B differ slightly, so chip timing must be rerun
with them.

Two behaviours change at the ports:

* **Change a (slice).** A snoop whose line matches a write-back still
  waiting for ``COMP_WB`` is answered with ``SNP_RESP_DATA`` in state SC from
  the write-back's data, once both beats are buffered, instead of
  ``RETRY``. The write-back stays in flight. The home agent must accept this
  order, and its protocol approval is due with the next stepping.
* **Change b (top).** A request or snoop takes a shared adapter credit only
  while at least four shared credits are held before taking it, so that
  responses always drain.

Change a needs more spare cells than a metal change may take and is not
built (revision B notes). The top's revision B is built on revision A's
slice views, so the slice still retries such a snoop.

Each revision has its own sign-off configuration with the same limits, and
revision B is also checked for equivalence with its own RTL. The state of
each revision's sign-off is given in the project README, not here.
