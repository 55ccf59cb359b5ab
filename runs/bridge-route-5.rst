bridge-route-5
==============

The top from the netlist of ``bridge-route-4``, with the layout tool's
crosstalk buffering turned off and two local fixes at the die edge and the
keep-out. It routed clean.

Causes
------

* Repair at global route. In ``bridge-route-4`` repair added 21,855 buffers
  after global routing, nearly all for crosstalk on nets that run into or
  over the partitions (the tool reported 19,255 such nets). No limit of the
  specification asks for that repair. The cells in a box of 10 x 17 um at
  the mouth of the left channel (x 150 to 160 um, y 108 to 125 um) filled
  28% of its rows after placement, 42% after the clock tree and 91% after
  global routing (1,267 buffers), and the tightest place of the global
  route moved from the beat-queue pins (122%) to the mouth (151%). Almost
  all 105 nets in the violations at the mouth were links between such
  buffers on the crossbar's broadcast buses, mainly ``dat_in_data``.
* Pins at the ends of the spine. With the repair off, one violation was
  left: an M6 spacing fault at ``scan_in[0]`` (x = 150.0 um), where the
  partition's obstruction leaves no track on one side. ``scan_in[10]`` at
  the other end (x = 310.0 um) took a 232 um detour to a buffer 1.3 um away
  and cost 68.7 ps at SS.
* A rail beside the keep-out. The router left one marker that it does not
  count: the cut VDD rail at y = 25.11 um ended 0.022 um from the keep-out's
  M2 obstruction, where the end-of-line rule needs 0.031 um.

Fixes
-----

* The top's settings turn the crosstalk repair off (``crosstalk_repair 0``,
  acted on by the layout tool's setup hook, see ``tools/README.rst``). The
  slice keeps it.
* Pin placement keeps the 3 um pin strips at both ends of the north and
  south edges free of pins.
* The rows cut by the keep-out end 0.05 um short of it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bridge-route-4``
     - ``bridge-route-5``
   * - Router violations
     - 198 (stopped after 23 min), 1 not counted
     - 0, and 0 from the DRC check of the routed database
   * - Buffers added at global route
     - 21,855 + 2,119
     - 18 + 20
   * - Tightest place after repair
     - 151% at (158.5, 114.0) um
     - 138% at (213.2, 86.6) um, the beat-queue pins
   * - Utilization (floorplan check, routed DEF)
     - 54.2%
     - 48.2% (14,757 of 30,597 um2)
   * - Setup SS / FF after the tree (ps)
     - +1.2 / +306.5
     - +25.2 / +312.8
   * - Setup SS / FF extracted (ps)
     - -6.0 / +266.6
     - +52.6 / +303.8
   * - Hold SS / FF extracted (ps)
     - +20.0 / +9.7
     - +21.5 / +9.6
   * - Detailed route
     - 11 rounds, stopped
     - 10 rounds, 1,847 to 0, 67 s

Not checked
-----------

Crosstalk is now neither repaired nor measured at the top: no limit asks
for it and sign-off does not check it. Sign-off, the GDS and the own checks
were not run on this layout, which was made from the earlier netlist; the
next run (``bridge-route-6``) takes the same scripts with the current RTL.
Six nets were left without a driver, buffer chains on nets that scan
stitching had renamed; the stitch script now keeps the input port's name on
such a net.
