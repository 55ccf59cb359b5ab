bridge-eco-b-2
==============

Revision B of the top built from the finder's list on ``bridge-route-19``,
so that the stage no longer names nets of revision A's synthesis. The
finder found the same three pins as the hand derivation of
``bridge-eco-b-1`` (``_40063_/B``, ``_40087_/B``, ``_40029_/B1``), the line
select ``_21168_`` and the helper ``_21175_`` (``held[0] < 4`` and
``held[3] < 4``). The change takes 18 spare gates and 43 nets are routed
again. The finder took 16 s, the stage 14 s and the GDS 69 s.

The first try built all three terms from the counters alone, 24 gates. The
request single check was five spare levels deep, and the snoop term took
its line select three levels before ``_40029_/B1``::

    586.5 ^ spare_39_nand2xp5_1/B (NAND2xp5_ASAP7_75t_R)
    767.7 ^ spare_46_nor2xp33_1/Y (NOR2xp33_ASAP7_75t_R)
    949.0 v _40063_/B (OA211x2_ASAP7_75t_SL)
    -86.7   slack (VIOLATED)

The request single check now takes the helper one level before its pin,
and the snoop term, whose other pins B2 and B3 already hold
``held[3] < 4`` and ``held[1][5:2]`` clear, takes only ``held[1][1:0]``
clear and the line select, one level before its pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bridge-route-19``
     - first try
     - ``bridge-eco-b-2``
   * - Spare gates
     -
     - 24
     - 18
   * - Setup, SS, stage report (ps)
     - +55.1
     - -86.7
     - +25.7
   * - Worst path through ``_40063_/B``, SS (ps)
     - +135.5
     - -86.7
     - +125.5
   * - Worst path through ``_40087_/B``, SS (ps)
     - +166.8
     - -67.4
     - +28.5
   * - Worst path through ``_40029_/B1``, SS (ps)
     - +104.6
     - -32.0
     - +25.7
   * - Hold, SS / FF (ps)
     - +24.4 / +9.7
     - +24.4 / +9.7
     - +24.4 / +9.7
   * - Router violations
     - 0
     - 0
     - 0

The checks of the revision B notes pass: the routed netlist is proved equal
to the patched RTL (10 s), no base layer of the GDS differs from revision A
(22 layers, 240 s), V1 and M2 to M7 differ in 3 to 328 shapes each, and all
688,756 instances keep their master and place. Each check rejects its bad
case, and the finder fails on its own (two request counter bits swapped).

The finder's list was also tried on four other syntheses of revision A's
RTL, made with other synthesis settings. The stage's gate list was applied
to each synthesized netlist by a script that is not kept, and the result
proved against the patched RTL:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Finder
     - Gates
     - Proof
   * - Clock gates from 8 bits
     - pass, the request single term simplified where the line check
       passes
     - 20
     - equal
   * - Clock gates from 32 bits
     - pass
     - 20
     - equal
   * - SLVT share at most 10%
     - pass
     - 18
     - equal
   * - RVT and LVT cells alone
     - fails: the snoop line condition is split over two cells
     -
     -

Not run on this layout: sign-off, the flat timing across the hierarchy, the
scan shift and the four-state reset. The other syntheses were not laid out.
