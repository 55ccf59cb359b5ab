bridge-signoff-1: first whole sign-off of the top
=================================================

The whole sign-off ran on the layout of ``bridge-route-9`` with the slice of
``slice-route-8`` (whose own whole run is ``slice-signoff-4``), on four
cores. It gave no verdict: it was stopped at the end of the session,
after 2 hours, with its DRC and mutant draw unfinished.

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - lock, design, structure, equiv, placement, crossings, bench, grid,
       coverage, rtl, macros, electrical, parasitics, slack, corners, gatesim
     - pass
   * - size
     - open: 68,962 cells against 45,000 allowed
   * - routing
     - the layout passes; the check failed only on the pending row of the
       earlier route, which says nothing fails there any more, and the row
       is removed
   * - lvs
     - fail on the GDS of this run, pass on the GDS of the corrected stream
       (``bridge-lvs2``, see below)
   * - power, ir
     - error: the top's locked limits give ``macro_mw`` for
       ``fakeram_256x128`` and ``fakeregfile_64x64``, which stand only
       inside the slice, and the command stops with "must be a macro of the
       layout". Listed in ``signoff/pending``; the top's power and static
       drop are not measured
   * - sdc, clocks, constrained, exceptions
     - error: the timing audit of the functional mode at SS had not finished
       after 60 minutes, its log full of STA-1010 warnings (no common period
       between ``core_clk`` and ``ring_clk``). The constraints bound every
       path between the two clocks by one clock-to-clock ``set_max_delay``;
       narrowing those to the handshake's registers, and ``patience`` in the
       configuration, are the next try
   * - drc, mutants, levels
     - not finished when the run was stopped; 78 of the 226 DRC windows had
       run. The mutant draw of the same RTL in CI caught 25 of 30 (17 of 20
       control), open in ``signoff/pending``

Timing after extraction, from the run's own reports: setup +37.3 ps at SS
and hold +9.5 ps at FF in the functional mode, setup +532.5 ps and hold
+9.5 ps (FF) in shift. Coverage 99.5% of lines and 98.8% of branches.

LVS. The top GDS of this run held each slice with only 15 of its 240 cells,
and the two mirrored slices one slice width too far west: the stream script
copied only instances of cells that were new to the top, and the DEF reader
anchored a mirrored block at its location instead of its far edge. The
corrected stream (commit e7c27d7) reads the slice's GDS into the top,
skipping the cells that the top already holds, and places every slice as
the DEF says. On that GDS, ``signoff run --only lvs`` (run ``bridge-lvs2``)
passes: 7 of 7 items, the slices traced to their pins. A DRC run on that GDS
(``bridge-drc2``) was stopped after 58 of its 226 windows, so the top's
DRC is not known.
