slice-route-13
==============

The slice with the second early start of design review case W2: a snoop
that arrives behind a queued job or a staged request raises its waiting
bit at once. The flow and the outline are those of ``slice-route-12``.
The change itself is a few gates, but synthesis gave 424 more cells, and
the utilization rose to 52.9%, just under the 53% of the plan.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-route-12``
     - ``slice-route-13``
   * - Synthesized cells, buffers and ties aside
     - 19,797
     - 20,221
   * - Setup, flow, SS after extraction (ps)
     - +48.2
     - +41.2
   * - Hold, flow, FF (ps)
     - +9.7
     - +10.7
   * - Router violations
     - 0
     - 0
   * - Utilization (targets check, routed)
     - 51.6%
     - 52.9%
   * - Spare cells
     - 2.06%
     - 2.04%
   * - SLVT share
     - 12.6%
     - 13.4%
   * - Port registers' latency from the pin, SS view (ps)
     - 194.5
     - 166.8

The top built on this slice is ``bridge-route-19``. The utilization leaves
0.1 point to the plan's limit, so a further RTL change to the slice will
need its area looked at before layout.
