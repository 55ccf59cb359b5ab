bridge-route-18
===============

The top after freeze with the start permission (design review cases S6 and
V1), on the frozen outline with the slice of ``slice-route-12``. The egress
lost its per-slice answer queues, request queues and beat stages, so the
top synthesizes to 34,374 cells, buffers and ties aside (47,582 at
freeze), and its utilization fell to 39.6% of the spine that was sized for
the larger top. The tree stage put one delay buffer in front of each slice
and estimated their port registers -6.4 to +9.6 ps from the top's at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bridge-route-17``
     - ``bridge-route-18``
   * - Setup, flat, SS (ps)
     - +35.6
     - +43.6, from a crossbar register into slice 3
   * - Hold, flat, FF (ps)
     - +5.7
     - +9.7, inside slice 0 in scan order
   * - Port skew, flat, SS, slices 0 to 3 (ps)
     - +0.6 / +9.4 / +6.6 / +4.8
     - -3.7 / -5.3 / +12.7 / +10.4
   * - Port skew, flat, FF (ps)
     - +9.0 / +15.8 / +12.0 / +10.8
     - +12.0 / +11.8 / +16.1 / +14.1
   * - Router violations
     - 0
     - 0
   * - Utilization (targets check, routed)
     - 51.9%
     - 39.6%
   * - Spare cells
     - 2.08%
     - 2.05%
   * - SLVT share
     - 10.9%
     - 4.3%

Every project check passes on this layout (``make checks``): flat timing in
both modes at SS and FF, scan shift through the slice's 3 chains and the
top's 20, the four-state reset and the measured targets. The outline stays
as frozen, so the spine now has room to spare.
