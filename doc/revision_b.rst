Revision B of the top
=====================

Revision B of ``opc_bridge`` carries change b of the plan: requests and
snoops leave the last four shared egress credits to responses. The RTL
change is ``eco/top_b.patch`` on ``opc_egress_credits``. We build it as a
metal-only change of the routed revision A. Spare gates are rewired by
script, no cell is added, moved or resized, and only the nets whose pins
changed are routed again. The slice's change a is not part of this note.

The change
----------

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
-------------------------------------

Synthesis flattened the top and kept only the registers' names. We found
the three outputs by simulating every net whose inputs are the credit
counters alone, over all 2^24 counter values, and comparing it with the
RTL functions. The registers are SDFH flops with only a QN output, so each
counter bit is available inverted, and a few bits also through inverters
that synthesis placed.

* ``ok_single[VC_REQ]`` is net ``_21181_`` (OR3 ``_40061_``), with one load,
  ``_40063_/B``.
* ``ok_line[VC_REQ]`` is net ``_21206_`` (AO221 ``_40086_``), with one load,
  ``_40087_/B``.
* ``ok_single[VC_SNP]`` has no net of its own. Its complement is the B term
  of AO331 ``_40029_``, from ``_21147_`` (low two bits of ``held[1]`` and of
  ``held[3]`` clear), ``_20974_`` (``held[3] < 4``) and ``_21148_`` (high
  four bits of ``held[1]`` clear).

In revision A a line check implies the single check, and synthesis used
that: the snoop channel's single term blocks lines too, without the line
select. In revision B the implication no longer holds for snoops
(``held[1] == 0`` and ``held[3] == 3`` pass a line but not a single flit),
so the new snoop term also needs the line select ``_21168_``, which already
drives the snoop channel's line term. For requests the implication still
holds, and both request nets are simply replaced.

A request line must find ``held[3] + held[0] >= 6`` while ``held[0]`` is
below 3. In gates, the line is blocked when ``held[3] < 4``, ``held[0] < 4``
and ``held[0][1:0]`` is not 3 (net ``_21175_`` already gives the first two),
or when the high bits ``held[3][5:3]``, ``held[0][5:1]`` and ``held[3][1]``
are all clear and not both ``held[3][0]`` and ``held[0][0]`` are set.

The patch
---------

Fifteen spare gates, against the limit of 30. The table names each output
net, the spare that the stage chose and the function, with ``h`` for
``held[0]``, ``s`` for ``held[3]`` and ``n`` for ``held[1]``.

.. list-table::
   :header-rows: 1

   * - Net
     - Spare
     - Function
   * - ``eco_b_req_bit0``
     - ``spare_45_invx1_1``
     - ``h[0]``
   * - ``eco_b_req_low_not_three``
     - ``spare_98_nand2xp5_1``
     - not both ``h[1]`` and ``h[0]``
   * - ``eco_b_req_bit2_or_3``
     - ``spare_95_nand2xp5_0``
     - ``h[2]`` or ``h[3]``
   * - ``eco_b_req_bits2to4_clear``
     - ``spare_96_nor2xp33_0``
     - ``h[4:2]`` clear
   * - ``eco_b_bit1_clear``
     - ``spare_96_nor2xp33_1``
     - ``s[1]`` and ``h[1]`` clear
   * - ``eco_b_line_bits``
     - ``spare_96_nand2xp5_0``
     - any of ``h[4:1]``, ``s[1]``
   * - ``eco_b_line_low``
     - ``spare_96_aoi22xp33_0``
     - ``eco_b_line_bits`` clear and not both ``s[0]`` and ``h[0]``
   * - ``eco_b_shared_bit3_or_4``
     - ``spare_96_nand2xp5_1``
     - ``s[3]`` or ``s[4]``
   * - ``eco_b_bit5_either``
     - ``spare_45_nand2xp5_0``
     - ``s[5]`` or ``h[5]``
   * - ``eco_b_line_high``
     - ``spare_98_nor2xp33_0``
     - ``s[5:3]`` and ``h[5]`` clear
   * - ``eco_b_req_ok_line``
     - ``spare_45_aoi22xp33_0``
     - ``ok_line[VC_REQ]`` of revision B, to ``_40087_/B``
   * - ``eco_b_req_bit0_only``
     - ``spare_45_nor2xp33_0``
     - ``s < 4`` and ``h[5:1]`` clear
   * - ``eco_b_req_ok_single``
     - ``spare_98_nand2xp5_0``
     - ``ok_single[VC_REQ]`` of revision B, to ``_40063_/B``
   * - ``eco_b_snp_low``
     - ``spare_45_nand2xp5_1``
     - ``n[1]`` or ``n[0]``
   * - ``eco_b_snp_empty``
     - ``spare_45_nor2xp33_1``
     - ``n[1:0]`` clear and no data, to ``_40029_/B1``

By kind: 7 NAND2, 5 NOR2, 2 AOI22 and 1 inverter, from clusters 45 (6),
96 (5), 98 (3) and 95 (1) beside the credit counters. No spare flop is
needed. The replaced nets ``_21181_``, ``_21206_`` and
``_21147_`` keep their drivers and lose their only load, so their gates
stay in place without function.

The stage
---------

``make eco-b`` runs ``flow/scripts/eco_top_b.tcl`` on revision A's
``6_final.odb`` and writes ``6_final.odb``, ``final.def``, ``final.v``,
``final.spef``, the stage reports, the GDS and the spare map to
``build/opc_bridge_b/``. Revision A's folder is only read.

#. Check that each synthesis net that the patch names is still driven by
   the cell it was derived from, and stop otherwise.
#. Choose the spares, from the outputs back. A gate that drives revision A
   logic takes the free spare of its kind nearest to that load, and every
   other gate the one nearest to the cells that it connects.
#. Rewire: each spare input leaves its cluster's tie net for its new net,
   each spare output gets a net, and the three load pins move.
#. Destroy the wires of every touched net (38: the 15 new nets, their input
   nets, the tie nets and the three replaced nets), update the global
   routes incrementally and route in detail, with vias kept inside the M1
   pins where the router can.
#. Finish as the flow's own final stage does: antenna check, fill,
   ``global_connect``, the router's check, extraction and the stage
   reports at SS and FF.

The first choice of spares took the nearest spare to the middle of all
connected cells. The snoop gate then stood 11 um from its load, and setup
missed by 20 ps at SS on the path from the mesh snoop queue through it.
Choosing by load fixed that.

``ECO_B_BASE`` names the revision A files that the stage reads, so that a
change to revision A redoes revision B. Set empty, the stage takes
revision A as it stands without asking make to bring it up to date.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Fails on
     - Bad case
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

``make check-eco-b`` runs the last three and ``make check-eco-b-bad`` their
bad cases. ``make equiv-b-bad`` runs the equivalence bad case.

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
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup, SS (ps)
     - +55.1, from ``u_slice3`` to ``scan_out[9]``
     - +25.7, from ``u_mesh_rx.u_snp_fifo.read_ptr[0]`` through
       ``eco_b_snp_empty`` to ``u_egress.u_credits.held[2][5]``
   * - The same path in revision A (ps)
     - +104.6
     - +25.7
   * - Setup, FF (ps)
     - +314.5
     - +314.5
   * - Hold, SS / FF (ps)
     - +24.4 / +9.7
     - +24.4 / +9.7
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
     - none of 688,756

The layer comparison finds 3 to 214 shapes changed on each of V1 and M2 to
M6 (155 on M2, 122 on V1) and none on M7. The stage takes 34 s, the GDS
157 s, the synthesis for the hints 17 s, the proof 33 s, the cell
comparison 28 s and the layer comparison 681 s, on 4 threads.

The slack comes from the flow's own extraction and timing. Sign-off, with
its 5% OCV, has not been run on revision B. The change takes 79 ps from the
snoop path above and 94 and 111 ps from the worst paths through the two
request pins, because the spares are the kit's weakest gates. The run
record ``bridge-eco-b-1`` has the figures.

Open points
-----------

* Revision B has no sign-off configuration of its own yet, so sign-off has
  not been run on it. The [frozen] table, its limits and its targets are
  still to be written.
* The patch names nets and cells from revision A's synthesis. Any new
  synthesis of revision A renames them, and the stage then stops at its
  first check, so the patch must be derived again.
* The rewiring leaves three gates of revision A without loads
  (``_40061_``, ``_40086_``, ``_40027_``). They are harmless, and a
  later metal change could reuse them as spares.
* The slice's change a, the hand-off of revision B and its abstract and
  timing views are not built yet.
