bridge-route-10 to bridge-route-13
==================================

Four layouts of the top with clock gates, each from a clean build with the
slice of the same scripts (``slice-route-9`` for the last two). The RTL is
that of ``bridge-route-9``. The last layout is from commit e1be08d and is
the one of ``bridge-signoff-2``.

Causes and fixes
----------------

* Size. Synthesis now gates the top's registers where 16 bits or more load
  on one enable (1,058 ICG cells), which removes the hold multiplexer of
  each bit behind them: 47,592 cells, buffers and ties aside, against
  68,962. A minimum of 4 bits gave 50,145 cells and 64 bits gave 52,834.
* Gates in scan. Synthesis ties each gate's test enable low, and the scan
  swap joins it to ``scan_en``. The clock-port trace of the tree stage
  stopped at a gate's output only after an SRAM of the egress beat queue
  was found hung on a gated leaf (``clockgate$_38``): it now stops at any
  cell that is not a buffer or an inverter.
* Common period. The top's first whole sign-off timed out in its timing
  audit with STA-1010 (no common period of ``core_clk`` and ``ring_clk``).
  The functional constraints now give ``ring_clk`` eight core periods
  (9.408 ns), and ``signoff --early`` passes sdc, constrained and
  exceptions in three minutes.
* ``scan_en`` into ``ring_clk``. Port budgets count from the mean core clock
  arrival, about 580 ps, which left ``scan_en`` to the ring flops' enables
  at -133 ps in the flow. The flow leaves the setup of those paths out,
  since the shift mode times them at 10 ns.
* Nets without parasitics. Among the drivers that the flat session found
  without parasitics were each slice's ``scan_out[2]_unused``, a tie net
  left by stitching that also feeds an SRAM's write data, with brackets in
  its name, and six buffers and inverters at the top that synthesis had put
  on the scan outputs and that drove nothing once the chains ran through
  the partitions. The cut net is now named without brackets, and
  stitching removes cells that drive nothing (18 at the top, with their
  chains). With both changes no net is timed without parasitics; which of
  the two cleared the count of four was not separated.
* Spares. The tree and repair add about 10% (slice) and 20% (top) to the
  cell area after the spares are sized, so they are now sized at 2.3% and
  2.5% of the placed area.
* Port skew. With the fixed pair of delay buffers of ``bridge-route-9`` the
  slices' port registers were -0.4 to -15.3 ps from the top's at SS in
  ``bridge-route-10``, and -41.9 to -58.6 ps in ``bridge-route-11``, whose
  only changes were the spares and the stitch clean-up: the gated tree
  moved the top's port registers by 44 ps. The tree stage now measures the
  gap (``bridge-route-12``) and adds one ``BUFx2`` at a time.
* Input hold seen flat. ``bridge-route-12`` gave -8.3 ps of hold at FF on
  ``mesh_rxdat_flit[110]`` into ``u_mesh_rx.dat_in[110]`` in the flat check.
  The port budgets count from the register nearest the mean clock arrival,
  and flat, with the slices' registers, that register is clocked at
  250.9 ps against a mean of 277.5 ps over the top's own registers. The flow
  now holds the ``core_clk`` inputs 30 ps earlier (``bridge-route-13``).

Results
-------

Flow figures are after extraction with SS and FF loaded together; flat
figures are from ``make flat-timing``.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-10
     - route-11
     - route-12
     - route-13
   * - Setup, flow, SS (ps)
     - +20.0
     - +9.4
     - +37.1
     - +33.7
   * - Hold, flow, FF (ps)
     - +5.8
     - +9.1
     - +9.4
     - +7.0
   * - Hold, flat, FF (ps)
     - +5.7
     - +9.1
     - -8.3
     - +7.0
   * - Port skew, flat, SS, slices 0 to 3 (ps)
     - -5.4 / -0.4 / -15.1 / -15.3
     - -58.6 / -56.0 / -49.4 / -41.9
     - -1.1 / +13.4 / +4.4 / +18.6
     - -4.8 / +7.5 / +9.4 / **+26.0**
   * - Port skew, flat, FF (ps)
     - -7.1 / -5.0 / -7.4 / -6.0
     - -31.5 / -34.3 / -24.6 / -20.5
     - -3.2 / +6.2 / +8.4 / +16.3
     - -6.1 / +2.7 / +14.5 / +23.3
   * - Nets without parasitics, flat
     - 4
     - 0
     - 0
     - 0
   * - Spare cells, top
     - 1.92%
     - 2.09%
     - 2.13%
     - 2.11%
   * - Utilization, top
     - 44.5%
     - 44.4%
     - 43.6%
     - 44.0%
   * - Router violations
     - 0
     - 0
     - 0
     - 0

Every layout routed with no violation and no antenna fault. In
``bridge-route-13`` the limits of the flat check are missed twice, both
listed in ``signoff/pending``: slice 3's port registers run 26.0 ps after
the top's at SS (limit 25 ps), and the top's registers that face slices 0,
1 and 3 spread from 437.7 to 487.3 ps at SS about a mean of 468.9 ps (limit
30 ps from the mean). The early end is the crossbar's ``snp_in_txn_id``
registers and the late end the egress's ``part_flit[0]`` registers. The
measured gap at the tree stage was within 2.6 ps for every slice, and
routing moved the slices 4 to 23 ps later against the top's registers. The
slice's port registers would be better aimed a few picoseconds early, with
a finer step than one ``BUFx2``; that is not yet tried.

The flat check now finds no net without parasitics. The scan shift
simulation (3 and 20 chains) and the four-state reset simulation pass.
