bridge-route-9
==============

Both levels from the current RTL (five-bit reset epoch, register answer
kept through a core reset), with the flow of commit 5389741: crosstalk
repair off at the top, port buffers restored after each repair, and the
slices' clock pins delayed to meet the top's registers. The slice layout is
``slice-route-8`` of the same scripts; the top run is the ninth.

Causes and fixes
----------------

* Port skew. In ``bridge-route-7`` the flat timing check found each slice's
  registers at the partition pins 39 to 50 ps ahead of the top's facing
  registers at SS (limit 25 ps). The slice's timing view gives a clock tree
  path of 182 to 256 ps at SS, and the tree builder balances the slice by
  the latest of them, while the port registers sit at about 212 ps. Trials
  on the tree stage gave +28.6 ps (SS) for one ``BUFx2`` in RVT, +51.7 ps for
  two, and +44.0 / +19.8 ps (SS / FF) for one in LVT followed by one in
  RVT, which was taken: at FF no more than 34 ps could be added before a
  slice ran 25 ps late.
* Port buffers. The slice's sign-off (electrical) found ``csr_die_id[0]``
  and ``csr_die_id[1]`` feeding an inverter and an AND gate straight from
  the pin: setup repair had split the port buffer. Each stage now gives a
  port without a buffer of its own a new one after its repair. The slice
  needed 5 at placement, 2 after the tree and 1 on the global routes; the
  top 6, 4, and up to 18 on the global routes (``ring_in_data``, after hold
  repair).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bridge-route-7``
     - ``bridge-route-9``
   * - Port skew, flat check, SS, slices 0 to 3 (ps)
     - -49.5 / -43.1 / -42.6 / -39.2
     - +15.5 / +18.1 / +21.7 / +21.2
   * - Port skew, flat check, FF (ps)
     - -18.6 / -13.0 / -13.4 / -8.9
     - +1.7 / +5.7 / +6.9 / +10.2
   * - Setup worst / across the partition pins, flat, SS (ps)
     - +52.8 / +70.9
     - +15.7 / +54.6
   * - Hold worst / across the partition pins, flat, FF (ps)
     - +9.1 / +25.5
     - +9.6 / +35.3
   * - Router violations, top / slice
     - 0 / 0
     - 0 / 0
   * - Utilization, top / slice (targets check, routed DEF)
     - 48.2% / 45.6%
     - 47.7% / 45.7%
   * - Spare cells, top / slice
     - 1.83% / 1.80%
     - 1.85% / 1.81%

The top's worst setup path moved from the egress beat-queue select to the
answer-queue read pointer into the beat-queue macro's write data; it is
inside the top and crosses no partition. The flat check still times four
nets without parasitics, which are not yet identified, and the spare cells
stay under 2% of the cell area at both levels: the tree and repair add
cells after the spares are sized at placement. The scan shift simulation
(3 and 20 chains) and the four-state reset simulation pass.
