slice-route-0
=============

Detailed routing stopped at once::

  [ERROR DRT-0073] No access point for g_tag\[3\].u_tag.u_macro/rdata_out[0]
  (fakeregfile_64x64). 715 pins have none (fakeram7_64x256/addr_in[0] ...)
  715 pins of blocks lie on no track of their layer.

The SRAM pins are M4 rectangles on the macro's west edge, and M4 tracks
lie every 0.048 um from 0.012 um. A pin lands on a track only when the
macro's y is a whole number of M4 pitches. The data macros stand at y = 0
and were reached. The buffer stood at 67.95 um (flush with the north core
edge) and the upper tag of each column at 28 um, both off the grid, so
none of their pins could be entered.

The flow now moves every SRAM up to the next multiple of 0.048 um, or down
where that would leave the core: the buffer to 67.92 um and the upper tags
to 28.128 um (``slice-route-2`` explains the gap between the tags).
