Project checks
==============

The sign-off command judges the bridge at each level: function, logic,
timing of each level alone, layout and the decks. Four short checks of our
own cover what it does not measure. Each is a make target that exits with
an error on a miss, and also on anything it cannot run or read (a missing
input, an unparsed line, a crash or a time-out). Each has a bad case in
``tests/cases/`` and a target ``<check>-bad`` that passes only when the
check rejects that case.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Fails on
     - Bad case
   * - ``flat-timing``
     - final netlist and SPEF of both levels, both modes' constraints
     - negative setup or hold slack anywhere, at SS or FF, in either mode;
       skew between the two trees at the partition pins
     - ``flat_timing_bad``
   * - ``scan-shift``
     - stitched final netlist of each level, the kit's cell models
     - a chain whose output is not its input after the chain's length
     - ``scan_shift_bad``
   * - ``xprop``
     - the RTL, the SRAM models, the four-state reset bench
     - an unknown control output from ten cycles into reset on
     - ``xprop_bad``
   * - ``targets``
     - final DEF of each level, the flat timing results
     - any specification target in the table below
     - ``targets_bad``

``make checks`` runs all four and ``make checks-bad`` all four bad cases.
``make checks-pending`` turns the misses in their logs into rows for the
pending list, in ``build/checks/pending_rows.txt``. The checks read the
layouts and never build them. For a trial before routing,
``make check-estimates CHECK_STAGE=3_place`` writes netlists and parasitics
estimated from placement, and every check then takes ``CHECK_STAGE=3_place``.
Such figures are estimates and are never reported as results.

Flat timing
-----------

Each level is timed alone by sign-off, and the top sees a slice only through
its Liberty view. The flat check links both final netlists into one design,
reads the top's SPEF and the slice's SPEF under each of ``u_slice0`` to
``u_slice3``, and times the top's constraints with propagated clocks. It
runs one session for each of the four cases (``func`` and ``shift``, SS and
FF) and reports:

* the worst setup and the worst hold path over the whole design,
* the worst setup and hold path through any partition pin.

Any negative slack fails. Expect hold inside a slice to read a few
picoseconds worse here than in the slice's own run.

In ``func`` the same sessions measure the clocks at the partition pins. For
each slice, the registers of the top that drive or take its data pins form
one group and the slice's own registers on those paths another. The
reset copy and the scan pins are left out, because the reset reaches every
register of the slice.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Basis
   * - mean insertion delay of the slice group less that of the top group
     - 25 ps either way
     - the skew that the slice's port budgets allow between the two trees
   * - spread of the top group about its mean
     - 30 ps
     - the specification's limit at port registers
   * - spread of the slice group
     - reported only
     - the slice's own sign-off holds it

A net that the timer meets without parasitics also fails the run, so a
SPEF that misses part of its instance cannot pass unseen. Drivers without
parasitics are listed but not judged, because unloaded outputs and tie
cells make up that list. Reports go to ``build/checks/flat/``: one log and
summary per mode and corner, the five worst paths of each kind, and the
list of drivers without parasitics.

Scan shift
----------

``scripts/checks/scan_chains.py`` traces every chain of a stitched netlist
from ``scan_in[i]`` through SI and QN, and through buffers and inverters,
to ``scan_out[i]``. At the top, chains 0 to 11 pass through the slices and
are traced through the slice's own netlist. The trace gives each chain's
length and whether it inverts (every SDFH flop inverts, having only QN, and
the stitch adds an inverter or a buffer at the end). A fork, a break or a
chain without flops fails the trace.

The bench ``scripts/checks/scan_shift_tb.sv`` then holds ``scan_en`` at 1
and both resets released, clocks the design at 100 MHz, and shifts a random
pattern into every chain. After each chain's length, 128 bits must come out
equal to those sent, inverted where the trace says so, and never unknown.
The simulator runs the netlist with the kit's cell models and no specify
blocks. The models are copied into the build folder for each Vt suffix, with
one time unit of delay on every flop output, so that zero-delay clock
buffers cannot let a value pass two flops on one edge.

Four-state reset
----------------

The bench ``tb/xprop/opc_bridge_xprop_tb.sv`` holds both resets for 200
cycles with idle valids and credits and unknown data inputs, then releases
them and runs 400 cycles more. From ten cycles into reset on, every control
output of the top (valids, credits, link activation) must be known in every
cycle. It runs on the RTL with the SRAM models in four states.

Measured targets
----------------

Each final layout is read twice. The floorplan check (``flow/check_floorplan.tcl``)
measures what it already holds the placed design to, and
``scripts/checks/targets.tcl`` adds the rest.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - utilization: standard cells with taps, tree, buffers and spares,
       without fill and decap, over the core less macros, halos, keep-out
       and the top's two channels
     - slice 53%, top 52%
     - floorplan check
   * - channels between partitions
     - at most 10 um
     - floorplan check
   * - partition and top pins on their edges
     - spine-facing edge only
     - floorplan check
   * - keep-out free of cells, supply wires and with M1 to M4 blocked
     - none inside
     - floorplan check
   * - keep-out free of signal and clock wires and vias on M1 to M4
     - none inside
     - targets script
   * - SLVT cells, taps, fill and decap left out of the count
     - at most 35%
     - targets script
   * - spare gates and flops over standard-cell area, tie cells left out
     - at least 2% per level
     - targets script
   * - spare inputs tied, spare flops on the clock and the scan enable
     - every input
     - targets script
   * - skew and insertion delay at the partition pins
     - see flat timing
     - flat timing sessions

Last results
------------

These come from ``make checks`` and ``make checks-bad`` on the layouts of
``slice-route-14`` and ``bridge-route-21``, with the mended RTL of the
port defects on the frozen outline. With ``CHECK_REVISION=B``, flat
timing, scan shift and the four-state reset run on revision B's top and
RTL (``bridge-route-21``), and passed there too.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad case
   * - ``flat-timing``
     - passes. Worst setup +39.8 ps (``func`` SS, from a tag SRAM of slice 0
       into its data SRAM's address), +49.4 ps across a partition pin;
       worst hold +7.4 ps (FF, inside slice 2 in scan order), +29.3 ps
       across a partition pin. Only the outputs of the 5,508 tie cells are
       timed without parasitics. The slices' port registers are 0.0 to
       +20.0 ps from the top's facing registers at SS and +3.3 to +22.7 ps
       at FF (limit 25 ps), and the top's registers facing a slice lie
       within 19.2 ps of their mean (limit 30 ps)
     - rejected, all four worst paths fail
   * - ``scan-shift``
     - passes. Slice 1,461 flops in each of its three chains. Top chains 0
       to 11 through the slices as in the slice, chains 12 to 18 of 2,463 to
       2,469 flops, chain 19 (ring) 91 flops
     - rejected: chain 1 with all 128 bits wrong, chains 0 and 2 clean
   * - ``xprop``
     - passes, 590 cycles checked
     - rejected: an unknown control output in 193 of the 590 cycles
   * - ``targets``
     - passes. Utilization 52.3% (slice) and 40.4% (top); spare cells 2.06%
       of the slice's 3,739 um2 and 2.09% of the top's 10,640 um2; SLVT
       4.8% of all 60,336 cells; channels 8.07 um; the keep-out free of
       cells and of M1 to M4 routing; every floorplan item passes
     - rejected, all four faults reported

The spares are sized at 2.3% (slice) and 2.5% (top) of the placed cell
area, because the tree and timing repair add about 10% and 20% to the area
after them.

On ``bridge-route-16`` the same checks found the slices' port registers
30.0 to 46.6 ps after the top's at SS, because the slice's clock pin drove
83 um of its own wire; the records of ``slice-route-10`` and
``slice-route-11`` give the cause and the fix.

The chains are far from the 700 flops a chain that the plan aims at. The
check does not judge their balance.

Testbench
---------

The sign-off command runs the testbench's twelve runs on the RTL, on both
netlists, for coverage and for mutants. Each of the twelve plays its own
scenario and then, after a reset of both domains, the directed runs that
belong with it, so that a release, which counts the twelve alone, judges
every directed scenario. ``make bench`` runs the twelve, each directed run
alone, and five runs that only it plays.

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Directed runs that it also plays
   * - ``snoop_hit``
     - ``miss_then_hit``, ``request_then_hit``
   * - ``transactions``
     - ``request_phase``
   * - ``core_reset``
     - ``stale_snoop_answer``
   * - ``ring_reset``
     - ``ring_reset_pass``
   * - ``back_to_back``
     - ``response_drain``, ``shared_credit_floor``
   * - ``snoop_burst``
     - ``snoop_shared_credits``
   * - ``resources``
     - ``forward_slots``
   * - ``tag_ecc``
     - ``replay_odd_slot``, ``tag_soft_error``
   * - ``writeback_race``
     - ``wb_overtake``, ``snoop_complete_writeback``

``ring_core_reset`` and ``slice_rate`` time or measure by signals inside
the bridge, which the sign-off bench may not reach. ``hit_behind_read_hit``,
``two_hits_one_slice`` and ``read_miss_snoop_miss_hit`` time a snoop hit
behind other traffic, and ``two_hits_one_slice`` stays a listed miss
(design review W3).

ECC_INJECT inverts only check bits, so it never puts a wrong data bit into
a tag entry, and the correction of a data bit is reached only through the
SRAM model. The model of ``fakeregfile_64x64`` takes a flip request from
the package ``sram_fault_pkg``, which stands beside it in ``sim/macros/``
and is compiled wherever the model is. On the next clock edge it inverts
the requested bits of a given row in every instance whose row matches a
mask and value. The model has no instance name, so the bench matches the
state and tag fields of an Owned line, which exactly one entry of one
slice holds. Without a request the model behaves as the macro, also in the
gate-level, four-state and scan simulations.

``tag_soft_error`` plants one single-bit error in each of the 50 bits of a
tag entry (tag, state, presence and check bits), spread over every way of
every slice. A snoop or a mesh read of the line, or a snoop of another line
of its set, meets the error. The line must then hit with its data, and hit
again once the corrected entry has been written back, and CNT_SBE must
count every error.

The bench checks revision A's behaviour unless it is built with the define
of a revision B change (``OPC_CHANGE_A`` for the slice, ``OPC_CHANGE_B``
for the top), and the revision B notes describe that mode.
``snoop_complete_writeback`` and ``shared_credit_floor`` reach the two
changes and hold revision A to its own behaviour in the default mode.

Revision B
----------

Revision B of the top has four checks of its own, which hold the metal
change to its RTL and to revision A: equivalence with the patched RTL, the
final stage's slack and router report, every instance's master and place,
and a layer comparison of the two GDS. The revision B notes describe them
and give their results.
