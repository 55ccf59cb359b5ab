bridge-route-15
===============

The first top on the frozen outline: slices of 142.008 x 115 um
(``slice-route-10``), a spine of 142.02 um and a die of 426.036 x
238.14 um. Global route showed setup +4.1 ps at SS and 7% of the die over
capacity. The router stopped with 123 violations::

  Violations left: 28 Metal Spacing on M6, 19 Lef58EolKeepOut on M6,
  19 Metal Spacing on M4, 19 Short on M6, 18 Lef58SpacingEndOfLine on M6,
  8 Lef58EolKeepOut on M4, 3 Lef58SpacingEndOfLine on M4, 3 Short on M4.

They lay in two places: on the left partitions' pin edge at x = 142.1 um
(y from 50 to 100 um and 170 to 225 um), and at the west pin edge of the
beat queues near x = 196 um. The M7 strap pairs stand every 10.8 um from an
offset of 2.0 um, which on this outline put a pair at 142.128 to 143.344 um,
inside the 3 um strip where every partition pin turns from M4 or M6 onto a
vertical layer, with the top's M6 straps ending against it and V6 cuts
along it. Another pair stood at 196.4 um, on the queues' pin edge. On the
first outline the nearest pairs were 3 um from the partition edge and
1.9 um outside the queues' strip.

The M7 offset is now 7.48 um, the middle of the offsets (7.32 to 7.64 um)
that keep every pair clear of both pin strips at the spine's edges and of
the 4 um strips in front of the queues' pins (``bridge-route-16``).
