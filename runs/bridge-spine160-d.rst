bridge-spine160-d
=================

The floorplan check gained a count of the cells in the channels between
partitions, and on ``bridge-spine160-c`` it found none there but taps: the
ring's port registers stood in the spine. The macro stage had fenced them,
but the scan swap rebuilds every flop under its own name, and the new
instances were in no group. The swap now puts each rebuilt flop into the
fence group of the one that it replaces.

The fence also found only the ``ring_out`` registers. The ``ring_in``
registers sit behind the synchronous reset gate, so the search now follows
an input through up to two gates. Each channel is now a region of its own,
so that the ``ring_in`` registers stand in the left channel and the
``ring_out`` registers in the right one::

  ring port registers fenced into the west channel: 17
  ring port registers fenced into the east channel: 17
  PASS channel_cells: ring port registers in the channels: 34, other cells: 0

.. list-table::
   :header-rows: 1

   * - Run
     - Registers in the channels
     - Top WNS (ps)
     - Top utilization
   * - ``bridge-spine160-c``
     - 0
     - +52.1
     - 47.5%
   * - ``bridge-spine160-d``
     - 34
     - +70.3
     - 46.8%

The top netlist also changed between the two runs (69,271 cells and 20,503
registers in ``bridge-spine160-d``). The worst path of ``bridge-spine160-d``
is ``u_xbar.snp_in_addr[0]`` into ``u_slice1/snp_in_addr[0]`` (+70.3 ps).
The worst path across the spine from a partition output is
``u_slice3/d2d_out_flit[203]`` (194.8 ps after the clock) into
``u_egress.part_flit[3][203]`` (573.2 ps, +506.9 ps). Hold is with ideal
clocks and unrepaired.
