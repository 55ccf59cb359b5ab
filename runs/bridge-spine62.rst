bridge-spine62
==============

The first top netlist (69,773 cells, 21,926 registers) did not fit the
planned 62 um spine. Global placement stopped before its first iteration::

  [INFO GPL-0019] Utilization:                   202.864 %
  [INFO LPN-0111] In region top-level: the cells, with padding, take 14723.96 um^2,
  and the rows have 7258.03 um^2 beside taps, fixed cells and blockages
  [ERROR GPL-0301] Utilization 202.864 % exceeds 100% in region top-level.

The plan sized the top from about 6,600 flops and 3,150 um2 of cells.
Synthesis gave 17,206 um2 with the four beat queues, so about 11,000 um2 of
cells, 3.5 times the plan. The registers are mostly in the egress collection
of the slice outputs (7,084), the mesh transmit buffers (about 4,600) and the
ingress FIFOs (about 3,800).

We sized the spine from the measured area instead of the plan (floorplan
notes, top outline) and ran ``bridge-spine140``.

.. list-table::
   :header-rows: 1

   * - Run
     - Spine (um)
     - Rows (um2)
     - Outcome
   * - ``bridge-spine62``
     - 62.016
     - 7,258
     - stopped in global placement
   * - ``bridge-spine140``
     - 140.022
     - 25,953
     - placed, 57.3% utilization

Not checked: whether the top's register count is what the architecture
needs. That belongs to the top's RTL and the design review.
