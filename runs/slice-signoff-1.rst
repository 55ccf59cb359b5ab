slice-signoff-1
===============

The first whole sign-off of the slice ran on the routed slice with a
buffer on every port (``slice-route-3`` plus ``buffer_ports``). It took
30 minutes at ``-j 4`` and 5.2 GB. Twenty-three checks passed, among them
slack, clocks, electrical, corners, routing, placement, grid, macros, drc,
lvs and equiv. Five failed::

  FAIL  structure  fail unread_input: 13 unread inputs not listed under
        [[allow]] what = "unread_input": dat_in_txn_id[10], dat_in_txn_id[11], ...
  FAIL  gatesim    %Error: opc_pair_fifo.sv:81: Assertion failed in
        opc_bridge_tb.dut.u_egress.g_collect[1].u_answer_queue: pair FIFO overflow
  FAIL  ir         fail drop/VDD: 1.5207 % (at most 1.25), 10.6 mV at
        g_tag[1].u_tag.u_macro (108.4, 42.048)
        fail drop/VSS: 1.5759 % (at most 1.25), 11 mV at g_tag[0].u_tag.u_macro
  FAIL  mutants    fail all: 60 % (at least 85), 18 of 30 caught
  ERROR record     runs/signoff.csv has no row for opc_slice

Of these, only ir belongs to the layout. The unread inputs are in the slice
RTL, the assertion fires in the top's egress (the slice is simulated inside
the top's testbench), the mutants are the testbench's, and the record row
comes from a run with ``--record``.

The drop is at the four tags alone. The worst logic cell sees 0.65%. Each
tag takes its 1 mW over M4 stripes that run across its 8.36 um width, and
the core's M5 straps, a pair in every 5.4 um, cross each tag once or twice.
With the M6 straps at 10.8 um (``slice-route-2``) the way from a tag's pins
to the nearest M6 strap is also longer. We leave M6 as it is, since routing
needs it, and give the tags a macro grid of their own with M5 straps every
1.8 um, three times as dense (``slice-signoff-2``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (worst mode and corner)
     - +70.1 ps
   * - Hold slack (worst mode and corner)
     - +11.3 ps
   * - Clock skew, port skew
     - 28.6 ps, 16.7 ps
   * - Mean insertion delay at SS
     - 200 ps
   * - Clock slew at the registers
     - 39.8 ps
   * - Power (workload)
     - 57.2 mW
   * - Placed cells, cell area
     - 26,475, 3,579 um2
   * - Router violations, DRC (beyond stock markers), LVS
     - 0, 0, clean
   * - Static IR drop, VDD / VSS
     - 1.52% / 1.58%
