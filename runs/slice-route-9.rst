slice-route-9
=============

The slice of the current RTL with the flow of commit e1be08d. Against
``slice-route-8`` three things changed: spares are sized at 2.3% of the
placed cell area (was 2%), the net that stitching cuts from ``scan_out[2]``
is named ``scan_out_2_unused``, and the views stage also writes the mean
insertion delay of the slice's port registers at SS (202.5 ps over 2,940
registers), which the top's tree stage reads.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-route-8``
     - ``slice-route-9``
   * - Setup, SS, after extraction (ps)
     - +61
     - +31.6
   * - Hold, FF (ps)
     - +10
     - +9.1
   * - Router violations
     - 0
     - 0
   * - Utilization (targets check)
     - 45.7%
     - 46.5%
   * - Spare cells
     - 1.81%
     - 2.05%

Setup fell by 29 ps with the larger spare share and a new placement; it
stays above the 10 ps margin of the flow. The slice's own whole sign-off on
this layout is ``slice-signoff-5``.
