slice-route-11
==============

The slice of ``slice-route-10`` with its root buffer moved beside the
clock pin at the tree stage. The tree builder places the root among the
registers; the stage then moves it to the core's east edge at the pin's
height, and detailed placement makes it legal.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-route-10``
     - ``slice-route-11``
   * - Root buffer from the clock pin (um)
     - 74
     - 3.5
   * - ``core_clk`` capacitance in the SS view (fF)
     - 15.4
     - 2.9
   * - Port registers' latency from the pin, SS view (ps)
     - 156.0
     - 162.7
   * - Setup, flow, SS after extraction (ps)
     - +37.4
     - +55.0
   * - Hold, flow, FF (ps)
     - +11.1
     - +12.1
   * - Router violations
     - 0
     - 0
   * - Utilization (floorplan check, routed)
     - 51.6%
     - 52.1%

The latency from the pin grew by 6.7 ps, since the root buffer now drives
the long wire, and the pin's load fell to that of the root buffer's input
and 3.6 um of wire. The top built on this slice is ``bridge-route-17``.
