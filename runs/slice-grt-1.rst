slice-grt-1
===========

The first global route of the slice behind its clock tree set a layer
adjustment of 0.15 on M2 to M6, to keep some room for detailed routing. The
router stopped before routing::

  [WARNING GRT-1285] 1599 nets must cross the edge of the area from (0.0, 0.0)
  to (104.3, 115.0) um, but at these settings the router counts 1553 tracks
  across it, so the route can't finish.
  [ERROR GRT-0116] Global routing finished with congestion.

The area is the data macros and the tag columns. The macros block M1 to
M4, so the buses between the data channels and the pin edge cross them on
M5 and M6 only, and a flat cut of capacity leaves fewer tracks than nets.
We route with no layer adjustment and act on the hot spots themselves
(``slice-route-1``, ``slice-route-2``).

Not checked: nothing was routed in this run.
