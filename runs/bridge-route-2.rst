bridge-route-2
==============

The top with the strips of ``bridge-route-1``: 3 um of the spine along each
partition edge and 4 um in front of each beat queue's pins, kept free by
global placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS after the tree (ps)
     - Setup SS on the global routes (ps)
     - TNS (ps)
     - First round of detailed routing
     - Left after 10 minutes
   * - ``bridge-route-1``
     - +4.8
     - -56.4
     - -592.6
     - 59,567
     - about 9,900
   * - ``bridge-route-2``
     - +9.8
     - -11.4
     - -217.0
     - 27,396
     - 115

The crossbar paths shortened by some 45 ps, since their wires no longer
detour around crowded edges, but they still lead the failing paths on the
global routes (``u_xbar.snp_in_addr[32]`` to ``u_slice1``, -11.4 ps). Ahead
of them in the flow's own report are paths from ``scan_en`` to the
``ring_clk`` registers of the ring node (-16.6 ps): the flow leaves
``scan_en`` free and times it against ``core_clk``, so its buffer tree meets
the bound of the crossings into ``ring_clk``. In functional mode
``scan_en`` is held at 0 and these paths do not exist.

From the eleventh round on, the count stayed at 115, every one a same-net
marker, most of them on M6 and M7 next to the top's own pins and the beat
queues. The route had no way to be ended early with its result kept, so we
stopped it, and the detailed route stage now ends after the round in
progress once ``stop_route`` appears in the level's build folder
(``bridge-route-3``).
