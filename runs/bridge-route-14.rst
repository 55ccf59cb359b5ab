bridge-route-14
===============

The top from commit bfd8bf2, with the slice of ``slice-route-9`` (rebuilt
from its clock tree stage by the same commit, with an identical DEF). It
was laid out twice, with four threads in a separate build folder before the
commit and again from the commit, and both gave the same DEF.

Causes and fixes
----------------

``bridge-route-13`` missed two limits of the flat check at SS: slice 3's port
registers ran 26.0 ps after the top's (limit 25 ps), and the top's
registers that face the slices spread 31.2 ps below their mean (limit 30
ps). Tracing one register at each end through the tree showed the same
buffers and places at the tree stage and after routing, and only the wires
differing. The crossbar's ``snp_in_txn_id`` registers, on a branch near the
south edge, came 23 ps earlier than the estimate, and the egress's
``part_flit[0]`` registers, on a branch that climbs to y = 164 um and comes
back, 18 ps later.

* The tree stage now aims each slice's port registers 8 ps ahead of the
  top's and gives the last delay buffer the flavour (RVT, LVT or SLVT)
  nearest that aim.
* On the global routes, each top register that faces a slice and runs more
  than 15 ps ahead of its group's mean gets an LVT ``BUFx2`` in front of its
  clock pin, one for each leaf net: 99 registers on 18 leaves.
* A trial that also gave the last delay buffer a new flavour on the global
  routes read the slices 22 to 35 ps early there and chose RVT for all
  four, but the routed layout showed them -4.3 to +16.6 ps from the top's.
  The global routes misjudge the slice's clock pin, so that step was left
  out.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bridge-route-13``
     - ``bridge-route-14``
   * - Setup, flow, SS (ps)
     - +33.7
     - +45.5
   * - Hold, flow, FF (ps)
     - +7.0
     - +5.6
   * - Port skew, flat, SS, slices 0 to 3 (ps)
     - -4.8 / +7.5 / +9.4 / +26.0
     - -14.1 / -3.7 / -9.8 / +0.4
   * - Port skew, flat, FF (ps)
     - -6.1 / +2.7 / +14.5 / +23.3
     - -7.9 / -0.6 / +4.0 / +11.0
   * - Top port registers, SS, lowest and highest against the mean (ps)
     - -31.2 / +18.4
     - -18.7 / +14.3
   * - Worst flat setup / hold (ps)
     - +33.7 / +7.0
     - +42.4 / +5.6
   * - Utilization / spare cells, top
     - 44.0% / 2.11%
     - 44.1% / 2.10%
   * - Router violations
     - 0
     - 0

Every own check passes on this layout (``make checks``): flat timing in
both modes at SS and FF, the scan shift through all 23 chains, the
four-state reset and every measured target. The hold margin at FF, +5.6 ps
on a path into the egress beat-queue macro's write data, is thin, and the
sign-off's hold read 4.8 ps below the flow's on the last layout. The top's
whole sign-off on this layout is ``bridge-signoff-3``.
