bridge-route-16
===============

The top of ``bridge-route-15`` with the M7 straps at an offset of 7.48 um.
The router ended with no violations, in 287 s of detailed routing on eight
threads. The flat check passed setup and hold (+38.7 ps at SS, +8.0 ps at
FF) but failed the skew at the partition pins in ``func`` at SS:

.. list-table::
   :header-rows: 1

   * - Slice
     - Port skew, flat, SS (ps)
     - Port skew, flat, FF (ps)
     - Tree stage's estimate, SS (ps)
   * - ``u_slice0``
     - +33.8
     - +11.9
     - +24.5
   * - ``u_slice1``
     - +40.9
     - +10.4
     - +22.2
   * - ``u_slice2``
     - +30.0
     - +9.5
     - +24.6
   * - ``u_slice3``
     - +46.6
     - +15.5
     - +31.2

Positive figures are the slice's port registers after the top's. Even at
the tree stage one delay buffer left each slice 22 to 31 ps late, since the
slice's clock pin carried 15.4 fF of its own wire (``slice-route-10``). The
fix is in the slice's tree stage (``slice-route-11``), and the top is laid
out again on that slice (``bridge-route-17``).
