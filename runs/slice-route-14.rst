slice-route-14
==============

The slice from the RTL of commit d1b21aa: a hit on a good way wins over a
double-bit tag error in another way, and the slice holds its mesh lines and
``RETRY`` answers for a start of the top (pins ``mesh_out_waiting`` and
``mesh_out_start``, 1,119 pins in all) and takes a request start with both
bits of ``d2d_out_start`` for a forwarded read. The flow, settings and
outline are those of ``slice-route-13``; ``make route views`` with
THREADS=8.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-route-13``
     - ``slice-route-14``
   * - Synthesized cells
     - 20,226
     - 20,335
   * - Setup, flow, SS after extraction (ps)
     - +41.2
     - +28.9
   * - Hold, flow, FF (ps)
     - +10.7
     - +7.5
   * - Router violations
     - 0
     - 0
   * - Utilization (targets check, routed)
     - 52.9%
     - 52.3%
   * - Spare cells
     - 2.04%
     - 2.06%
   * - SLVT share
     - 13.4%
     - 4.8%
   * - Port registers' latency from the pin, SS view (ps)
     - 166.8
     - 184.1

The top built on this slice is ``bridge-route-20``.
