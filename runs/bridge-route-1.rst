bridge-route-1
==============

The first route of the top, on the netlist of the top's RTL as it stood
and the views of the routed slice (before ``slice-signoff-1`` changed its
grid over the tags).

The tree builder balanced ``core_clk`` to the partitions' insertion delay,
which their views give (about 200 ps inside the partition at SS). The top's
registers came out at a mean of 425 ps at SS and 251 ps at FF, and
``ring_clk`` at 341 ps and 202 ps. After the tree setup was met by 4.8 ps at
SS and hold by 10.0 ps at FF.

On the global routes the repair left setup 56.4 ps short at SS (TNS
-592.6 ps). Every failing path starts at a crossbar register that feeds two
partitions, one on each side of the spine::

  -56.4  u_xbar.snp_in_addr[30]$_DFF_P_ -> u_slice1
  -42.7  u_xbar.snp_in_addr[25]$_DFF_P_ -> u_slice1
  -28.7  u_xbar.snp_in_addr[25]$_DFF_P_ -> u_slice3
  -26.2  u_xbar.rsp_in_txn_id[5]$_DFF_P_ -> u_slice0

Placement puts each such register midway, so both partitions see half the
spine's width of wire on top of the slice's own 160 ps input budget. The
flow cannot mend this without copying registers, which the equivalence and
RTL checks would not follow: the crossbar needs a register for each
partition (or each side of the spine) in the RTL.

Detailed routing did not converge within 20 minutes and was stopped.

.. list-table:: Violations after each round
   :header-rows: 1

   * - Round
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Violations
     - 59,567
     - 75,301
     - 42,120
     - 29,061
     - 21,702
     - 9,854
     - 2,931
     - 1,300

Of the 1,300 left, 742 were shorts and 450 metal spacing. They sat in two
places: at the west edge of the spine where the partitions' pins turn from
M4 and M6 onto M3 and M5 (x 150 to 160 um, y 100 to 120 um, next to the
mouth of the left channel), and on M6 in front of the beat queues' pins
(x 210 to 220 um). Global routing had flagged the first (up to 153% of what
detailed routing can fill near (159.6, 114.0) um).

As in the slice, global placement now keeps out of a 3 um strip along each
partition edge of the spine and a 4 um strip in front of each beat queue's
pins (``bridge-route-2``).
