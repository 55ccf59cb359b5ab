bridge-route-19
===============

The top with the egress order of design review cases W1, W2 and W4: a
snoop one or two cycles old ranks above a waiting bit that was passed over
once, and snoops have a permit pointer of their own. It is built on the
slice of ``slice-route-13``, on the frozen outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bridge-route-18``
     - ``bridge-route-19``
   * - Synthesized cells, buffers and ties aside
     - 34,374
     - 35,061
   * - Setup, flat, SS (ps)
     - +43.6
     - +52.1, from a tag SRAM of slice 3 into its mesh output register
   * - Hold, flat, FF (ps)
     - +9.7
     - +9.7, from the ingress request queue in scan order
   * - Port skew, flat, SS, slices 0 to 3 (ps)
     - -3.7 / -5.3 / +12.7 / +10.4
     - +16.5 / +1.1 / -7.4 / -0.3
   * - Port skew, flat, FF (ps)
     - +12.0 / +11.8 / +16.1 / +14.1
     - +13.0 / +5.4 / +12.2 / +13.5
   * - Router violations
     - 0
     - 0
   * - Utilization (targets check, routed)
     - 39.6%
     - 39.0%
   * - Spare cells
     - 2.05%
     - 2.08%
   * - SLVT share
     - 4.3%
     - 1.1%

Every project check passes on this layout (``make checks``): flat timing in
both modes at SS and FF, scan shift through the slice's 3 chains and the
top's 20, the four-state reset and the measured targets.
