slice-route-12
==============

The slice after freeze with the start permission for its adapter output
(design review cases S6 and V1), on the frozen outline and with the flow of
``slice-route-11``. The slice has header pins beside its beat pins, a start
input and a waiting output for each channel, 1,115 pins in all (1,033
before), about 53% of the pin slots on its spine edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-route-11``
     - ``slice-route-12``
   * - Synthesized cells, buffers and ties aside
     - 19,718
     - 19,797
   * - Setup, flow, SS after extraction (ps)
     - +55.0
     - +48.2
   * - Hold, flow, FF (ps)
     - +12.1
     - +9.7
   * - Router violations
     - 0
     - 0
   * - Utilization (targets check, routed)
     - 52.1%
     - 51.6%
   * - Spare cells
     - 2.07%
     - 2.06%
   * - SLVT share
     - 5.2%
     - 12.6%
   * - Port registers' latency from the pin, SS view (ps)
     - 162.7
     - 194.5

The start input reaches the slice's job issue without a register behind
the pin, within its input budget, and no path through it is among the
ten worst of the flow's final report. The top built on this slice is ``bridge-route-18``.
