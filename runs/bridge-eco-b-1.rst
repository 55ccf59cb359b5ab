bridge-eco-b-1
==============

Revision B of the top: change b as a metal-only change of
``bridge-route-19``, with 15 spare gates rewired and 38 nets routed again.
The stage took 34 s, the GDS 157 s.

The first try chose each spare nearest to the middle of all cells that it
connects. The gate that adds the line select to the snoop term
(``eco_b_snp_empty``) then came from cluster 100, 11 um from its load, and
its NOR2xp33 drove that wire with a 119 ps slew::

    788.8 v spare_100_nor2xp33_1/B (NOR2xp33_ASAP7_75t_R)
    854.9 ^ spare_100_nor2xp33_1/Y (NOR2xp33_ASAP7_75t_R)
    855.7 ^ _40029_/B1 (AO331x2_ASAP7_75t_R)
    -20.1   slack (VIOLATED)

The stage now places the gates from the outputs back, and a gate that
drives revision A logic takes the spare nearest to that load. The same gate
then came from cluster 45, 3 um away, with a 57 ps slew, and the path met
with 25.7 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bridge-route-19``
     - first try
     - ``bridge-eco-b-1``
   * - Setup, SS, stage report (ps)
     - +55.1
     - -20.1 (TNS -28.2)
     - +25.7
   * - Snoop queue to ``held[2][5]`` through the snoop term, SS (ps)
     - +104.6
     - -20.1
     - +25.7
   * - Worst path through ``_40063_/B``, SS (ps)
     - +135.5
     -
     - +41.6
   * - Worst path through ``_40087_/B``, SS (ps)
     - +166.8
     -
     - +55.3
   * - Hold, SS / FF (ps)
     - +24.4 / +9.7
     - +24.4 / +9.7
     - +24.4 / +9.7
   * - Router violations
     - 0
     - 0
     - 0
   * - Slew, load and fanout violators
     - 0
     -
     - 0

The checks of the revision B notes pass on this run: the routed netlist is
proved equal to the patched RTL (33 s), no base layer of the GDS differs
from revision A (22 layers, 681 s), V1 and M2 to M6 differ in 3 to 214
shapes each, and all 688,756 instances keep their master and place. Each
check was also seen to reject its bad case.

Not run on revision B: sign-off, the flat timing across the hierarchy, the
scan shift and the measured targets.
