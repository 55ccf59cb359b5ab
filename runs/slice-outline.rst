slice-outline
=============

Four ways to take the slice's rows down to what its measured cells need at
53%, each run from the floorplan to global route on the netlist of
``slice-route-9``. The first outline was 150 x 115 um with 46.5%
utilization after routing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Outline (um)
     - Macros
     - Die over capacity
     - Tracks over 115%
     - Setup at global route, SS (ps)
   * - first outline (``slice-route-9``)
     - 150 x 115
     - as placed
     - 22%
     - 1,599
     - +14.4
   * - narrower, macros west
     - 142.008 x 115
     - buffer 4 um, tags 3 and 4 um west
     - 29%
     - 2,625
     - +29.2
   * - narrower, macros a little west
     - 142.008 x 115
     - buffer 2 um, tags 2 and 3 um west
     - 22%
     - 1,629
     - not read
   * - narrower, macros kept
     - 142.008 x 115
     - as placed
     - 24%
     - 1,196
     - +23.5
   * - lower
     - 150 x 107
     - as placed
     - global route failed (GRT-0232)
     -
     -

Moving the buffer west squeezed the strip between the last data macro and
the buffer's 523 pins, and the worst spot (139% of capacity near 95.8,
86.6 um) lay in front of those pins. With every macro kept, the rows come
out of the strip at the pin edge, and fewer tracks were over capacity than
on the first outline. The lower slice lost 8 um of the strip above the data
macros, where the tracker and pipeline control sit, and the band between
the tags and the buffer shrank to under 3 um of rows. Its placed
utilization was 52.4% and global route stopped.

We took the narrower slice with its macros kept (``slice-route-10``).
