bridge-route-20
===============

The top from the RTL of commit d1b21aa, on ``slice-route-14``: mesh
answers for a slice node of another die go to the adapter; a data message
that a link drop cuts leaves nothing behind, in the ingress and the inbound
mesh; beats take the pools fixed at their header; freed credits are granted
a cycle sooner; the reset epoch counts at every core reset; the slices' mesh
lines and ``RETRY`` answers start at the top's permission, with a four-line
and a four-entry ``RETRY`` queue, and mesh reads enter a slice against its
request credits alone; the egress gives a request start between permits.
The flow, settings and outline are those of ``bridge-route-19``; ``make
route views`` with THREADS=8.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bridge-route-19``
     - ``bridge-route-20``
   * - Synthesized cells
     - 35,071
     - 35,412
   * - Setup, flow, SS after extraction (ps)
     - +66.8 (sign-off)
     - +45.2
   * - Hold, flow, FF (ps)
     - +9.5 (sign-off)
     - +9.3
   * - Router violations
     - 0
     - 0
   * - Utilization of the top logic (targets check)
     - 39.0%
     - 40.4%
   * - Spare cells
     - 2.08%
     - 2.09%
   * - SLVT share, all levels
     - 1.1% (top)
     - 4.9%

Every project check passes on this layout (``make checks``): flat timing in
both modes at SS and FF (worst setup +39.8 ps, worst hold +7.4 ps, partition
port skew -1.3 to +18.0 ps at SS), scan shift through the slice's 3 chains
and the top's 20, the four-state reset and the measured targets.
