bridge-eco-b-3
==============

Revision B of the top on revision A laid out from the RTL of commit
f4fb3be (35,366 cells synthesized). The RTL changed outside the credit
block and the top was synthesized again. On the new netlist the finder
found no net for ``held[0] < 4`` and ``held[3] < 4`` together, so the stage
built the request single check from the counters and stopped::

    eco_b_find: helper both_below_four: none, built from the counters (none)
    Error: eco_top_b.tcl, 136 eco: 31 spare gates, more than the 30 that a change may take

The 31 gates were 12 for the request single check (8 for the missing
helper and an inverter for the pin's polarity), 11 for the request line
check (with an inverter) and 8 for the whole snoop term.

The finder now looks for single counter functions (``held[0] < 4``,
``held[0] != 0``, ``held[0] >= 3``, ``held[3] < 4``, ``held[3] >= 4``,
``held[3] < 8``, ``held[3][5]``) in either polarity, and for shorter pin
terms where the other pins of a group already hold ``held[0] == 0`` or
``held[1] == 0``. Here the request single check enters AO221 ``_40351_``
beside ``held[0] == 0``, so its pin takes revision A's ``held[3] < 4``
(``_22581_``) with no gate, and the snoop pin takes a NOR2 of
``held[3] >= 4`` and the line select. The request line check is built
blocked, which saves the inverter and one level.

The first build of 13 gates missed setup by 31.5 ps at SS on the request
line check, whose spares stood between the counters and the egress logic
50 um away::

    626.9 ^ spare_105_nand2xp5_0/Y (NAND2xp5_ASAP7_75t_R)
    808.5 ^ spare_43_aoi22xp33_0/Y (AOI22xp33_ASAP7_75t_R)
    901.7 v spare_142_nor2xp33_1/Y (NOR2xp33_ASAP7_75t_R)
    -31.5   slack (VIOLATED)

The gates that take only the counters now stand beside the counters, the
last levels nearest, and a buffer spare drives each wire of more than
15 um to revision A logic or to the line select's path. That costs two
buffers::

    776.8 v spare_105_nor2xp33_1/Y (NOR2xp33_ASAP7_75t_R)
    838.0 v spare_105_bufx2_0/Y (BUFx2_ASAP7_75t_R)
    847.9 v _40352_/B1 (AO221x1_ASAP7_75t_SL)
     25.7   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - first build
     - ``bridge-eco-b-3``
   * - Spare gates
     -
     - 13
     - 15
   * - Setup, SS, stage report (ps)
     - +63.1
     - -31.5
     - +25.7
   * - Worst path through ``_40351_/B2``, SS (ps)
     - +219.6
     -
     - +223.9
   * - Worst path through ``_40352_/B1``, SS (ps)
     - +164.2
     - -31.5
     - +25.7
   * - Worst path through ``_40267_/B1``, SS (ps)
     - +179.2
     -
     - +27.5
   * - Hold, SS / FF (ps)
     - +25.7 / +9.6
     -
     - +25.7 / +9.6
   * - Router violations
     - 0
     - 0
     - 0

Hold through the three pins is +121.6, +134.2 and +118.3 ps. The
routed netlist is proved equal to the patched RTL (14 s), no base layer of
the GDS differs from revision A (22 layers, 299 s), and all 675,202
instances keep their master and place. Each check rejects its bad case.

The finder's list and the stage's gate list were also applied to five
other syntheses of the same RTL, not laid out, by a script that is not
kept, and each result was proved against the patched RTL. The counts are
before buffers, which depend on the layout. The same script with the snoop
moves left out gave a netlist that the proof rejects.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Pins moved
     - Gates
     - Proof
   * - As laid out
     - 35,366
     - 3
     - 13
     - equal (the routed netlist, with 2 buffers)
   * - Clock gates from 8 bits
     - 36,058
     - 4
     - 19
     - equal
   * - Clock gates from 32 bits
     - 35,734
     - 4
     - 17
     - equal
   * - RVT and LVT cells alone
     - 36,321
     - 6 (request single term simplified where the line check passes)
     - 21
     - equal
   * - No clock gates inferred
     - 50,858
     - 4
     - 19
     - equal
   * - No AO32, AO33, AO331 to AO333, OA211, OA33 or OA331
     - 35,883
     - 3
     - 19
     - equal

Every synthesis had ``held[0] < 4`` and ``held[3] < 4``. With no helper at
all the gate list takes 26 gates, or 29 where all three pins want the pass
form. A synthesis with the SLVT share held to 10% gave the netlist as laid
out, and one that allowed no SLVT cell stopped at the synthesis script's
share check (0.8% over 0%).

Not run on this layout: sign-off, the flat timing across the hierarchy,
the scan shift and the four-state reset. The other syntheses were not laid
out, so their buffers and timing are unknown.
