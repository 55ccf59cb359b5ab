slice-place-2
=============

In ``slice-place-1`` placement repair was free to use every cell of the
three libraries. Its critical path from ``dat_in_valid`` to the slice output
register used ``HB1xp67`` hold buffers and ``xp33`` gates as repeaters::

  rebuffer5118/Y (HB1xp67_ASAP7_75t_SL)   71.7 ps
  _33667_/Y (OAI21xp33_ASAP7_75t_SL)      20.7 ps

Synthesis keeps these cells out, so the layout used cells that the netlist
was never sized with. We gave repair the same list of cells to avoid
(``*x1p*``, ``*xp*``, ``DFFHQx4``, latches, clock gates and scan flops,
which only the scan swap and the spares create).

.. list-table::
   :header-rows: 1

   * - Run
     - Cells in the netlist
     - WNS (ps)
     - Hold, ideal clocks (ps)
     - Cell area (um2)
     - SLVT share
   * - ``slice-place-1``
     - 20,735
     - +61.5
     - -5.6
     - 3,614
     - 11.3%
   * - ``slice-place-2``
     - 21,563
     - +28.8
     - -5.4
     - 3,655
     - 11.8%

The netlist changed between the two runs as the RTL landed, so the slack is
not a like-for-like comparison. In ``slice-place-2`` the worst path is the
S2 data read, from ``g_tag[1].u_tag.u_macro`` through the tag compare to the
address of ``u_engine.g_data[0].u_data.u_macro`` (+28.8 ps). The S3 path from
``u_engine.g_data[0].u_data.u_macro/rd_out[87]`` (240 ps clock to output with
the 10% derate) to ``u_engine.d2d_out_flit[87]`` has +568 ps.

Not checked: hold after a clock tree, routing and extraction.
