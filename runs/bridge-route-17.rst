bridge-route-17
===============

The top on the frozen outline with the slice of ``slice-route-11``. The
tree stage put one delay buffer in front of slices 0, 2 and 3 and two in
front of slice 1, and estimated their port registers -7.4 to +3.4 ps from
the top's at SS. The router ended clean after 82 s of detailed routing on
eight threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bridge-route-16``
     - ``bridge-route-17``
   * - Port skew, flat, SS, slices 0 to 3 (ps)
     - +33.8 / +40.9 / +30.0 / +46.6
     - +0.6 / +9.4 / +6.6 / +4.8
   * - Port skew, flat, FF (ps)
     - +11.9 / +10.4 / +9.5 / +15.5
     - +9.0 / +15.8 / +12.0 / +10.8
   * - Setup, flat, SS (ps)
     - +38.7
     - +35.6
   * - Hold, flat, FF (ps)
     - +8.0
     - +5.7
   * - Utilization (floorplan check, routed)
     - not read
     - 51.9%

Every project check passes on this layout (``make checks``): flat timing in
both modes at SS and FF, scan shift through the slice's 3 chains and the
top's 20, the four-state
reset, and the measured targets (spares 2.07% and 2.08%, SLVT 5.2% and
10.9%, the keep-out clear). The worst flat hold path, +5.7 ps at FF, lies
inside the top, between two entries of a mesh snoop queue in the scan
order. The top's utilization keeps 0.1% below its 52% target.
