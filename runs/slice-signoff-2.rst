slice-signoff-2
===============

The tags now sit on a macro grid of their own, with M5 straps every 1.8 um
over them and their halos instead of the core's 5.4 um, and the M4 to M5
and M5 to M6 connections of that grid. Everything else is as in
``slice-signoff-1``. The slice routed with no violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Static drop, worst net
     - Power (workload)
     - Setup SS, flow (ps)
     - Hold FF, flow (ps)
   * - ``slice-signoff-1``
     - 1.58% (11.0 mV, VSS at ``g_tag[0]``)
     - 57.2 mW
     - +60.1
     - +11.8
   * - ``slice-signoff-2``
     - 0.70% (4.9 mV)
     - 57.1 mW
     - +55.0
     - +10.1

The figures are from ``signoff run --only power,ir`` (9 minutes at
``-j 2``). The drop is an estimate, since the macros' power is only the
1 mW or 3 mW that the limits give each of them. The whole sign-off of this
layout is recorded in the run table when it ends.

The whole sign-off of this layout (``-j 2``, started beside the top's
route) had passed lock, design, size, structure, equiv, lvs, placement,
crossings, power, grid, rtl, electrical, parasitics, slack, corners,
routing, ir, bench and macros, with no failure, when this record was
written. The checks still running then (among them drc, gatesim, mutants,
coverage, clocks and record) are in its report under
``build/signoff/opc_slice``. gatesim, mutants and record failed in
``slice-signoff-1`` for reasons outside the layout.
