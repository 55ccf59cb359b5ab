bridge-route-21
===============

``bridge-route-20`` with at most 12 early port registers on one delay
buffer (``port_register_group``), after ``bridge-signoff-7`` found 62 ps of
clock slew at TT on the 24 registers behind one BUFx2. The setting changed,
so the top was laid out again from its floorplan on the same netlist
(RTL of commit d1b21aa) and ``slice-route-14``; ``make route views`` with
THREADS=8.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bridge-route-20``
     - ``bridge-route-21``
   * - Delay buffers on early port registers, largest load
     - 18, 24 registers
     - 24, 12 registers
   * - Setup, flow, SS after extraction (ps)
     - +45.2
     - +49.5
   * - Hold, flow, FF (ps)
     - +9.3
     - +7.7
   * - Router violations
     - 0
     - 0
   * - Utilization of the top logic (targets check)
     - 40.4%
     - 40.4%

Every project check passes on this layout and on revision B built on it
(``make checks``, ``make checks-bad``, and flat timing, scan shift and the
four-state reset with ``CHECK_REVISION=B``): flat worst setup +39.8 ps
(SS), worst hold +7.4 ps (FF), partition port skew 0.0 to +20.0 ps at SS and
+3.3 to +22.7 ps at FF against 25 ps. Revision B on it takes 14 spare gates
(setup +31.0 ps SS, hold +7.7 ps FF), is proved equal to its RTL, and
changes none of the 22 base layers.
