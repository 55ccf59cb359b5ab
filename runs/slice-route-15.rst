slice-route-15
==============

The slice from the RTL of commit c0f1981: six request credits
(``SLICE_REQ_CRD``, was four) and the read starts on a stale request bit;
the flow of commit c877a19, whose clock tree stage leaves the root buffer
where the tree builder placed it, with a buffer of its size beside the
clock pin, and sizes each SRAM's clock buffer to the arrival of the
registers on its leaf. ``make route views`` with THREADS=8.

The first layout of this RTL, with the flow before commit c877a19 (root
buffer moved to the pin, SRAM buffers of their leaf's size), is the middle
column. Its tree had three levels, the root driving eight buffers across
the slice; moved to the pin, the root reached them over wires of different
lengths, so the registers spread from 93 to 145 ps at SS and the tag
register files, on a ``BUFx4`` with 50 fF of clock pins, came at 323 ps,
70 ps after their leaf. Hold repair then took the layout past the
specification's utilization. That layout was signed off once (SIGNOFF PASS,
setup +32.2 ps, hold +10.8 ps) before the cause was found, and is not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-route-14``
     - first layout, RTL c0f1981
     - ``slice-route-15``
   * - Synthesized cells
     - 20,335
     - 20,512
     - 20,512
   * - Hold buffers after the tree stage
     - 301 (RTL e68a626, same flow, rebuilt here)
     - 1,580
     - 278
   * - Hold buffers in the routed netlist
     - 746 (same)
     - 3,091
     - 844
   * - Setup, flow, SS after extraction (ps)
     - +28.9
     - +22.4
     - +44.6
   * - Hold, flow, FF (ps)
     - +7.5
     - +11.1
     - +10.1
   * - Router violations
     - 0
     - 0
     - 0
   * - Utilization (targets check, routed)
     - 52.3%
     - 56.3% (fails, 53%)
     - 53.0%
   * - Spare cells
     - 2.06%
     - 1.96% (fails, 2%)
     - 2.08%
   * - SLVT share
     - 4.8%
     - 14.7%
     - 5.4%
   * - Port registers' latency from the pin, SS view (ps)
     - 184.1
     - not read
     - 193.4

The SRAM clock buffers on ``slice-route-15``: ``BUFx12f`` for the four tag
register files, ``BUFx8`` for the four data arrays and the write-back
buffer, each within 6.1 ps of the registers on its leaf at SS. The top
built on this slice is ``bridge-route-22``.
