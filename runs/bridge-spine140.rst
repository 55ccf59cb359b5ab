bridge-spine140
===============

With a 140 um spine the top placed, but the floorplan check failed on
utilization::

  FAIL utilization: 57.3% (14873 um2 of cells over 25953 um2), target at most 52%

Placement repair added 1,380 buffers (986 long wires across the spine) and
resized 14,973 cells, so the cells grew from about 12,600 um2 after the scan
swap to 14,873 um2. The worst setup path was a crossbar register feeding two
partitions, ``u_xbar.snp_in_addr[19]`` to ``u_slice1/snp_in_addr[19]``,
through four buffers (-11.8 ps).

At 52% with 5% more for the clock tree the top needs about 30,000 um2 of
rows, so we widened the spine to 160.002 um (``bridge-spine160``).

.. list-table::
   :header-rows: 1

   * - Run
     - Spine (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold, ideal clocks (ps)
   * - ``bridge-spine140``
     - 140.022
     - 57.3%
     - -11.8
     - -15.6
     - -7.0
   * - ``bridge-spine160``
     - 160.002
     - 48.8%
     - +71.2
     - 0
     - -7.0

Hold is shown with ideal clocks and is not repaired before the clock tree.
No run has been routed, so overflow is the global placer's density overflow
and there is no DRC count.
