slice-route-10
==============

The slice on the frozen outline, 142.008 x 115 um, with the macros where
``slice-route-9`` had them (``slice-outline``). It routed clean, with setup
+37.4 ps at SS and hold +11.1 ps at FF after extraction in the flow, and
51.6% utilization (3,687 um2 of cells over 7,143 um2 of rows).

Its clock pin was the fault. The tree builder placed the root buffer
(``clkbuf_0_core_clk``, ``BUFx16f``) at 67.8, 61.0 um, among the
registers, 74 um from the pin, so the pin drove 83 um of wire and its
timing view gave ``core_clk`` 15.4 fF, where the first outline's slice had
3.7 fF with the root buffer 14.6 um from the pin. The views measure the
port registers' latency from an ideal edge at the pin (156.0 ps), so the
delay that the top's ``BUFx2`` takes to drive that load lay outside it.
In the top built on this slice (``bridge-route-16``) the flat check found
each slice's port registers 30.0 to 46.6 ps after the top's registers that
face them (limit 25 ps). At slice 0 the clock pin was reached at 267.8 ps,
and the port registers 178.2 ps later, 22 ps more than the view said.

The tree stage now moves the slice's root buffer beside its clock pin,
where it drives the long wire itself (``slice-route-11``).
