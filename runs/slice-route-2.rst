slice-route-2
=============

With the M6 straps at 10.8 um, global routing had 20% of the die over
what detailed routing can fill (27% in ``slice-route-1``), and detailed
routing fell to two violations in six rounds. Both are metal spacing on M4
between the obstructions of the two tags of a column::

  violation type: Metal Spacing
    srcs: inst:g_tag\[0\].u_tag.u_macro inst:g_tag\[1\].u_tag.u_macro
    bbox = (104.3200, 28.0000) - (112.4800, 28.0320) on Layer M4

Moving the upper tag onto the M4 grid (``slice-route-0``) opened a gap of
0.032 um between the two macros, narrower than the M4 spacing. Abutted, the
obstructions merged. The upper tag of each column now stands 0.096 um above
the lower one before the move to the grid, so at 28.128 um, 0.128 um apart.

.. list-table::
   :header-rows: 1

   * - Run
     - M6 strap pitch (um)
     - Die over detailed-route capacity
     - Violations left
     - WNS at SS after global route (ps)
   * - ``slice-route-1``
     - 5.4
     - 27%
     - 748
     - +27.4
   * - ``slice-route-2``
     - 10.8
     - 20%
     - 2
     - +45.4

The sparser M6 straps are not yet judged for static IR drop.
