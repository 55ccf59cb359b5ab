bridge-route-22
===============

The top from the RTL of commit c0f1981 (a data message's credits freed as
its header arrives, request queue 16 and line queue 16 entries, read starts
on a stale request bit) on ``slice-route-15``, with the flow of commit
c877a19, which sizes each of the top's four beat-queue SRAM clock buffers
to the arrival of the registers on its leaf. ``make route views`` with
THREADS=8.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bridge-route-21``
     - ``bridge-route-22``
   * - Synthesized cells (synthesis report)
     - 35,404
     - 36,771
   * - Setup, flow, SS after extraction (ps)
     - +49.5
     - +41.3
   * - Hold, flow, FF (ps)
     - +7.7
     - +8.9
   * - Router violations
     - 0
     - 0
   * - Utilization of the top logic (targets check)
     - 40.4%
     - 41.5%
   * - SLVT share, all cells
     - 4.8%
     - 4.4%
   * - Spare cells
     - 2.09%
     - 2.12%
   * - Delay buffers in front of the slices' clock pins
     - not recorded
     - 1, 1, 2, 2

Every project check passes on this layout (``make checks``, ``make
checks-bad``): flat worst setup +41.3 ps (SS), worst hold +8.9 ps (FF),
partition port skew -7.9 to +12.4 ps at SS and +6.8 to +21.9 ps at FF
against 25 ps, 20 scan chains shifted, no unknown control output after
reset; the netlist is proved equal to the RTL (``make equiv`` on the
routed netlist with scan, exit 0). The SRAM clock buffers are three
``BUFx8`` and one ``BUFx12f``, each within 5.6 ps of its leaf's registers
at SS. Revision B on this layout is ``bridge-eco-b-4``.
