bridge-b-frozen-2: how the frozen M1 item counts
=================================================

Revision B's layout was rebuilt by ``make eco-b`` on a new machine from an
empty build folder, and the frozen group run again with sign-off command
1.6d (``--only frozen``, 176 s). The result is that of
``bridge-b-frozen-1``::

    OPEN  frozen       8 of 9 items passed, 176 s
            fail layer/M1: 36 changes: _04995_ (VIA12 new at 156.357 122.355), _04996_ (VIA12 new at 156.465 122.391), _05026_ (VIA12 new at 163.485 123.039), _05028_ (VIA12 new at 159.381 117.639), _05029_ (VIA12 new at 159.381 114.633) and 31 more

We compared the V1 vias of both DEFs once more, net by net and place by
place. Counted by net, 38 nets gain or lose a via. Counted by place, 36
nets have a via at a place where revision A has none, or have lost one from
a place where revision B has none, and these are the 36 of the command.
The two nets left out, ``_05031_`` and ``_05047_``, gained vias only at
places where revision A has a via of a spare's tie net (``spare_45_low``,
``spare_96_low``). A via that stays in its place and only changes net is
therefore not counted.

.. list-table::
   :header-rows: 1

   * - V1 vias of revision B against revision A
     - New
     - Gone
   * - Counted by net
     - 81
     - 69
   * - Counted by place
     - 67
     - 55

Every counted change is a via whose lower pad lies on a cell's M1 pin. The
pads lie inside the pins, and the comparison of both GDS by layer
(``make check-eco-b``) finds no difference on V0, M1 or any other base
layer. The specification freezes the front-end layers, V0 and M1, and lets
a metal change redraw V1 and the layers above. The command counts the M1
pad of a new V1 via as an M1 change, so it fails a change that leaves the
M1 mask as it is. We list the item as a fault of the command
(``tool:`` in ``signoff/pending``), and the GDS comparison stands in.

The database itself could also be held, since the command compares
places. Revision A would need a V1 via and an M2 stub on each spare's
output pin, and the stage would have to keep every wire outside the change
and land each changed pin on the via that revision A has there, which the
router does not do by itself (``bridge-eco-b-vias-1``). This changes
revision A's layout and its sign-off, and was not tried.

The via counts come from a short comparison of the two DEFs that is not
part of the project.
