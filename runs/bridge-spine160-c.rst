bridge-spine160-c
=================

Two faults showed at the top after the spine reached 160 um.

In ``bridge-spine160-a`` the scan outputs of the four partitions broke the
slew limit at the top::

  u_slice1/scan_out[0]                  320.00  499.41 -179.41 (VIOLATED)

Each slice chain ended in an ``INVx1`` next to its last flop, which drove
the wire to the partition pin and on across the spine. The stitch now ends
every chain in an ``INVx3`` (odd length) or a ``BUFx4`` (even length) beside
its ``scan_out`` pin, and repair buffers the wire from the last flop inside
the partition. The electrical report of both levels is then empty.

In ``bridge-spine160-b`` the worst path was a crossbar register behind a
partition pin::

  u_xbar.snp_in_valid[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)   134.9 ps, 9.3 fF
  u_slice0/snp_in_valid (opc_slice)                           223.0 arrival
  slack 21.9

The flow kept repair away from every ``SDF*`` cell, so the swapped scan
flops stayed at the drive that synthesis gave the plain flops. Repair may
now resize them.

.. list-table::
   :header-rows: 1

   * - Run
     - Top WNS (ps)
     - Slice WNS (ps)
     - Top utilization
     - Slew faults
   * - ``bridge-spine160-a``
     - +71.2
     - +28.8
     - 48.8%
     - 18
   * - ``bridge-spine160-b``
     - +21.9
     - +24.6
     - 47.5%
     - 0
   * - ``bridge-spine160-c``
     - +52.1
     - +71.3
     - 47.5%
     - 0

The slices were rebuilt between these runs as their RTL changed, so the top
WNS of ``bridge-spine160-a`` comes from an earlier slice view. Hold is with
ideal clocks and unrepaired. Nothing was routed beyond a trial global
route, which had no overflow at either level (4.6% of the top and 28% of
the slice above what detailed routing can fill).
