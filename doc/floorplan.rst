Floorplan notes
===============

These notes derive the outline of both levels, the channels, the pin slots
and the power grid, and record where the placed layouts stand against them.
The flow's settings carry every number below, one file a level, grouped by
stage. Figures from placement name their run (see the run table).

Slice
-----

Outline
~~~~~~~

The slice is 142.008 x 115 um in its R0 view, with the spine to the east.

* The data macros (``fakeram_256x128``, 16.72 x 84 um) set the height. Rows
  beside a macro need at least 14 um to get taps, so the slice is at least
  98 um tall. At 115 um the strip above the data macros has 30.75 um of full
  rows, which takes the tracker and the pipeline control.
* The core ends 1.5 um short of the east edge, so that the M6 straps stop
  before the partition pins. The top 0.25 um is what is left over from whole
  rows (425 rows of 0.27 um). Macros sit flush with the west and south core
  edges, so no row piece shorter than a macro's halo is left there.
* The width was fixed at RTL freeze from the measured area. On the first
  outline (150 um wide) the routed slice had 3,746 um2 of cells over
  8,060 um2 of rows, 46.5% (``slice-route-9``). At 53% those cells need
  7,068 um2 of rows, 992 um2 less, which is 8.6 um of the 114.75 um core
  height. We take a core of 2,602 whole sites (140.508 um), so the slice is
  142.008 um wide and has 7,143 um2 of rows.
* The 8 um come out of the strip between the buffer and tag macros and the
  pin edge, which is 7.26 um wide beside the buffer and 9.57 um beside the
  tags. We compared four ways at global route (``slice-outline``). Moving
  the buffer 4 um and the tags 3 to 4 um west as well put 2,625 routing
  tracks over 115% of their capacity, with the worst spot in front of the
  buffer's pins, and 2 um west gave 1,629. Leaving every macro where it was
  gave 1,196, fewer than the 1,599 of the wider slice, so the macros stay.
  A slice 107 um tall instead failed global route (GRT-0232).

.. list-table:: Macro placement (R0 view)
   :header-rows: 1

   * - Macro
     - Master
     - Lower left (um)
     - Orientation
     - Pins face
   * - ``D0``
     - ``fakeram_256x128``
     - 0, 0
     - MY
     - first channel
   * - ``D1``
     - ``fakeram_256x128``
     - 28.72, 0
     - R0
     - first channel
   * - ``D2``
     - ``fakeram_256x128``
     - 45.44, 0
     - MY
     - second channel
   * - ``D3``
     - ``fakeram_256x128``
     - 74.16, 0
     - R0
     - second channel
   * - tags 0 and 1
     - ``fakeregfile_64x64``
     - 104.22, 0 and 104.22, 28.128
     - R0
     - west, the S1 and S2 logic
   * - tags 2 and 3
     - ``fakeregfile_64x64``
     - 122.58, 0 and 122.58, 28.128
     - R0
     - west, the S1 and S2 logic
   * - buffer
     - ``fakeram7_64x256``
     - 100, 67.92
     - R0
     - west, the tracker

The flow finds the macros by master and orders each kind by the first index
in its instance name, so ``D0`` is ``g_data[0]``, which holds bits 127:0 of a
line, and the first channel serves beat 0.

Every SRAM pin is an M4 rectangle on the macro's west edge, and the router
can enter it only if it lies on an M4 track (every 0.048 um from 0.012 um).
The flow therefore moves each SRAM up to the next multiple of 0.048 um, or
down where that would leave the core. The buffer, flush with the north core
edge at 67.95 um, goes down to 67.92 um. The upper tag of each column stands
0.096 um above the lower one before the move and lands at 28.128 um, because
a gap under the M4 spacing between the two macros' obstructions breaks the
rule (runs ``slice-route-0`` and ``slice-route-2``).

Channels
~~~~~~~~

* Each data channel is 12 um wide. After the two halos it keeps 9.84 um of
  rows for the read multiplexers and write drivers of its pair. Its
  vertical capacity is 333 tracks on M3 and 250 on M5, against the 2 x 128
  read bits and 2 x 128 write bits that reach the facing pins on M4.
* Read data leaves the channel eastward over the macros on M6, since the
  macros block M1 to M4. M6 has 1,312 tracks over the 84 um height, and the
  straps take about 15% of them.
* Between the two tag columns there are 10 um for the pins of the eastern
  column. The strip between the tag columns and the buffer (56 to 67.95 um)
  is 11.95 um tall. Its rows get taps because the tap cells also serve as
  end caps at both ends of every row piece.
* East of the tag columns and the buffer a strip of 15 to 17 um holds the
  registers behind the partition pins.
* Over the data macros only M5 and M6 are free, so every net between the
  channels and the logic to the east (beat 0, beat 1, the write data and
  the addresses, about 1,040 nets over ``D3``) crosses on M6, against about
  1,120 free M6 tracks over the 84 um. Trial global routes of the placed
  slice had no overflow, but a quarter of the slice asked for more than
  detailed routing can fill: up to 132% over the east edge of ``D3`` in
  ``slice-place-3`` and 145% at the west pins of the buffer in
  ``slice-place-4``. This is the first thing to watch when the slice is
  routed.

* The buffer's 523 pins stand on its west edge less than 0.1 um apart. A
  strip 4 um wide in front of them is a soft placement blockage, so that
  global placement leaves room there for the wires into the pins.

Pin slots
~~~~~~~~~

Every partition pin is on the east edge, on M4 and M6, at least two tracks
apart. The edge is 115 um long.

.. list-table::
   :header-rows: 1

   * - Layer
     - Track pitch (um)
     - Pin pitch (um)
     - Slots
   * - M4
     - 0.048
     - 0.096
     - 1,198
   * - M6
     - 0.064
     - 0.128
     - 898
   * - Total
     -
     -
     - 2,096

The slice has 1,119 pins, so 53% of the slots are used. The pins are placed
in groups by channel, from south to north: adapter output, snoops, mesh
requests, configuration, clock, reset and scan, responses, data in, mesh
output. Each bus is in bit order.

Top
---

Outline
~~~~~~~

``u_slice0`` (south) and ``u_slice1`` (north) form the left column in R0,
``u_slice2`` and ``u_slice3`` the right column in MY. The partitions reach the
die edges. The die is 2 x 142.008 um plus the spine wide and 2 x 115 + 8.14 =
238.14 um tall (882 whole rows). The channel between the two partitions of a
column is 8.14 um, within the 10 um limit.

The spine was planned at 62 um for a top of 15,000 cells and 3,150 um2. The
first synthesis of the top gave 69,773 cells and 21,926 registers, about
11,000 um2 of cells before the scan swap. A 62 um spine has 7,258 um2 of
rows beside taps, macros and the keep-out, so global placement stopped at
203% of the rows (run ``bridge-spine62``). Until RTL freeze the spine was
160.002 um wide, sized from a placed top of 14,873 um2 (``bridge-spine140``)
with 5% for the clock tree at 52%.

At RTL freeze the spine was sized again from the routed top:

* The routed top had 13,452 um2 of cells, scan flops, taps, spares, tree
  and repair buffers included, over 30,597 um2 of rows, 44.0%
  (``bridge-route-14``).
* At 52% those cells need 25,869 um2 of rows. Each micron of spine width
  adds 238 um2 of rows, so the spine must be 140.2 um wide. We take
  142.02 um (2,630 sites), which leaves about 1% for the cells that the
  tree and repair add on the new outline.

The die is then 426.036 x 238.14 um. The partitions' pins on M4 and M6
meet the top's tracks only where a partition's y is a whole number of both
pitches (0.192 um), so the north partitions stand at y = 123.072 um, 0.068 um
lower than the channel alone would put them, and the channels are
8.072 um wide. At freeze most of the top's registers were in the egress
collection of the slice outputs (7,084), the mesh transmit buffers (about
4,600) and the ingress FIFOs (about 3,800), against about 6,600 in the
plan. The start permission that came after freeze (case S6 of the design
review) removed most of the egress collection, and the top now synthesizes
to 34,374 cells with about 15,600 registers in the same outline.

The spine in numbers (origin at the die's lower left, spine from 142.008 to
284.028 um):

* The beat-queue column is centred in the spine (196.393 to 229.643 um). The
  flow orders the four macros by the first index in their names and turns
  them R0 and MY in turn from the north, so that each strip beside the
  column takes two banks' pins. The column ends 11.96 um below the north
  edge, for the mesh port registers, and its south end is at 35.09 um,
  which leaves that band for the adapter logic.
* The queues stand 1.296 um apart (27 M4 pitches), which their halos cover,
  so no row is left between them. Where they abutted, the lowest pins of
  each queue lay one M4 track above the obstruction of the queue below, and
  both failing places of the router's last rounds were at those corners
  (``bridge-route-3``).
* The strips beside the column are (142.02 - 33.25) / 2 = 54.4 um wide.
* The monitor keep-out is 15 x 15 um, from 264.028 to 279.028 um across
  (5 um west of the right column) and from 10.125 to 25.125 um up, so in the
  spine's lower third and off its centre, with its edges between rails. It
  is a placement blockage and a routing obstruction on M1 to M4, and the
  rows under it are cut, so that no tap lands there.
* Global placement keeps out of a 3 um strip of the spine along each
  partition edge, where every partition pin turns from M4 or M6 onto a
  vertical layer, and out of a 4 um strip in front of each beat queue's
  pins. Without them the first route of the top left 1,300 violations in
  those two places (``bridge-route-1``).
* The M7 strap pairs (10.8 um pitch) stand clear of those strips. On the
  frozen outline the stock offset put a pair on the left partitions' pin
  edge and another on the west pins of the beat queues, and the router left
  123 violations there (``bridge-route-15``). At an offset of 7.48 um the
  nearest pairs are 2.6 um from the partition edges and 0.4 um outside the
  queues' strips.
* Each channel between partitions is an exclusive region. The left one
  holds the ``ring_in`` port registers and the right one the ``ring_out``
  port registers (17 each), and both keep every other cell out. Buffers
  that repair adds later join no region.

Pin slots
~~~~~~~~~

The adapter, clock, reset and scan pins are on the south edge of the spine,
the mesh pins on its north edge, both on M3, M5 and M7. The ring enters on
the west edge in the left channel and leaves on the east edge in the right
channel, on M4 and M6.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pin pitch (um)
     - Slots in 62 um
     - Slots in 160 um
   * - M3
     - 0.072
     - 861
     - 2,222
   * - M5
     - 0.096
     - 646
     - 1,666
   * - M7
     - 0.128
     - 484
     - 1,250
   * - Total
     -
     - 1,991
     - 5,138

The north edge takes 942 mesh pins and the south edge 571.

The M5 and M7 straps of the grid run to the north and south die edges, and
the pins are placed before the grid. Pin placement therefore keeps every
strap pair, with 0.15 um on each side, free of pins along both edges. This
leaves out about a fifth of the slots. Without it, 68 of the 502 violations
left in ``bridge-route-3`` were mesh and adapter pins on or beside a strap.

Utilization
-----------

Utilization is measured by the floorplan check as the plan defines it: cell
area (taps, buffers and spares included, fill and decap left out) over the
core less the macros, their halos, the keep-out and, at the top, the two
channels. Overlapping halos are counted once.

.. list-table::
   :header-rows: 1

   * - Level
     - Target
     - Rows (um2)
     - Cells after placement (um2)
     - Cells after routing (um2)
     - Utilization after routing
     - Run
   * - slice
     - 53%
     - 7,143
     - 3,558
     - 3,722
     - 52.1%
     - ``slice-route-11``
   * - top
     - 52%
     - 26,314
     - 11,936
     - 13,649
     - 51.9%
     - ``bridge-route-17``
   * - slice, after the start permission
     - 53%
     - 7,143
     - 3,597
     - 3,687
     - 51.6%
     - ``slice-route-12``
   * - top, after the start permission
     - 52%
     - 26,314
     - 9,312
     - 10,429
     - 39.6%
     - ``bridge-route-18``

The first two rows are the layouts of the frozen RTL, from which the
outline was checked. The tree, hold repair and the routed repairs add 3 to
5% of cell area at the slice and 12 to 14% at the top. The start
permission after freeze took most of the egress staging out of the top, so
the frozen spine now has room to spare.

Power grid
----------

Both levels use M1 and M2 rails under every row (0.018 um wide, every
0.54 um for each net) and M5 and M6 straps (M5 0.12 um wide, M6 0.288 um
wide), a VDD and a VSS strap in every 10.8 um in the top. In the slice the M5
straps come in every 5.4 um and the M6 straps in every 10.8 um. Over the
macros M6 is the only free layer that runs east to west, and at 5.4 um its
straps took about one track in five from the buses between the data
channels and the pin edge, which left the first route with 748 violations
(``slice-route-1``). The M5 straps run over the macros, so that the grid of
each SRAM (halo 1.08 by 0.54 um) reaches its M4 supply pins through V4. The
slice's supply pins are its M6 straps.

Each tag takes its supply over M4 stripes that run across its 8.36 um
width, which the core's M5 straps cross only once or twice. With the M6
straps at 10.8 um the tags dropped 1.52% (VDD) and 1.58% (VSS) at
sign-off, against 1.25% for a partition, while the worst logic cell dropped
0.65% (``slice-signoff-1``). The tags therefore have a macro grid of their
own, with M5 straps every 1.8 um over them and their halos.

At the top, M7 straps 0.544 um wide run over the whole die, a pair in every
10.8 um, and connect to the partitions' M6 straps wherever they cross, with
V6 cuts at a pitch of 0.34 by 0.08 um to keep the cuts apart. The top's own
M5 and M6 straps stop at the partitions. The top's supply pins are the M7
straps.

The pitch comes from the drop budget. A partition may drop 1.25% of 0.7 V,
8.75 mV. Its macros take 19 mW (4 x 3 + 4 x 1 + 3), and we take as much
again for the logic, so about 55 mA over 142 x 115 um. With M7 feeds every
10.8 um, no point of an M6 strap is more than 5.4 um from a feed, and each
of the 11 strap pairs carries about 55 mA / 11 = 5 mA. At the kit's M6 sheet
resistance this drops about 1 mV along a strap, so the M5 straps, the
rails and the vias take most of the budget. Sign-off's IR check is the
measure. It found 57 mW for the slice's workload and the drop given above,
which the tags' own grid is meant to bring under the limit.

Scan
----

Plain ``DFFHQN`` flops are swapped for the ``SDFH`` of the same drive and
threshold after the floorplan. ``SDFH`` has ``QN`` only, like ``DFFHQN``, so
the logic keeps its polarity, but every flop inverts the shifted data. A
chain of odd length therefore ends in an inverter and one of even length in
a buffer, so that what leaves a chain equals what entered it. That cell
stands beside the ``scan_out`` pin and drives it.

Chains are stitched by location after global placement, the spare flops
included: the flops are cut into columns of equal count and each column is
walked in 5.4 um bands that turn at each end. No chain ends on a
synchronizer's first stage. The reset synchronizers use
``DFFASRHQN`` and stay out of the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Ports
     - Flops
   * - 0 to 2
     - slice
     - ``scan_in[2:0]``, ``scan_out[2:0]``
     - 1,580 to 1,581 each, spares included (``slice-place-4``)
   * - 0 to 11
     - top
     - ``scan_in[k]`` to ``u_slice(k/3)`` chain ``k mod 3``, to ``scan_out[k]``
     - as in the slice
   * - 12 to 18
     - top
     - ``core_clk`` flops of the top
     - 2,960 to 2,963 each (``bridge-spine160-d``)
   * - 19
     - top
     - ``ring_clk`` flops
     - 89 (``bridge-spine160-d``)

``scan_en`` reaches every scan flop through the buffer tree that placement
repair builds, since the flow's constraints leave it free.

The top's chains are about 2,960 flops long, 4.2 times the plan's 700,
because the top has three times the planned flops and only eight chains of
its own. A load then takes 30 us at 100 MHz. More chains need more scan
ports than the twenty that the port list has.

Spare cells
-----------

Spares take 2% of the cell area of each level: 88 clusters (74.4 um2 of
3,700 um2) in the slice and 330 clusters (279.1 um2 of 13,941 um2) in the
top (``slice-place-4``, ``bridge-spine160-d``). A cluster holds two NAND2,
two NOR2, two inverters, a buffer, an AOI22 and a scan flop, with its own
tie-low cell. Three clusters in four stand on an even grid over the free
rows, and the rest are spread around the tracker and snoop control in the
slice and around the egress credit logic in the top. Gates and ties are
``dont_touch``. The spare flops are clocked from the clock net, join the
scan chains and stay free for the clock tree. The ties are routed like any
signal, on M2 and above.

Clock trees
-----------

Each level builds its own trees after placement, from LVT buffers
(``BUFx4`` to ``BUFx12f``, a ``BUFx16f`` at the root), with at most 24 sinks
a leaf, a skew bound of 25 ps and a slew aim of 60 ps at SS. Clock wires are
estimated on M5 and routed on M4 to M6 in the slice and M4 to M7 at the top.
The spare flops are clocked from the clock net, so they hang on the leaf
nets like every other register.

* The SRAM clock pins are taken off the clock before the tree is built and
  put back after it. Each SRAM then gets a buffer of its own beside its
  pins, fed from the net that feeds the nearest leaf buffer, so that it is
  clocked at the level of the registers around it. Left to itself, the tree
  builder would put the SRAMs on a separate macro tree. An SRAM's clock
  pins load its buffer two to three times as much as a leaf's registers
  load the leaf (50 fF on a tag register file), so the buffer takes the
  size, from ``BUFx4`` to ``BUFx16f``, that brings the SRAM's clock arrival
  at SS nearest to that of the registers on that leaf. On ``slice-route-15``
  and ``bridge-route-22`` that is ``BUFx12f`` for the tag register files and
  one of the top's four beat-queue banks, and ``BUFx8`` for the data arrays,
  the write-back buffer and the other three banks, all within 6.1 ps of
  their leaf.
* In the slice the tree builder places the root buffer among the
  registers, far from the clock pin (83 um on ``slice-route-10``). A buffer of the root's size beside
  the pin drives that wire, so that the top's driver, which the slice's
  views do not see, sets little of the slice's latency. The root stays
  where the tree builder balanced it: moved to the pin, a root that drives
  several buffers reaches them over wires of different lengths, which
  spread one slice's registers from 93 to 145 ps and took hold repair from
  746 to 3,091 buffers (``slice-route-15`` gives both layouts).
* At the top, ``core_clk`` reaches the four partitions' clock pins and the
  top's own registers. The tree builder reads each partition's insertion
  delay from its timing view (written from the routed slice), but balances
  the partition by its latest register (about 256 ps at SS) rather than by
  its registers at the partition pins (about 212 ps). Those then ran 39 to
  50 ps ahead of the top's facing registers at SS in the flat timing check
  (``bridge-route-7``), against a limit of 25 ps. Delay buffers in front of
  each slice's clock pin, placed in the spine just past the pin strip, make
  up the gap. A fixed pair served until the top took clock gates, whose
  branches the tree builder balances only coarsely, and the top's port
  registers then moved by 44 ps from one layout to the next. The clock tree
  stage therefore measures the gap. The slice's views stage writes the mean
  insertion delay of the slice's port registers at SS, and the top's stage
  adds RVT ``BUFx2`` cells (about 22 ps each at SS) until the slice's port
  registers are within one buffer of 8 ps ahead of the mean of the top's
  registers that face them. The last buffer takes the flavour (RVT, LVT or
  SLVT) that lands nearest those 8 ps, which the routed wires later take
  up.
* The routed clock wires also move the top's port registers apart: against
  the tree stage's estimate, the crossbar's ``snp_in_txn_id`` registers
  came 23 ps earlier and the egress's ``part_flit`` registers 18 ps later.
  On the global routes, every top register that faces a slice and runs more
  than 15 ps ahead of its group's mean gets an LVT ``BUFx2`` in front of its
  clock pin, one for each leaf net (99 registers on 18 leaves in a trial
  layout of this flow).
* ``ring_clk`` has a tree of its own at the top.
* Once the trees are built, the constraints are read again, so that the port
  budgets count from the mean clock arrival of the built tree. Setup and
  hold are then repaired with the slow and the fast corner loaded together,
  with margins of 10 ps each. The fakeram inputs need about 50 ps of hold at
  every corner, which hold repair provides with buffers in front of them.
* ``scan_en`` gets a buffer tree from placement repair, since the flow's
  constraints leave it free.

Routing
-------

Global routing runs with no layer adjustment, because a flat cut left fewer
tracks across the east edge of the macro area (1,553) than nets crossing it
(1,599) (``slice-grt-1``). Repair on the global routes is done twice, each
time on the routes that the last incremental route left, because rerouting
around hot spots lengthened the beat-select nets by enough to lose 150 ps
after a single round (``slice-grt-3``). Detailed routing uses M2 to M6 in the
slice and M2 to M7 at the top, and the keep-out has obstructions on M1 to M4.
After routing, every row is filled with plain filler cells of the three
thresholds, the taps stay, and the DEF is written before extraction.

The GDS is the routed DEF streamed with the platform's layer map, every
standard cell kept as an instance of its own layout. At the top, the
slice's GDS stands in for its abstract. The fakeram macros have no layout in
the kit and stay black boxes.

Results
-------

The flow's figures are after extraction, with the slow and the fast corner
loaded together. The slice is run ``slice-route-8`` and its sign-off
``slice-signoff-4``; the top is run ``bridge-route-9``, with the flat
timing check on both final layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup slack routed, SS / FF (flow)
     - +60.8 / +398.9 ps
     - +15.7 / +311.7 ps
   * - Hold slack routed, SS / FF (flow)
     - +25.4 / +9.7 ps
     - +20.8 / +9.6 ps
   * - Setup / hold slack, sign-off
     - +77.6 ps SS / +9.6 ps FF
     - +37.3 ps SS / +9.5 ps FF
   * - Global route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Antenna violations
     - 0 (the kit has no antenna rules)
     - 0 (the kit has no antenna rules)
   * - Utilization (targets check on the routed DEF)
     - 45.7% (target 53%)
     - 47.7% (target 52%)
   * - Mean insertion delay, SS / FF (sign-off)
     - 199 / 113 ps
     - not measured: the clocks check timed out (``bridge-signoff-1``)
   * - Clock skew, port skew (sign-off)
     - 23.8 ps, 13.1 ps
     - not measured (as above)
   * - Port skew across the partition pins, flat, SS / FF
     - measured at the top
     - +15.5 to +21.7 / +1.7 to +10.2 ps (limit 25)
   * - Static IR drop (sign-off, limit 1.25% a level)
     - 0.70%
     - not measured (see the open items)

Both levels meet their utilization targets and route clean. The top's
worst setup path runs inside the top, from an egress answer queue's read
pointer into the data input of an egress beat-queue macro.
