slice-route-1
=============

The first detailed route of the slice did not close. After five rounds
748 violations were left and the count fell too slowly to reach zero::

  [WARNING DRT-9910] 748 violations are left after 5 rounds
  [INFO DRT-9984] Why: the count falls too slowly to reach 0 (1308 to 1128
  in 16 passes). Cure: fewer wires over blocks (most over
  g_tag\[0\].u_tag.u_macro) ... or thin out the supply straps that cross them.

.. list-table:: Violations left, by kind
   :header-rows: 1

   * - Kind
     - Count
   * - Short
     - 301
   * - End-of-line keep-out
     - 172
   * - Cut spacing
     - 127
   * - End-of-line spacing
     - 73
   * - Metal spacing
     - 57
   * - Others
     - 18

Most of them are on M6 between x = 100 and 110 um and y = 0 and 40 um,
over the west tag column, with a second group on M5 west of the buffer's
pins. The global route had flagged the same places (27% of the die over
what detailed routing can fill, up to 144% at (108.3, 30.8) um). Over the
tag columns M1 to M4 are blocked, M5 runs north to south, and M6 is the only
layer that carries the east-to-west traffic between the channels and the
pin edge. The M6 straps took a VDD and a VSS strap in every 5.4 um there,
about one track in five.

The M5 straps stay at 5.4 um, since they reach the SRAMs' M4 supply pins,
and the M6 straps go to a pair in every 10.8 um (``slice-route-2``). The
soft placement blockage in front of the buffer's pins (4 um wide), added
for the trial route's hot spot there, stays.

Figures of this run (global route, estimated wires): setup +27.4 ps at SS,
hold +25.1 ps at SS and +10.0 ps at FF, no overflow.
