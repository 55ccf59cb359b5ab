Revision B
==========

Revision B carries the two metal-only changes of the plan (Spare cells and
revision B). Change b of the top is built as a metal change of the routed
revision A: spare gates are rewired by script, no cell is added, moved or
resized, and only the nets whose pins changed are routed again. Change a of
the slice needs about twice the 30 spare cells that a change may take,
so it is not built. Its count and the cones behind it are given below.

Change b of the top
-------------------

Revision B of ``opc_bridge`` carries change b: requests and snoops leave
the last four shared egress credits to responses. The RTL change is
``eco/top_b.patch`` on ``opc_egress_credits``.

The change
~~~~~~~~~~

The credit block keeps six-bit counts of held credits: ``held[0]`` for
requests, ``held[1]`` for snoops, ``held[2]`` for responses and ``held[3]``
for the shared pool. Revision B changes three of its outputs.

.. list-table::
   :header-rows: 1

   * - Output
     - Revision A
     - Revision B
   * - ``ok_single[VC_REQ]``
     - ``held[0] != 0`` or ``held[3] != 0``
     - ``held[0] != 0`` or ``held[3] >= 4``
   * - ``ok_single[VC_SNP]``
     - ``held[1] != 0`` or ``held[3] != 0``
     - ``held[1] != 0`` or ``held[3] >= 4``
   * - ``ok_line[VC_REQ]``
     - ``held[3] >= need``
     - ``need == 0`` or ``held[3] >= need + 3``

``need`` is the number of shared credits that a three-flit message would
take, ``3 - held[0]`` while ``held[0]`` is below 3 and 0 from there on.
Note that the patch leaves ``ok_line[VC_SNP]`` as it is, so a snoop that
carries data may still take the last shared credits. The metal change
follows the patch exactly, this case included.

Where the change lands in the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis flattens the top and keeps only the registers' names, so the
stage finds the change in revision A's routed netlist by logic function.
The finder (``scripts/eco_b_find.py``) takes the 24 flops of
``u_egress.u_credits.held`` by name. They are SDFH flops with only a QN
output, so each counter bit comes inverted. The finder simulates every cell
whose inputs are the counters alone over all 2^24 counter values, bit by bit
in parallel, with the cell functions of the Liberty files. It then checks
each input through which that logic enters the rest, alone and in product
groups (inputs that a cell sees only through their AND, such as B1 to B3 of
an AO331), against the RTL of revision A. It looks for:

* ``ok_single[VC_REQ]`` and ``ok_line[VC_REQ]``, exact, or, where no exact
  term exists, equal where the term decides. A request line passes only
  where a single flit does, so synthesis may leave the single term free
  where the line check passes and the line term free where the single check
  fails,
* the snoop channel's single term, ``ok_single[VC_SNP]`` or its complement,
  exact,
* the snoop line select, the one other input in a product with the snoop
  channel's line term. No further input may join that product, in the same
  cell or, through inverters and buffers, in the next one,
* helper nets, which the gates may take in place of building the same
  function from the counters. Each is exact, in either polarity, and the
  first net by name is taken where several carry it.

.. list-table::
   :header-rows: 1

   * - Helper
     - Function
   * - ``request_below_four``
     - ``held[0] < 4``
   * - ``request_nonzero``
     - ``held[0] != 0``
   * - ``request_three``
     - ``held[0] >= 3``
   * - ``shared_below_four``, ``shared_four``
     - ``held[3] < 4``, ``held[3] >= 4``
   * - ``shared_below_eight``
     - ``held[3] < 8``
   * - ``shared_bit5``
     - ``held[3][5]``

Each term moves to its revision B function on one pin of its group. Another
pin of the group moves too, unless the new function implies its literal.
Where the other pins of the group already hold the rest of the term, the
pin takes a shorter term instead:

.. list-table::
   :header-rows: 1

   * - Term
     - Shorter term on the one pin
     - Other pins must hold
   * - Request single check, blocked
     - ``held[3] < 4`` (``req_single_shared``)
     - ``held[0] == 0``
   * - Snoop term
     - ``held[1][1:0]`` clear and no line (``snp_empty_low``)
     - ``held[1][5:2]`` clear and ``held[3] < 4``
   * - Snoop term
     - ``held[3] < 4`` and no line (``snp_empty_shared``)
     - ``held[1] == 0``

The finder writes the flops, the pins with the function and polarity that
each needs, the line select and the helpers, each with its driver, to
``build/opc_bridge_b/eco_b_nets.txt``. It writes a FAIL line for each
function that it does not find or finds in overlapping groups of one cell,
and for a line select found twice or joined by another input, and then
exits 1 and writes no list.

In revision A a line check implies the single check, and synthesis uses
that: the snoop channel's single term blocks lines too, without the line
select. In revision B the implication no longer holds for snoops
(``held[1] == 0`` and ``held[3] == 3`` pass a line but not a single flit),
so the new snoop term also needs the line select. For requests the
implication still holds, and both request terms are simply replaced.

On revision A laid out from the RTL of commit f4fb3be (35,366 cells
synthesized) the finder gives the following (run ``bridge-eco-b-3``).

.. list-table::
   :header-rows: 1

   * - Function
     - Where it enters
     - Pin moved, and what it takes
   * - Complement of ``ok_single[VC_REQ]``
     - AO221 ``_40351_``, B1 ``_22724_`` (``held[0] == 0``), B2 ``_22639_``
       (``held[3] == 0``)
     - ``_40351_/B2``, ``held[3] < 4``
   * - Complement of ``ok_line[VC_REQ]``
     - ``_22694_`` (OA211 ``_40320_``) at AO221 ``_40352_/B1``
     - ``_40352_/B1``, the whole term
   * - Complement of ``ok_single[VC_SNP]``
     - AO221 ``_40267_``, B1 ``_22639_`` (``held[3] == 0``), B2 ``_22640_``
       (``held[1] == 0``)
     - ``_40267_/B1``, ``held[3] < 4`` and no line
   * - Snoop line select
     - ``_22637_`` (AO32 ``_40263_``), beside the line term at AO21
       ``_40268_``
     -

Of the helpers it finds ``held[0] < 4`` (``_22692_``), ``held[0] == 0``
(``_22724_``), ``held[3] < 4`` (``_22581_``) and the flop's own QN for
``held[3][5]``. Revision A has no net for ``held[0] >= 3`` or
``held[3] < 8``.

The patch
~~~~~~~~~

The gate list of ``flow/scripts/eco_top_b.tcl`` takes only the counters'
QN, the line select and the helpers. Rows named after a helper give way to
the finder's net, or to an inverter on it where the finder found the
complement, and build the function from the counters where revision A has
none. The stage builds the rows that the moved pins need and adds an
inverter where a pin wants a form that has no row. The request terms are
built blocked (no credit), which is one spare level shallower than the
pass form:

* request single check blocked: ``held[0] == 0`` and ``held[3] < 4``, a
  NOR2 of ``held[0] != 0`` and ``held[3] >= 4``,
* request line check blocked: ``held[0] < 3``, ``held[3] < 8``, and not
  ``held[3][2]`` together with any of ``held[0][1]``, ``held[3][1]`` or
  both ``held[0][0]`` and ``held[3][0]``. It is a NOR2 of
  ``held[0] >= 3`` and an AOI22 of ``held[3] < 8`` with ``held[3][2]``
  clear or those low bits clear,
* snoop term: as the table above, whole or shorter.

From the counters alone, with no helper, the three whole terms and their
shared parts take 26 gates, and 29 where all three pins want the pass
form. ``held[3] < 4`` and ``held[0] < 4`` are part of
revision A's own terms and have been found in every synthesis that we
tried.

Placement follows the timing of the inputs. The counters settle early in
the cycle, and the line select comes late from the mesh snoop queue. The
gates on the line select's path sit next to their load. The other gates
stand beside the counters, the last levels nearest, because a spare is too
weak to drive the 50 um from the counters to the egress logic. Where one of
them must reach revision A logic or the line select's path more than 15 um
away, a buffer spare next to it drives that wire. Buffers count against the
30 gates, and the stage leaves one out rather than pass 30.

In ``bridge-eco-b-3`` the change takes 15 spare gates, against the limit of
30: 13 logic gates and two buffers. The table names each output net, the
spare that the stage chose and the function, with ``h`` for ``held[0]``
and ``s`` for ``held[3]``.

.. list-table::
   :header-rows: 1

   * - Net
     - Spare
     - Function
   * - ``eco_b_shared_bit5``
     - ``spare_105_invx1_0``
     - ``s[5]``, from the flop's QN
   * - ``eco_b_shared_bits3to4``
     - ``spare_105_nand2xp5_0``
     - ``s[3]`` or ``s[4]``
   * - ``eco_b_shared_below_eight``
     - ``spare_105_nor2xp33_0``
     - ``s < 8``
   * - ``eco_b_shared_four``
     - ``spare_104_invx1_0``
     - ``s >= 4``, from ``_22581_``
   * - ``eco_b_shared_four_far``
     - ``spare_104_bufx2_0``
     - buffer to the snoop gate
   * - ``eco_b_req_bits_both``
     - ``spare_108_nor2xp33_1``
     - ``h[1]`` and ``h[0]``
   * - ``eco_b_req_bits_not_both``
     - ``spare_105_invx1_1``
     - not both ``h[1]`` and ``h[0]``
   * - ``eco_b_request_three``
     - ``spare_105_nand2xp5_1``
     - ``h >= 3``, from ``_22692_``
   * - ``eco_b_low_pair``
     - ``spare_37_nor2xp33_0``
     - ``h[0]`` and ``s[0]``
   * - ``eco_b_bit1_either``
     - ``spare_37_nand2xp5_0``
     - ``h[1]`` or ``s[1]``
   * - ``eco_b_line_low_clear``
     - ``spare_110_nor2xp33_0``
     - ``h[1]`` and ``s[1]`` clear, and not both ``h[0]`` and ``s[0]``
   * - ``eco_b_line_shared_short``
     - ``spare_105_aoi22xp33_0``
     - ``s >= 8``, or ``s[2]`` and not ``eco_b_line_low_clear``
   * - ``eco_b_req_line_blocked``
     - ``spare_105_nor2xp33_1``
     - complement of ``ok_line[VC_REQ]`` of revision B
   * - ``eco_b_req_line_blocked_far``
     - ``spare_105_bufx2_0``
     - buffer to ``_40352_/B1``
   * - ``eco_b_snp_empty_shared``
     - ``spare_142_nor2xp33_0``
     - ``s < 4`` and no line, to ``_40267_/B1``

``_40351_/B2`` takes revision A's ``_22581_`` directly. By kind: 5 NOR2, 3
NAND2, 4 inverters, 2 buffers and 1 AOI22, from clusters 105 (7), 104 (2),
37 (2), 108, 110 and 142 (one each). No spare flop is needed. The replaced
nets ``_22694_`` and ``_22639_`` keep their drivers and lose their only
loads, so ``_40320_`` and ``_40265_`` stay in place without function.

The stage
~~~~~~~~~

``make eco-b`` runs the finder on revision A's ``final.v``, then
``flow/scripts/eco_top_b.tcl`` on revision A's ``6_final.odb``, and writes
the finder's list, ``6_final.odb``, ``final.def``, ``final.v``,
``final.spef``, the stage reports, the GDS and the spare map to
``build/opc_bridge_b/``. Revision A's folder is only read.

#. Read the finder's list, check that each net that it names is still
   driven by the cell that drove it in the netlist that the finder read,
   and stop otherwise.
#. Take the rows of the gate list that the moved pins need, as above, and
   stop if they are more than 30.
#. Choose the spares. The gates on the line select's path go from the
   outputs back: one that drives revision A logic takes the free spare of
   its kind nearest to that load, and every other the one nearest to the
   cells that it connects. The other gates go from the last level back:
   one that drives revision A logic or the line select's path takes the
   free spare nearest to the revision A cells that feed them, and every
   other the one nearest to the cells that it connects.
#. Add the buffers on the long wires, each the free buffer spare nearest
   to its driver, and stop if the change then takes more than 30 gates.
#. Rewire: each spare input leaves its cluster's tie net for its new net,
   each spare output gets a net, and the load pins move.
#. Destroy the wires of every touched net (34 in ``bridge-eco-b-3``: the 15
   new nets, their input nets, the tie nets, the replaced nets and
   ``_22581_``, which gains a load), update the global routes
   incrementally and route in detail, with vias kept inside the M1 pins
   where the router can.
#. Finish as the flow's own final stage does: antenna check, fill,
   ``global_connect``, the router's check, extraction and the stage
   reports at SS and FF, and add the worst paths through each moved pin.

``ECO_B_BASE`` names the revision A files that the stage reads, so that a
change to revision A redoes revision B. Set empty, the stage takes
revision A as it stands without asking make to bring it up to date, and
the finder then runs each time. The finder's list is an input of the stage
by its checksum, so the stage is redone only when the list changes.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Fails on
     - Bad case
   * - ``eco-b`` (the finder)
     - revision A's routed netlist
     - a needed function not found, found in overlapping groups of one
       cell, or a line select that another input joins in the line term
     - ``eco_b_find_bad``
   * - ``equiv-b``
     - revision B's routed netlist, the RTL with ``eco/`` applied
     - anything but a proof of equivalence, with ``scan_en`` held low and
       ``scan_out`` left out
     - ``equiv_b_bad``
   * - ``final-report-b``
     - the stage's summary and router report
     - negative setup or hold slack at SS or FF, any router violation, a
       missing line or report
     - ``final_report_bad``
   * - ``eco-cells``
     - both revisions' DEF
     - an instance added, removed, resized or with another master, or with
       another place, orientation or placement status
     - ``eco_cells_bad``
   * - ``gds-layers``
     - both revisions' GDS
     - any difference in shapes on a layer below V1 (front-end layers, V0
       and M1, every datatype) or on a layer that the comparison does not
       know
     - ``gds_layers_bad``

``make check-eco-b`` runs the last three, and ``make check-eco-b-bad`` their
bad cases and the finder's. ``make equiv-b-bad`` runs the equivalence bad
case.

The equivalence checker takes hints from the synthesis of the RTL that it
proves. With revision A's hints it gave no answer (exit 2), as it did for
revision A's own netlist without hints. So the patched RTL is synthesized
once for its hints, and that netlist is not laid out.

The layer comparison flattens both GDS tile by tile and XORs every layer.
V1 and M2 and up may differ and are reported with their counts. Text
labels are not compared. In the bad case one M1 rail piece of the top cell
moves 0.1 um along its length, and the comparison finds its two ends
(0.0018 um2) and nothing else.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup, SS (ps)
     - +63.1
     - +25.7, from ``u_egress.u_credits.held[0][0]`` through
       ``eco_b_req_line_blocked_far`` and ``_40352_/B1`` to
       ``u_egress.g_bank[0].u_bank.u_macro/wd_in[253]``
   * - Worst path through ``_40351_/B2``, SS (ps)
     - +219.6
     - +223.9
   * - Worst path through ``_40352_/B1``, SS (ps)
     - +164.2
     - +25.7
   * - Worst path through ``_40267_/B1``, SS (ps)
     - +179.2
     - +27.5
   * - Setup, FF (ps)
     - +337.9
     - +337.9
   * - Hold, SS / FF (ps)
     - +25.7 / +9.6
     - +25.7 / +9.6
   * - Router violations
     - 0
     - 0
   * - Equivalence with its own RTL
     - proved
     - proved
   * - Base layers that differ from revision A
     -
     - none of 22
   * - Instances with another master or place
     -
     - none of 675,202

These are the figures of ``bridge-eco-b-3``. Hold through each moved pin
is at least +118 ps. The stage writes the worst setup and hold path through
each moved pin to ``reports/eco_pins.rpt`` and their slack to its log. The layer comparison finds 16 to 283 shapes
changed on each of V1 to V6 and M2 to M7 (179 on M2, 115 on V1). The
finder takes 17 s, the stage 18 s, the GDS 74 s, the proof 14 s and the
layer comparison 299 s, on 4 threads.

The slack comes from the flow's own extraction and timing. The request
line check is four spare levels and a buffer deep, and takes 139 ps from
the worst path through its pin. The run record ``bridge-eco-b-3`` has the
figures and the other syntheses that the method was tried on. On
``bridge-route-21`` (RTL of commit d1b21aa) the same stage took 14 spare
gates, touched 33 nets, and reported +31.0 ps of setup at SS and +7.7 ps of
hold at FF, and both proofs passed (``make-signoff-5``). On the present
revision A (``bridge-route-22``, RTL of commit c0f1981) it takes 20 spare
gates and touches 41 nets; the flow reports -2.5 ps of setup at SS on the
snoop line select's path and +8.9 ps of hold at FF, and the routed netlist
is not equal to revision B's RTL on ``u_egress.u_credits.held[3][2:0]``
(``bridge-eco-b-4``, ``make-signoff-6``). That change is not closed.

Change a of the slice
---------------------

Change a lets a slice answer a snoop whose line matches a write-back that
still waits for ``COMP_WB``. Revision A retries it. Revision B answers with
``SNP_RESP_DATA`` in state SC from the write-back's buffer rows once both
rows are written, and the write-back stays in flight (interface
specification, Slice transactions). A match on an entry whose rows are not
yet written is still retried, and an entry is not freed while a read of its
rows is queued. The RTL change is ``eco/slice_b.patch``. It needs at least
59 spare cells, so ``make`` does not apply it and no metal change is built.

The change
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Revision A
     - Revision B
   * - Accept in S1
     - retried on any tracker match
     - retried on a match of an entry whose rows are not written
       (``lookup_retry``)
   * - Tracker in S1
     - ``reading`` set by a write-back's read
     - also set for the matched entry when the snoop is accepted
       (``lookup_take``)
   * - Job arbitration
     - forward slots, write-backs and request messages wait while S2 holds
       a snoop or the hit queue a job
     - they also wait in the cycle in which an answer is accepted
   * - S2 registers
     - ``s2_match`` (always 0 for an accepted snoop)
     - ``s2_match`` marks the answer, ``s2_match_entry`` holds the matched
       entry
   * - Outcome in S2
     - tag outcomes for every snoop
     - the answer pushes a ``KIND_BUF_D2D`` job with the entry's row pair,
       ``SNP_RESP_DATA``, state SC and presence 0, and gives back its
       forward slot and tracker entry. The tag outcomes are off for it
   * - Tag error in the set
     - a single-bit error replays the snoop, a double-bit error answers
       ``SNP_RESP_ERR``
     - the answer is neither replayed nor turned into ``SNP_RESP_ERR``. The
       corrected entry is written back, a double-bit error still
       invalidates the way, and both are counted as before
   * - Start request (``d2d_out_waiting[1]``)
     - hit queue head of kind ``KIND_ARR_D2D`` or ``KIND_HDR_D2D``
     - also ``KIND_BUF_D2D``

The mark is set in S1, so a ``COMP_WB`` that arrives while the answer is in
S2 cannot free the entry. The end of a write-back's read clears the same
bit, which is why no job below the hit queue starts in the cycle in which
an answer is taken. From the next cycle on the answer is in S2 and holds
them anyway. Note that the interface specification does not say which
rule wins when an answered snoop meets a double-bit error in its set. The
patch answers with the data, as the first version did.

The patch replaces a first version written before RTL freeze. We found two
faults in that version and changed two of its choices:

* An answered snoop that met a single-bit tag error was not replayed, but
  the syndrome went to the tag write only on a replay. The entry was then
  written back uncorrected with good check bits, so the error became a
  wrong tag or state. The syndrome now comes with every single-bit error.
* The hit queue's head asks the egress for a response start only for
  ``KIND_ARR_D2D`` and ``KIND_HDR_D2D``. An answer that waited at the head
  past its snoop's early starts would never have been started, and the hit
  queue would have stopped for good. The request now includes
  ``KIND_BUF_D2D``.
* The first version set the mark in S2 through the read queue's index. A
  ``COMP_WB`` in the snoop's own cycle then freed the entry while the
  answer was in S2, and only the hit queue's order kept the rows intact.
* The first version retried a match while a read of the entry's rows was
  queued, and held the write-back back meanwhile. With the mark set in S1
  and the lower jobs held for that one cycle, neither is needed. The
  same-set hazard keeps a second snoop of the line out while an answer is
  in S2 or in the hit queue, and a match is answered while another read of
  the rows is under way, as the specification allows.

Where the change would land in the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We matched the RTL's signals to the nets of revision A's routed netlist
(``slice-route-13``) as for change b, by simulating the netlist and a
gate-level elaboration of the RTL with the same register, port and macro
values. The stimulus made snoop and line addresses equal and tag words
correct often enough to exercise matches, hits and tag errors.

* The snoop's match vector exists per entry: ``_18472_``, ``_18264_``,
  ``_18318_``, ``_18375_``, ``_18433_``, ``_18128_`` and ``_18206_`` for
  entries 0 and 2 to 7, and only the complement ``_18522_`` for entry 1.
* ``tracker_match`` is ``_18539_`` (OR5 ``_34477_``). It reaches the accept
  gate ``_34607_`` through the inverter ``_34478_`` and the ``s2_match``
  input multiplexer ``_35533_``, and nothing else.
* The ``rows_written`` flops give only QN (``_03992_`` to ``_03999_``),
  which is the polarity that the retry needs.
* ``reading`` and ``sent`` of an entry are set by one grant decode
  (``_19708_``, ``_19710_``, ``_19714_``, ``_19716_``, ``_19719_``,
  ``_19721_``, ``_19723_``, ``_19725_``), the write-back grant with
  ``wb_index`` equal to the entry. The answer must not set ``sent``, so
  each entry needs a term of its own in front of its ``reading`` flop.
* No net carries the index of the matched entry. The free-entry index
  (``_11861_``, ``_11868_``, ``_18992_``) shares its inputs with the
  free-entry check (``_25311_`` to ``_25314_``), so steering it to the
  matched entry would cost two gates an entry.
* The hit queue's job bits are nets shared by its four entries and the
  bypass (row pair ``_07257_``, ``_07285_``, ``_07310_``). Kind, state and
  presence are built from several copies of ``s2_snoop`` and ``s2_unique``
  and from ``snoop_error`` (``_07247_``).

The count
~~~~~~~~~

Each cone is counted in the spare kinds of the slice (AOI22, BUF, INV,
NAND2, NOR2 and the SDFH scan flop), flops included. The first four rows
are counted gate by gate, and their gates were simulated against the
patched RTL. The others are the least that their nets allow.

.. list-table::
   :header-rows: 1

   * - Cone
     - Spare cells
   * - Retry of a match on an entry with unwritten rows: an inverter on
       ``_18522_``, four AOI22 that pair two entries' matches with their
       ``rows_written`` QN, two NAND2 and a NOR2, into ``_34607_/A``
     - 8
   * - Index of the matched entry: three OR4 of the match nets (two NOR2
       and a NAND2 each, with the NOR2 of entries 6 and 7 shared) and three
       spare flops
     - 11
   * - ``reading`` mark: per entry an AOI22 of the accept (``_18669_``)
       with the entry's match and of the grant decode, and an inverter,
       into the two decode pins of the ``reading`` flop's OA331
     - 16
   * - Lower jobs held while an answer is taken: a NAND2 of the accept
       and ``tracker_match``, and a NAND2 with the old ``~a_maybe``
       (``_05948_``) whose output takes the loads of ``a_maybe``
     - 2
   * - Answer decode from ``s2_valid``, ``s2_snoop`` and ``s2_match``, with
       its complement
     - 4
   * - No replay for an answer: ``squash`` (``_08672_``) gated on the way
       to ``s2_live`` and the replay control
     - 1
   * - Tag outcomes off for an answer: error, hits, miss, slot setup and
       entry arm
     - at least 2
   * - Hit queue push (``_11080_``) and forward slot release
     - at least 4
   * - Job fields: two kind bits, two state bits and a multiplexer on three
       row pair bits
     - at least 10
   * - Start request for an answer at the hit queue's head
     - 1
   * - Total
     - at least 59

The first four rows take 37 cells before S2 is touched. They are the
retry on complete rows, the index of the matched entry and the mark that
keeps the entry, for which revision A has no function (design review, M2).

.. list-table::
   :header-rows: 1

   * - Version
     - Spare cells
     - Note
   * - First version (five-bit index, completion lookup with ``reading``,
       mark through the read-queue index, send check on ``reading``)
     - about 85
     - counted at the first synthesis
   * - ``eco/slice_b.patch``
     - at least 59
     - the smallest that keeps the specification's rules
   * - The same with the mark in S2 from a registered match vector
     - at least 66
     - eight spare flops in place of three, and an encoder in S2
   * - Without the retry on unwritten rows and without the mark
     - about 34
     - not the specification: a snoop is answered during the two cycles in
       which the rows are written, and ``COMP_WB`` frees the entry while an
       answer of its rows is queued

No version fits in 30, so we stopped before a layout. The run record
``slice-eco-a-1`` has the figures.

Checks of the patch
~~~~~~~~~~~~~~~~~~~

The patch applies to the frozen RTL and passes the simulator's lint. The
bench of revision A was run on the RTL with both patches of ``eco/``
applied. Twenty of its 27 runs pass. Six fail, and only where a snoop
meets a pending write-back: the bench's model expects ``RETRY`` there and
reports the answer (``SNP_RESP_DATA``, state SC, presence 0, sent to the
home die) as a snoop answered without the mesh. The seventh is
``two_hits_one_slice``, which fails with 10 cycles as in revision A.
Revision B has no bench runs of its own, so the answer's data and the
retry on unwritten rows are checked by no run.

Testbench
---------

The testbench checks revision A's behaviour, or that of each revision B
change that it is built with: the define ``OPC_CHANGE_A`` for the slice's
change and ``OPC_CHANGE_B`` for the top's. ``make bench-b`` builds it for
revision B as built, with change b alone, on a copy of the RTL with
``eco/top_b.patch`` applied (``build/tb_b``), and runs every run there.
``TB_CHANGES="a b"`` adds change a and its patch (``build/tb_b_a``).
``make bench`` keeps revision A's mode on ``rtl/``. Revision B's sign-off
configuration gives its bench ``OPC_CHANGE_B``.

* Change a. The reference model takes ``SNP_RESP_DATA`` with state SC,
  presence 0 and the write-back's data as the answer to a snoop that meets
  a write-back of its line. It cannot see when the rows are written, so it
  takes a RETRY there as well. The scenarios that hold a write-back with
  both rows written and idle, at the egress or waiting for ``COMP_WB``,
  require revision A's RETRY or revision B's answer from the rows.
* Change b. The adapter model knows the credits that it granted and the
  pool that each flit took. In revision B mode it fails a request or snoop
  flit that takes a shared credit while fewer than four are held, and in
  revision A mode it counts such flits.

Two directed runs reach both changes in either mode.
``snoop_complete_writeback`` holds the write-back of an RD_UNIQUE hit at
the egress (no request or shared credit), then holds its ``COMP_WB``, and
snoops the line in every slice. It then sends one snoop 0 to 11 cycles
after an RD_UNIQUE hit, which must be retried at least once, and in
revision B be answered from the rows at least once.
``shared_credit_floor`` gives the bridge six shared egress credits and no
request, snoop or response credit, and queues four request misses, three
local snoops and a snoop hit. Revision A must spend the last three shared
credits on requests or snoops. Revision B must keep three and send the
hit's answer on them.

With both changes (``TB_CHANGES="a b"``), the bench passes 29 of its 30
runs (``function-revb-1``). ``two_hits_one_slice`` fails as in revision A,
with 10 cycles against 9. With change b alone, both new runs pass on the
RTL with the top's patch, ``shared_credit_floor`` fails on ``rtl/`` with
three flits that take a shared credit while three, two and one are held,
and the whole bench passes 29 of 30 runs in either mode, with the same
miss (``bench-b-split-1``). The two new runs show each change:

.. list-table::
   :header-rows: 1

   * - Run
     - Revision A mode, ``rtl/``
     - Revision B mode, both changes
   * - ``snoop_complete_writeback``, write-back held at the egress or
       waiting for ``COMP_WB``
     - RETRY
     - ``SNP_RESP_DATA`` SC from the rows
   * - ``snoop_complete_writeback``, snoop 0 to 11 cycles after the
       request
     - 2 hits, then 10 retries
     - 2 hits, 4 retries, then answers from the rows, with one retry
       at 10 cycles
   * - ``shared_credit_floor``, shared credits left with requests waiting
     - 0 of 6, three of them taken below four
     - 3 of 6
   * - ``shared_credit_floor``, the snoop hit's answer
     - waits for credits
     - leaves on the three shared credits

Each mode fails on the other revision's RTL, and the run record gives the
lines.

Sign-off
--------

Revision B has a sign-off configuration of its own for the top,
``signoff/opc_bridge_b.toml``. It includes the same locked limits and the
same settings as revision A's (``signoff/opc_bridge_common.toml``), takes
the design description that make writes from revision A's with the patched
RTL and the bench define ``OPC_CHANGE_B``, and proves the layout against
the patched RTL's own synthesis. Its ``[frozen]`` table starts from
revision A's routed DEF and keeps ports, clock tree, placement, base
layers, pins, pin order, outline and the layers V0 and M1. The slice of
revision B is revision A's, so the top takes revision A's slice views and
that slice's sign-off run. ``make signoff-b`` builds revision B and runs
the command on it, then the proof, the checks against revision A, and flat
timing, scan shift and the four-state reset on revision B
(``CHECK_REVISION=B``).

The first run of the frozen groups (``bridge-b-frozen-1``) passes every
item but M1, where the router's new V1 vias on M1 pins count as 36
changes while the M1 mask is unchanged. The command counts a V1 via by
its M1 pad, and compares places, not nets (``bridge-b-frozen-2``). The
specification freezes V0 and M1 and lets a metal change redraw V1, so we
list the item as a fault of the command, and the comparison of both GDS by
layer in ``make check-eco-b`` stands in for it; on ``bridge-route-21``
the command counts 35 such vias, and 40 on ``bridge-route-22``
(``make-signoff-6``, where revision B's sign-off also fails its
equivalence and RTL checks on three bits of the egress's shared-pool
count, as listed in ``signoff/pending``). The whole sign-off of revision B on
``bridge-route-21`` (``make-signoff-5``) ends SIGNOFF FAIL, with that item
open and, as in revision A, the mutant draw and the static drop with the
slices' own power failing; their pending rows were written while it ran. Its power check passes. Every own check of revision B
passes and rejects its bad case. Flat timing finds +31.0 ps of setup at SS
on the path through the change and +7.4 ps of hold at FF, and the chains
and the reset behave as in revision A.

Open points
-----------

* The frozen item on M1 fails, as above, and stands in
  ``signoff/pending`` as a fault of the command. The database could be
  held too: revision A would need a V1 via and an M2 stub on every spare's
  output, and the stage would have to keep every other wire and land each
  changed pin on the via that revision A has there.
* The finder takes the snoop line select as the one input beside the line
  term in a product. A synthesis that splits the line condition over
  several cells makes the finder fail, and the change must then be placed
  by hand. A request term that
  synthesis simplified is taken where it agrees with revision A's function
  where it decides, and only the proof shows that the rest of the logic
  uses it that way.
* A synthesis with none of the helpers and the pass form on all three pins
  needs 29 logic gates, which leaves room for one buffer. The stage then
  leaves the other long wires without a buffer, and only its timing report
  shows whether that holds. The spare choice follows the levels of the
  gate list, not the timing of each path, and the request line check is
  the tightest path of the change.
* The rewiring leaves two gates of revision A without loads (``_40320_``
  and ``_40265_``). They are harmless, and a later metal change could
  reuse them as spares.
* Change a does not fit in a metal change, so the top's revision B is
  built on revision A's slice. Its patch stays in ``eco/`` for a later
  revision. The bench checks it with ``OPC_CHANGE_A``, and only on the
  RTL (``make bench-b TB_CHANGES="a b"``).
* The interface specification does not say whether an answer from
  write-back rows or ``SNP_RESP_ERR`` wins when the snoop meets a
  double-bit tag error in its set.
