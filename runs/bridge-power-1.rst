bridge-power-1: the top's power, drop and shift-mode timing
===========================================================

The layout of ``make-signoff-4`` (RTL of commit 67c6d69), rebuilt on a new
machine by ``make route views``, was run by the sign-off command 1.6d with
``--only timing,power,ir`` on the top's configuration, with the top's
locked limits that give macro power to ``fakeram7_64x256`` alone::

    PASS  slack        42 of 42 items passed, 376 s
    FAIL  power        4 of 5 items passed, 382 s
            fail pending/*: nothing fails under the pending row opc_bridge:power: remove the row
    FAIL  ir           2 of 3 items passed, 632 s
            fail pending/*: nothing fails under the pending row opc_bridge:ir: remove the row
    FAIL  constrained  18 of 19 items passed, 1399 s
            fail crossings/shift: core_clk to ring_clk: no bound on the paths to clockgate$_742/SE, clockgate$_743/SE and 92 more; ring_clk to core_clk: no bound on the paths to clockgate$_1/SE, clockgate$_10/SE and 16564 more

Power and drop, with the slices counted by their own runs:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Power, workload run, TT
     - 38.57 mW (macros 21.88, internal 18.72, switching 7.31, leakage 0.55, clock 4.66)
   * - Static drop, VDD
     - 0.986% (6.9 mV) at the first beat queue, limit 1.25%
   * - Static drop, VSS
     - 1.000% (7.0 mV) at the first beat queue, limit 1.25%

Both checks failed only on their pending rows, which were then removed.

The shift-mode constraints of this run left scan_en free and gave it a
second input delay from ring_clk, with false paths between the two clocks'
copies. The ``constrained`` check counts those as crossings without a
bound, so the shift constraints were changed: scan_en takes its budget from
core_clk alone, and the bound from core_clk into ring_clk starts at the
core_clk registers, so that scan_en is timed into the ring_clk registers
as a path of the shift clocks. One timing session on the same layout and
parasitics (SS) with those constraints gave:

.. list-table::
   :header-rows: 1

   * - scan_en into
     - Setup slack
     - Hold slack
   * - ring_clk registers and clock gates
     - +5,190 ps
     - +393 ps
   * - core_clk registers and clock gates
     - +5,387 ps
     - +105 ps

The slice's own run (``--only timing``) on its shift constraints without
case analysis gave scan_en +4,726 ps of setup at SS and +51 ps of hold at
FF. The whole sign-off of the new layouts judges both again.
