bridge-eco-b-vias-1: keeping the wires of the nets that only gain loads
=======================================================================

Revision B's frozen table fails on M1 with 36 changes (``bridge-b-frozen-1``):
V1 vias whose lower pad lies on M1. The ECO stage destroys the wires of
every net that it touches, so the router lays each of those nets again and
drops new vias onto the M1 pins of their other cells too. This trial asked
how many of the changes come from that.

A copy of the stage, outside the project, destroyed only the wires of the
new nets, of the spares' tie nets and of the three nets that lose a load to
the change, and kept the wires of the 16 nets that only gain a spare's
input. The router then connected the new inputs to the kept wires. The
trial routed clean in 22 s (no router violation, no antenna violation).

.. list-table::
   :header-rows: 1

   * - Figure, against revision A's DEF
     - Stage as built
     - Trial
   * - V1 vias at new places, on spare or new nets / on other nets
     - 38 / 29
     - 38 / 10
   * - V1 vias gone, on spare or new nets / on other nets
     - 37 / 18
     - 33 / 3
   * - Frozen item ``layer/M1`` (``--only frozen``)
     - 36 changes
     - 31 changes

::

    fail layer/M1: 31 changes: _04995_ (VIA12 new at 156.357 122.355), _04996_ (VIA12 new at 156.465 122.391), _05029_ (VIA12 new at 161.973 113.013), _05049_ (VIA12 new at 155.331 122.661), _21147_ (VIA12 gone from 157.869 118.485) and 26 more

Changed via places on nets other than the spares' and the new ones fall
from 47 to 13. The rest lie on the spares' and the new nets, and on the
existing nets where they reach a spare's input or one of the three pins
that the change moves to a new net (the comparison counts places by net,
not by pin, so this split is not measured). Keeping the wires
therefore closes only part of the item. The rest needs vias that revision
B can reuse: a V1 via and an M2 stub on every pin of every spare, laid in
revision A, so that the change is wired on M2 and above. That changes
revision A's layout, and its sign-off, so the trial was not taken into the
stage. The counts of vias come from a short comparison of the two DEFs that
is not part of the project.
