slice-route-3
=============

With the upper tags 0.128 um above the lower ones, the slice routed with no
violation after the clock tree, two rounds of repair on the global routes
and fill. The antenna check found nothing (the kit's LEF has no antenna
rules). The flow's own figures are taken after extraction, with the slow
and the fast corner loaded together.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - Clock tree
     - +44.6
     - +23.0
     - +373.5
     - +10.0
   * - Global route
     - +45.4
     - +27.3
     - +389.3
     - +10.3
   * - Routed, extracted
     - +51.8
     - +21.0
     - +395.7
     - +7.7

The sign-off try (``--only slack,electrical,clocks``, 12 minutes, most of it
in the clock check) read the same layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +55.0 / +286.2 / +403.0 ps
   * - Hold slack, func, SS / TT / FF
     - +20.7 / +14.2 / +8.9 ps
   * - Setup slack, shift, SS
     - +5,127 ps
   * - Mean clock arrival, SS / TT / FF
     - 214 / 154 / 121 ps
   * - Clock skew, port skew
     - 22.6 ps, 15.6 ps
   * - Clock slew at the registers
     - 37.2 ps

slack and clocks passed. electrical failed on one item::

  fail port_buffers: 55 ports meet logic with no buffer or pad between:
  csr_epoch, csr_inject_dbe, csr_inject_sbe, csr_slice_id[0], csr_slice_id[1]
  and 50 more

Repair had buffered the ports whose wires were long, and left the rest
driving or loading logic directly. Placement now puts a buffer on every
input and output port before repair (``buffer_ports``), which added 402
input and 588 output buffers. The flow's slack after that change, routed
and extracted: +60.1 ps setup and +27.2 ps hold at SS, +11.8 ps hold at FF,
no router violation.

Not run in the try: every other group of the sign-off (see the whole run).
