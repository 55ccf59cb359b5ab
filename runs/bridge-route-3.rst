bridge-route-3
==============

The top as in ``bridge-route-2``, rebuilt on the views of the slice of
``slice-signoff-2`` (tags on their own grid). The detailed route stage can
now be ended by hand (``stop_route`` in the level's build folder).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
     - TNS (ps)
   * - Clock tree
     - +2.4
     - +19.7
     - +300.1
     - +10.0
     - 0
   * - Global route
     - +9.4
     - +20.6
     - +306.0
     - +10.2
     - 0
   * - Stopped route, extracted
     - +32.7
     - +20.6
     - +308.5
     - +9.2
     - 0

The tree put the top's registers at a mean of 410 ps (SS) and 237 ps (FF)
after extraction, balanced against the partitions' insertion delay that the
views give, and ``ring_clk`` at 323 ps and 181 ps. The tree builder
reported 0.8 ps of skew for ``ring_clk`` and a latency of 190 to 425 ps for
``core_clk``, the low end being the partitions' clock pins, whose own
insertion delay comes on top.

Detailed routing went down more slowly than in ``bridge-route-2``::

  29,618  19,171  19,217  13,047  22,169  1,254  375  346  329  294

We ended it after the tenth round, at 11 minutes, since it was gaining
about 30 violations a round and the session had no time for a full run.
The round in progress when it stopped left 502 violations, mostly dead ends
(196), shorts (118) and end-of-line keep-outs (88), on M2 to M6.
Extraction then needed ``-allow_connection_faults``. The floorplan check
on the routed DEF passes everything but utilization, 54.2% against 52%
(16,636 um2 of cells), up from 46.8% at placement because of the clock
tree, the hold buffers and a buffer on every port.

Not run: any sign-off check on the top. The route is not clean, so the
routing check would fail, and the session ran out of time for the timing
groups.
